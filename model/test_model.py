# ----------------------------------------------------------------------
# test_model.py
# Self-tests of the Fumaria-SDC reference model
# ----------------------------------------------------------------------

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fsdc_model as model  # noqa: E402
import gen_cases  # noqa: E402
from fsdc_model import STREAMS, SNAPSHOT, Settings, OffsetSolver  # noqa: E402


def strengths_for(lags_by_stream, strong=10_000_000):
    lags = [0] * STREAMS
    strengths = [0] * STREAMS
    for k, lag in lags_by_stream.items():
        lags[k] = lag
        strengths[k] = strong
    return lags, strengths


def solve(solver, ref, lags_by_stream, settings, working=None):
    lags, strengths = strengths_for(lags_by_stream)
    working = working if working is not None else [0] * STREAMS
    return solver.solve(ref, lags, strengths, settings, working)


# ----------------------------------------------------------------------
# Quantizer and capture
# ----------------------------------------------------------------------

def test_quantizer_rounds_and_saturates():
    samples = np.array([0, 511, 512, 1535, 1536, -512, -513, -1536, 7679, 7680,
                        32767, -32768, -7680, -7681])
    expected = [0, 0, 1, 1, 2, 0, -1, -1, 7, 7, 7, -7, -7, -7]
    assert list(model.quantize(samples, 10)) == expected
    assert list(model.quantize(np.array([-8, -3, 0, 3, 9]), 0)) == [-7, -3, 0, 3, 7]
    for cap_shift in (13, 14, 15):
        assert np.array_equal(model.quantize(samples, cap_shift), model.quantize(samples, 12))


def test_capture_image_layout():
    state = np.random.RandomState(3)
    q = state.randint(-7, 8, size=(SNAPSHOT, STREAMS, 2))
    image = model.capture_image(q)
    assert np.array_equal(model.unpack_image(image), q)

    # stream 3, sample 509: position 512 wraps to block 0, byte 0
    word = image[model.capture_address(3, 0)]
    assert word & 0xFF == model.pack_byte(q[509, 3, 0], q[509, 3, 1])
    assert (word >> 24) & 0xFF == model.pack_byte(q[0, 3, 0], q[0, 3, 1])
    assert model.pack_byte(-7, 7) == 0x97

    writes = model.capture_writes(q)
    assert len(writes) == SNAPSHOT + 7
    per_group = {}
    for group, _, _, _ in writes[:SNAPSHOT]:
        per_group[group] = per_group.get(group, 0) + 1
    assert set(per_group.values()) == {1}
    bank = [0] * len(image)
    for _, address, data, mask in writes:
        bank[address] = (bank[address] & ~mask) | (data & mask)
    assert bank == image
    wrapped = [w for w in writes if w[1] & 0x3F == 0]
    assert sorted(w[3] for w in wrapped[-7:]) == sorted((1 << (8 * k)) - 1 for k in range(1, 8))


# ----------------------------------------------------------------------
# Jobs, passes and correlation
# ----------------------------------------------------------------------

def test_jobs_and_passes():
    job_list = model.jobs(5)
    assert len(job_list) == 1799
    assert job_list[0] == (0, -128) and job_list[256] == (0, 128) and job_list[257] == (1, -128)
    assert [s for s, _ in job_list[::257]] == [0, 1, 2, 3, 4, 6, 7]
    for lanes in range(16, 33):
        assert len(model.passes(lanes, 0)) == math.ceil(1799 / lanes)
        assert len(model.spanning_passes(lanes, 0)) == 6
    tenth = model.passes(24, 0)[10]
    assert tenth[0] == (1, 112) and tenth[16] == (1, 128) and tenth[17] == (2, -128)
    assert model.job_position(24, 0, 2, -122) == (10, 23)
    assert model.spanning_lags(24, 0)[2] == list(range(-128, -121)) + list(range(119, 129))
    assert model.spanning_lags(24, 0)[1] == list(range(112, 129))


def test_correlation_formula_and_delay_sign():
    state = np.random.RandomState(11)
    q = state.randint(-7, 8, size=(SNAPSHOT, STREAMS, 2))
    correlation = model.correlate(q, 2)
    r = q[:, 2, 0] + 1j * q[:, 2, 1]
    x = q[:, 6, 0] + 1j * q[:, 6, 1]
    for lag in (-128, -37, 0, 5, 128):
        total = 0
        for n in range(SNAPSHOT):
            if 0 <= n + lag < SNAPSHOT:
                total += r[n] * np.conj(x[n + lag])
        index = lag + model.MAX_LAG
        assert correlation.real[6, index] == total.real
        assert correlation.imag[6, index] == total.imag
    assert not correlation.real[2].any()

    # x[n] = r[n - tau] peaks at +tau
    delayed = q.copy()
    delayed[:, 4] = 0
    delayed[30:, 4] = q[:-30, 2]
    lags, strengths = model.peaks(model.correlate(delayed, 2))
    assert lags[4] == 30 and lags[2] == 0 and strengths[2] == 0


def test_peak_tie_goes_to_lower_lag():
    strength = np.zeros(model.LAG_COUNT, dtype=np.int64)
    strength[[10, 200, 40]] = [500, 700, 700]
    assert model.pick_peak(strength) == 40
    assert model.pick_peak(np.zeros(model.LAG_COUNT)) == 0


# Periods in continuous mode at 19 lanes, as the testbench reads them
# from EST_CYCLES for REF_SEL 0, 3, 5 and 7.
@pytest.mark.parametrize("ref, cycles", [(0, 49365), (3, 49439), (5, 49377), (7, 49365)])
def test_estimate_cycles_at_19_lanes(ref, cycles):
    assert model.estimate_cycles(19, ref) == cycles


def test_estimate_cycles_parts():
    assert model.solver_cycles() == 90 and model.solver_cycles(discarded=True) == 2
    assert model.estimate_cycles(19, 0, discarded=True) == 49277
    assert model.estimate_cycles(19, 3, wait=1925) == 1925 + 49439

    # the first pass of REF_SEL 0 preloads samples -128..-110 of stream 1
    # from three words, and the last of 95 passes holds 13 jobs
    chains = model.pass_chains(19, 0)
    assert len(chains) == 95 and chains[0] == [(1, -128)]
    assert model.chain_words(19, 1, -128) == 3
    assert chains[13] == [(1, 119), (2, -138)]
    gaps = [model.pass_gap(19, 0, a, b) for a, b in zip(chains, chains[1:])]
    assert min(gaps) == 518 and max(gaps) == 521
    assert sorted(set(gaps[p - 1] for p in model.spanning_passes(19, 0))) == [520, 521]
    assert model.correlation_cycles(19, 0) == 13 + 3 + sum(gaps) + 525 + 2 * 13


def test_estimate_cycles_within_limit():
    for lanes in range(16, 33):
        for ref in range(STREAMS):
            assert model.estimate_cycles(lanes, ref) * lanes <= 1_008_000


@pytest.fixture(scope="module")
def corr_a_snapshot():
    groups = gen_cases.build_groups(gen_cases.CORR_A)
    return model.quantize(groups[:SNAPSHOT], gen_cases.CORR_A.settings.cap_shift)


@pytest.mark.parametrize("lanes", [16, 19, 24, 32])
def test_r3_pass_boundaries(corr_a_snapshot, lanes):
    direct = model.correlate(corr_a_snapshot, 0)
    passes = model.lane_array(corr_a_snapshot, 0, lanes)
    assert np.array_equal(passes.real, direct.real)
    assert np.array_equal(passes.imag, direct.imag)
    lags, strengths = model.peaks(passes)
    for k, lag in gen_cases.CORR_A.lags.items():
        assert lags[k] == lag
        assert model.job_position(lanes, 0, k, lag)[0] in model.spanning_passes(lanes, 0)

    # a first remote's chain that is loaded only in its own lanes loses its top lags
    starved = model.lane_array(corr_a_snapshot, 0, lanes, preload_both_chains=False)
    for k, lag in gen_cases.CORR_A.lags.items():
        if lag > 0:
            index = lag + model.MAX_LAG
            assert starved.strength[k, index] != direct.strength[k, index]


def test_narrowband_needs_squared_strength():
    scenario = gen_cases.CORR_C
    groups = gen_cases.build_groups(scenario)
    q = model.quantize(groups[:SNAPSHOT], scenario.settings.cap_shift)
    correlation = model.correlate(q, scenario.settings.ref_sel)
    stream = scenario.narrowband["stream"]
    square, linear = gen_cases.narrowband_picks(correlation, stream)
    assert square == scenario.lags[stream]
    assert 10 <= abs(linear - square) <= 14
    index = square + model.MAX_LAG
    phase = math.degrees(math.atan2(correlation.imag[stream, index], correlation.real[stream, index]))
    assert abs(phase) < 10


# ----------------------------------------------------------------------
# R8: uncorrelated streams
# ----------------------------------------------------------------------

# Bounds for independent streams r and x. With a zero-mean quantizer each
# term of Re at lag L has variance vI = var(rI) var(xI) + var(rQ) var(xQ),
# and Im has vQ = var(rQ) var(xI) + var(rI) var(xQ). The terms are
# uncorrelated, so Var(Re), Var(Im) <= V = 512 max(vI, vQ), and Re and Im
# are close to independent normals. Strength / V is then below a chi-square
# with 2 degrees of freedom: P(strength > t V) <= exp(-t / 2). Over the
# 7 x 257 = 1799 lags of one estimate, t = 2 ln(1799 / 1e-6) = 42.6 keeps
# the chance of any false excess below 1e-6, so the bound is 42.6 V.
# The snapshot mean of each quantized component has a standard deviation
# of sigma / sqrt(512), and of all 16 components together sigma / sqrt(8192);
# both are checked at six deviations (about 2e-9 each).
FALSE_ALARM = 1e-6
STRENGTH_SIGMAS = 2 * math.log(7 * model.LAG_COUNT / FALSE_ALARM)
MEAN_SIGMAS = 6


def floor_quantize(samples, cap_shift):
    return np.clip(np.asarray(samples, dtype=np.int64) >> cap_shift, -8, 7)


def uncorrelated_checks(q, ref):
    q = np.asarray(q, dtype=np.int64)
    variance = q.var(axis=0)
    sigma = math.sqrt(variance.mean())
    mean_ok = (np.abs(q.mean(axis=0)) <= MEAN_SIGMAS * np.sqrt(variance / SNAPSHOT)).all()
    pooled_ok = abs(q.mean()) <= MEAN_SIGMAS * sigma / math.sqrt(q.size)
    correlation = model.correlate(q, ref)
    strength_ok = True
    worst = 0.0
    for k in model.remotes(ref):
        term_i = variance[ref, 0] * variance[k, 0] + variance[ref, 1] * variance[k, 1]
        term_q = variance[ref, 1] * variance[k, 0] + variance[ref, 0] * variance[k, 1]
        bound = STRENGTH_SIGMAS * SNAPSHOT * max(term_i, term_q)
        worst = max(worst, correlation.strength[k].max() / bound)
        strength_ok &= bool(correlation.strength[k].max() <= bound)
    return bool(mean_ok), bool(pooled_ok), strength_ok, worst


@pytest.mark.parametrize("rms, cap_shift", [(2500.0, 10), (0.7 * 1024, 10)])
def test_r8_uncorrelated_streams(rms, cap_shift):
    state = np.random.RandomState(88)
    samples = np.round(state.standard_normal((SNAPSHOT, STREAMS, 2)) * rms).astype(np.int64)
    q = model.quantize(samples, cap_shift)
    for ref in (0, 5):
        assert uncorrelated_checks(q, ref)[:3] == (True, True, True)

    # a floor shift, biased by half a step, fails the same checks
    biased = uncorrelated_checks(floor_quantize(samples, cap_shift), 0)
    assert not biased[1]
    if rms < 1024:
        assert not biased[0] and not biased[2]


def test_r8_noise_only_remote_of_corr_b():
    scenario = gen_cases.CORR_B
    groups = gen_cases.build_groups(scenario)
    q = model.quantize(groups[:SNAPSHOT], scenario.settings.cap_shift)
    noise_stream = scenario.noise_only[0]
    variance = q.astype(np.int64).var(axis=0)
    ref = scenario.settings.ref_sel
    term = max(variance[ref, 0] * variance[noise_stream, 0] + variance[ref, 1] * variance[noise_stream, 1],
               variance[ref, 1] * variance[noise_stream, 0] + variance[ref, 0] * variance[noise_stream, 1])
    strength = model.correlate(q, ref).strength[noise_stream]
    assert strength.max() <= STRENGTH_SIGMAS * SNAPSHOT * term
    assert strength.max() < scenario.settings.peak_min


# ----------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------

def test_fit_rules_after_reset():
    solver = OffsetSolver()
    assert solver.fit_word() == 0xFF
    assert solver.align_word() == 0 and solver.shadow == [0] * STREAMS
    assert solver.peak_word(0) == 1 << 16 and solver.peak_word(3) == 0

    settings = Settings(spread_fraction=128, max_offset=40, stream_enable=0xEF)
    first = solve(solver, 0, {1: 10, 2: -60, 4: 120, 5: -30}, settings)
    assert first.align == -62 and first.fit_set == {0, 1, 2, 5}
    assert solver.fit == 0xFF
    assert solver.fit_word() == 0xFF | (0b1100_1000 << 8)

    solver.write_shadow(2, 33)
    second = solve(solver, 0, {1: 100, 3: 80, 4: 120, 6: 90, 7: -128}, settings)
    assert second.align == 28 and second.fit_set == {0, 1, 3, 6}
    # 7: current peak, misfit. 2 and 5: NO_PEAK, misfit with last lags.
    # 4: disabled. 0: reference.
    assert solver.fit == 0x7F
    assert second.no_fit_event
    assert solver.shadow[2] == 33 and solver.shadow[0] == 28
    assert solver.peak_word(2) == ((-60 & 0x1FF) | (1 << 16) | (1 << 17))
    assert solver.fit_word() == 0x7F | (0b0010_0100 << 8)
    assert solver.align_word() == 28


def test_solver_tie_takes_smallest_start():
    solver = OffsetSolver()
    settings = Settings(spread_fraction=128, max_offset=100, stream_enable=0xFB)
    lags = {0: -97, 1: 23, 2: 64, 3: -15, 6: 121, 7: -50}
    result = solve(solver, 5, lags, settings)
    assert result.align == -49
    assert result.fit_set == {5, 0, 1, 3, 7}
    assert solver.fit == 0xBF
    assert [solver.shadow[k] for k in (5, 0, 1, 3, 7)] == [0, 48, 0, 0, 1]


def test_first_estimate_after_reset_always_writes():
    solver = OffsetSolver()
    result = solve(solver, 0, {1: 10}, Settings())
    assert result.offset_write and result.write_mask == 0b11


def test_empty_changes_nothing():
    settings = Settings(stream_enable=0x7F)
    solver = OffsetSolver()
    lags, _ = strengths_for({})
    result = solver.solve(0, lags, [0] * STREAMS, settings, [0] * STREAMS)
    assert result.empty and not result.offset_write
    assert solver.fit_word() == 0xFF | (0xFE << 8) | (1 << 16)
    assert solver.align_word() == 0

    good = solve(solver, 0, {1: 100, 2: -40}, settings)
    assert good.align == 28 and not solver.empty
    before = (solver.fit, solver.align, list(solver.shadow))

    # only a disabled remote has a current peak
    result = solve(solver, 0, {7: 10}, settings)
    assert result.empty and not result.offset_write
    assert (solver.fit, solver.align, solver.shadow) == before
    assert solver.fit_word() >> 16 == 1


def test_discarded_estimate_changes_nothing():
    sdc = model.SdcModel(Settings())
    solve(sdc.solver, 0, {1: 20, 2: -20}, sdc.settings)
    state = (list(sdc.solver.lag), list(sdc.solver.strength), sdc.solver.fit_word(),
             sdc.solver.align, list(sdc.solver.shadow))
    lags, strengths = strengths_for({1: 90, 2: 90})
    result = sdc.solver.solve(0, lags, strengths, sdc.settings, sdc.working, discard=True)
    assert result.discarded
    assert state == (list(sdc.solver.lag), list(sdc.solver.strength), sdc.solver.fit_word(),
                     sdc.solver.align, list(sdc.solver.shadow))


def test_ref_sel_change_clears_valid_lags():
    sdc = model.SdcModel(Settings())
    solve(sdc.solver, 0, {1: 20, 2: -20}, sdc.settings)
    sdc.write_ref_sel(0)
    assert sdc.solver.valid[1]
    sdc.write_ref_sel(3)
    assert not any(sdc.solver.valid)
    assert sdc.solver.peak_word(3) == 1 << 16
    lags, strengths = strengths_for({4: 30})
    result = sdc.solver.solve(3, lags, strengths, sdc.settings, sdc.working)
    assert result.fit_set == {3, 4}


def test_r1_quiet_snapshot_keeps_offsets():
    settings = Settings(spread_fraction=128, max_offset=255, auto_apply=True)
    sdc = model.SdcModel(settings)
    result = solve(sdc.solver, 0, {1: 100, 2: -40}, settings, sdc.working)
    assert result.align == 28 and sdc.solver.shadow[:3] == [28, 0, 68]
    sdc.apply()
    working = list(sdc.working)

    quiet = sdc.solver.solve(0, [0] * STREAMS, [100] * STREAMS, settings, sdc.working)
    assert quiet.empty and not quiet.offset_write
    assert sdc.solver.shadow == working and sdc.solver.align == 28
    assert sdc.solver.fit_word() & 0xFF == 0xFF

    # one remote quiet: it takes part with its last lag
    lags, strengths = strengths_for({1: 100})
    half = sdc.solver.solve(0, lags, strengths, settings, sdc.working)
    assert half.fit_set == {0, 1, 2} and half.kept and half.align == 28

    again = solve(sdc.solver, 0, {1: 100, 2: -40}, settings, sdc.working)
    assert again.kept and sdc.working == working


def test_r2_outlier_returns_to_the_sum():
    settings = Settings(spread_fraction=128, max_offset=40, stream_enable=0x07,
                        auto_apply=True)
    solver = OffsetSolver()
    solve(solver, 0, {1: 10, 2: -60}, settings)
    assert solver.fit == 0xFF and settings.sum_enable(solver.fit) == 0x07

    outlier = solve(solver, 0, {1: 80, 2: -60}, settings)
    assert outlier.align == -72 and not (solver.fit >> 1) & 1
    assert outlier.no_fit_event and settings.sum_enable(solver.fit) == 0x05
    assert settings.stream_enable == 0x07

    solve(solver, 0, {1: 10, 2: -60}, settings)
    assert solver.fit == 0xFF and settings.sum_enable(solver.fit) == 0x07


def jitter_run(keep_rule):
    settings = Settings(spread_fraction=128, max_offset=255, auto_apply=True)
    sdc = model.SdcModel(settings)
    writes = []
    offsets = []
    for lag in [100, 101, 100, 101, 100, 101, 100, 101]:
        lags, strengths = strengths_for({1: lag, 2: -40})
        result = sdc.solver.solve(0, lags, strengths, settings, sdc.working,
                                  keep_rule=keep_rule)
        if result.offset_write:
            sdc.apply()
        writes.append(result.offset_write)
        offsets.append(list(sdc.working))
    return writes, offsets


def test_r7_jitter_keeps_offsets():
    writes, offsets = jitter_run(keep_rule=True)
    assert not any(writes[2:])
    assert all(o == offsets[1] for o in offsets[1:])
    assert offsets[1][:3] == [29, 0, 69]

    # without the keep rule two streams move at every estimate
    writes, offsets = jitter_run(keep_rule=False)
    assert all(writes)
    assert sum(a != b for a, b in zip(offsets[-1], offsets[-2])) == 2


# ----------------------------------------------------------------------
# Combining path
# ----------------------------------------------------------------------

def test_sum_rounding_and_saturation():
    full = [(32767, -32768)] * STREAMS
    assert model.combine_sum(full, 0xFF, 0) == (32767, -32768)
    assert model.combine_sum(full, 0xFF, 3) == (32767, -32768)
    assert model.combine_sum(full, 0x01, 3) == (4096, -4096)
    one = [(5, -5)] + [(0, 0)] * 7
    assert model.combine_sum(one, 0xFF, 1) == (3, -2)
    assert model.combine_sum([(3, -6)] + [(0, 0)] * 7, 0xFF, 2) == (1, -1)
    assert model.combine_sum([(7, 7)] * STREAMS, 0x7E, 0) == (42, 42)


def test_missing_sample_is_zero_when_delayed():
    state = np.random.RandomState(4)
    samples = state.randint(-2000, 2000, size=(12, STREAMS, 2))
    valid = np.ones((12, STREAMS), dtype=bool)
    valid[3, 6] = False
    egress, missing = model.combine_groups(samples, valid, [0, 0, 0, 0, 0, 0, 2, 0],
                                           0x40, 0, stream_enable=0x7F)
    assert missing[3] == 0x40 and not missing[4]
    assert tuple(egress[5]) == (0, 0)
    assert tuple(egress[6]) == tuple(samples[4, 6])
    assert tuple(egress[0]) == (0, 0) and tuple(egress[1]) == (0, 0)


def group_schedule(cycles, spacing_choices, state):
    times = []
    cycle = 0
    while cycle < cycles:
        times.append(cycle)
        cycle += int(state.choice(spacing_choices))
    return times


def run_path(path, times, samples, valid, load_cycles, shadows, total_cycles,
             stream_enable=0xFF, sum_enable=0xFF, sum_shift=3):
    egress = {}
    egress_cycle = {}
    events = []
    accepted_cycle = {}
    shadow = [0] * STREAMS
    group_at = {t: g for g, t in enumerate(times)}
    for cycle in range(total_cycles):
        if cycle in load_cycles:
            shadow = shadows[load_cycles.index(cycle)]
        mask = 0
        data = [(0, 0)] * STREAMS
        if cycle in group_at:
            g = group_at[cycle]
            mask = sum(int(valid[g, k]) << k for k in range(STREAMS))
            data = [tuple(samples[g, k]) for k in range(STREAMS)]
        result = path.step(mask, data, stream_enable, sum_enable, sum_shift, shadow,
                           load_request=cycle in load_cycles)
        result["cycle"] = cycle
        events.append(result)
        if result["accepted_index"] is not None:
            accepted_cycle[result["accepted_index"]] = cycle
        if result["egress_valid"]:
            egress[result["egress_index"]] = result["egress_data"]
            egress_cycle[result["egress_index"]] = cycle + 1
    return egress, egress_cycle, events, accepted_cycle


def test_combining_cycle_model_matches_group_model():
    state = np.random.RandomState(9)
    times = group_schedule(1400, [1, 2, 3, 4, 4], state)
    count = len(times)
    samples = state.randint(-32768, 32768, size=(count, STREAMS, 2))
    valid = state.rand(count, STREAMS) > 0.05
    valid[valid.sum(axis=1) == 0, 0] = True
    shadows = [[0, 1, 255, 12, 0, 3, 7, 100], [1, 0, 0, 255, 2, 2, 0, 17],
               [0, 0, 0, 0, 0, 0, 0, 0]]
    load_cycles = [5, 611, 1203]
    path = model.CombiningPath()
    egress, egress_cycle, events, accepted_cycle = run_path(
        path, times, samples, valid, load_cycles, shadows, 1420, stream_enable=0xBF,
        sum_enable=0xF7, sum_shift=2)

    accepted, dropped = model.accept_groups([1 if c in times else 0 for c in range(1420)])
    assert [accepted_cycle[g] for g in sorted(accepted_cycle)] == accepted
    assert [e["cycle"] for e in events if e["overrun"]] == dropped
    assert dropped and len(accepted) == len(egress)

    rows = [times.index(c) for c in accepted]
    used = [e["offsets_used"] for e in events if e["offsets_used"] is not None]
    expected, missing = model.combine_groups(samples[rows], valid[rows], used, 0xF7, 2,
                                             stream_enable=0xBF)
    assert [tuple(expected[g]) for g in range(len(rows))] == [egress[g] for g in range(len(rows))]
    assert all(egress_cycle[g] - accepted_cycle[g] == 5 for g in egress)
    assert list(missing) == [e["missing"] for e in events if e["accepted_index"] is not None]
    assert {tuple(u) for u in used} == {(0,) * 8, tuple(shadows[0]), tuple(shadows[1])}


def split_check(split_hazard, load_cycle, old, new):
    state = np.random.RandomState(load_cycle)
    count = 60
    times = [2 * g for g in range(count)]
    samples = state.randint(-4000, 4000, size=(count, STREAMS, 2))
    valid = np.ones((count, STREAMS), dtype=bool)
    path = model.CombiningPath(split_hazard=split_hazard)
    shadows = [old, new]
    load_cycles = [0, load_cycle]
    try:
        egress, _, events, _ = run_path(path, times, samples, valid, load_cycles, shadows,
                                        2 * count + 8, sum_shift=0)
    except ValueError:
        return False
    for switch in range(count + 1):
        offsets = [old] * switch + [new] * (count - switch)
        expected, _ = model.combine_groups(samples, valid, offsets, 0xFF, 0)
        if all(tuple(expected[g]) == egress[g] for g in range(count)):
            return switch
    return False


def test_r9_offset_change_never_splits_a_group():
    old = [0, 5, 0, 0, 9, 0, 1, 0]
    new = [12, 0, 1, 255, 9, 3, 0, 7]
    for load_cycle in range(40, 52):
        switch = split_check(False, load_cycle, old, new)
        assert switch is not False, f"group split for a load in cycle {load_cycle}"
        # taken by the first group in the ingress register from cycle load_cycle + 1 on
        assert 2 * switch + 1 >= load_cycle + 1 > 2 * (switch - 1) + 1

    # selects formed at the output stage split a group at one phase
    outcomes = [split_check(True, c, old, new) for c in range(40, 52)]
    assert False in outcomes


# ----------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    comments = [line for line in lines if line.startswith("//")]
    data = [line for line in lines if line and not line.startswith("//")]
    return comments, data


@pytest.mark.parametrize("scenario", gen_cases.SCENARIOS, ids=lambda s: s.name)
def test_vectors_are_current(scenario):
    files = gen_cases.render(scenario)
    for name, text in files.items():
        path = os.path.join(gen_cases.CASES_DIR, name)
        with open(path) as handle:
            assert handle.read() == text, f"{name} differs from model/gen_cases.py output"

    comments, stim = read_hex(os.path.join(gen_cases.CASES_DIR, f"{scenario.name}_stim.hex"))
    assert any("model/gen_cases.py" in line for line in comments)
    assert len(stim) == 1024 and all(len(line) == 64 for line in stim)
    _, words = read_hex(os.path.join(gen_cases.CASES_DIR, f"{scenario.name}_expect.hex"))
    assert len(words) == 64 and all(len(line) == 8 for line in words)
    words = [int(w, 16) for w in words]

    settings = scenario.settings
    assert words[0:7] == [settings.ref_sel, settings.cap_shift, settings.spread_fraction,
                          settings.max_offset, settings.peak_min, settings.stream_enable,
                          0x1 | (int(settings.auto_apply) << 2)]
    assert words[8 + settings.ref_sel] == 1 << 16 and words[16 + settings.ref_sel] == 0
    for k, lag in scenario.lags.items():
        assert words[8 + k] == (lag & 0x1FF) | (1 << 16)
    for k in scenario.noise_only:
        assert words[8 + k] == 1 << 17
    assert not any(words[7:8] + words[26:32] + words[40:])

    groups = np.array([model.unpack_group(line) for line in stim])
    q = model.quantize(groups[:SNAPSHOT], settings.cap_shift)
    lags, strengths = model.peaks(model.correlate(q, settings.ref_sel))
    for k in model.remotes(settings.ref_sel):
        assert words[16 + k] == strengths[k]
