#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Correlation test vectors for the testbench
# ----------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fsdc_model as model  # noqa: E402

GROUPS = 1024
HISTORY = model.MAX_LAG
EXPECT_WORDS = 64
BOUNDARY_LANES = (16, 19, 24, 32)
CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")

# margins that keep every expected field away from a near-tie
PEAK_RATIO = 1.15
PEAK_MIN_MARGIN = 3


@dataclass
class Scenario:
    name: str
    seed: int
    settings: model.Settings
    lags: dict
    noise_only: tuple = ()
    narrowband: dict = field(default_factory=dict)
    signal_rms: float = 2500.0
    noise_rms: float = 600.0
    narrowband_rms: float = 0.0


# ----------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------

# Every corr_a lag lies in a pass that spans two remotes at 16, 19, 24 and
# 32 lanes
CORR_A = Scenario(
    name="corr_a",
    seed=20261,
    settings=model.Settings(ref_sel=0, cap_shift=10, spread_fraction=128, max_offset=255,
                            peak_min=0x0001_0000, stream_enable=0xFF, auto_apply=True),
    lags={1: 128, 2: -123, 3: -120, 4: 127, 5: -125, 6: 126, 7: -128},
    signal_rms=2500.0,
    noise_rms=600.0,
)

CORR_B = Scenario(
    name="corr_b",
    seed=20262,
    settings=model.Settings(ref_sel=5, cap_shift=9, spread_fraction=128, max_offset=100,
                            peak_min=0x0030_0000, stream_enable=0xFB, auto_apply=False),
    lags={0: -97, 1: 23, 2: 64, 3: -15, 6: 121, 7: -50},
    noise_only=(4,),
    signal_rms=1250.0,
    noise_rms=300.0,
)

# Stream 2 carries mostly a narrowband component whose correlation turns
# 3.75 degrees per lag, so 12 lags off the peak its phase is 45 degrees and
# |Re|+|Im| gains sqrt(2) there, while Re^2+Im^2 keeps the true lag.
CORR_C = Scenario(
    name="corr_c",
    seed=20274,
    settings=model.Settings(ref_sel=7, cap_shift=13, spread_fraction=200, max_offset=60,
                            peak_min=0x0010_0000, stream_enable=0xFF, auto_apply=True),
    lags={0: 5, 1: -60, 2: 40, 3: 90, 4: -15, 5: 20, 6: -100},
    narrowband={"stream": 2, "width": 30.0, "turn_degrees": 3.75, "wideband_share": 0.15},
    signal_rms=7000.0,
    noise_rms=1000.0,
    narrowband_rms=7000.0,
)

SCENARIOS = (CORR_A, CORR_B, CORR_C)


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

def complex_noise(state, count, rms):
    return rms * (state.standard_normal(count) + 1j * state.standard_normal(count))


def narrowband_noise(state, count, rms, width, turn_degrees):
    """Gaussian-filtered complex noise shifted by turn_degrees per sample."""
    pad = int(6 * width)
    taps = np.arange(-4 * int(width), 4 * int(width) + 1)
    kernel = np.exp(-0.5 * (taps / width) ** 2)
    white = complex_noise(state, count + 2 * pad, 1.0)
    shaped = np.convolve(white, kernel, mode="same")[pad:pad + count]
    shaped *= rms / np.sqrt(np.mean(np.abs(shaped) ** 2) / 2)
    return shaped * np.exp(1j * np.deg2rad(turn_degrees) * np.arange(count))


def to_samples(signal):
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return np.stack([real, imag], axis=-1)


def build_groups(scenario):
    """Ingress groups (1024, 8, 2); group n holds sample n of every stream.

    The reference runs from n = -128 to 1151 so that every remote is an
    exact delayed copy x[n] = r[n - tau] plus its own noise over the whole
    stimulus, including the first tau groups.
    """
    state = np.random.RandomState(scenario.seed)
    span = GROUPS + 2 * HISTORY
    ref = scenario.settings.ref_sel
    wideband = complex_noise(state, span, scenario.signal_rms)
    narrow = None
    if scenario.narrowband:
        narrow = narrowband_noise(state, span, scenario.narrowband_rms,
                                  scenario.narrowband["width"],
                                  scenario.narrowband["turn_degrees"])
        reference = wideband + narrow
    else:
        reference = wideband

    def window(source, lag):
        start = HISTORY - lag
        return source[start:start + GROUPS]

    streams = np.zeros((GROUPS, model.STREAMS, 2), dtype=np.int64)
    streams[:, ref] = to_samples(window(reference, 0))
    for k in model.remotes(ref):
        noise = complex_noise(state, GROUPS, scenario.noise_rms)
        if k in scenario.noise_only:
            level = np.sqrt(np.mean(np.abs(reference) ** 2) / 2)
            signal = complex_noise(state, GROUPS, level)
        elif scenario.narrowband and k == scenario.narrowband["stream"]:
            share = scenario.narrowband["wideband_share"]
            signal = window(narrow + share * wideband, scenario.lags[k])
        else:
            signal = window(reference, scenario.lags[k])
        streams[:, k] = to_samples(signal + noise)
    return streams


# ----------------------------------------------------------------------
# Expected registers
# ----------------------------------------------------------------------

def run_model(scenario, groups):
    settings = model.Settings(**vars(scenario.settings))
    target_ref = settings.ref_sel
    settings.ref_sel = 0
    sdc = model.SdcModel(settings)
    sdc.write_ref_sel(target_ref)
    correlation, lags, strengths, result = sdc.estimate(groups[:model.SNAPSHOT])
    return sdc, correlation, lags, strengths, result


def ctrl_word(settings):
    return 0x1 | (int(settings.continuous) << 1) | (int(settings.auto_apply) << 2)


def expected_words(scenario, sdc):
    settings = scenario.settings
    registers = sdc.registers()
    words = [0] * EXPECT_WORDS
    words[0] = settings.ref_sel
    words[1] = settings.cap_shift
    words[2] = settings.spread_fraction
    words[3] = settings.max_offset
    words[4] = settings.peak_min
    words[5] = settings.stream_enable
    words[6] = ctrl_word(settings)
    for k in range(model.STREAMS):
        words[8 + k] = registers[f"PEAK{k}"]
        words[16 + k] = registers[f"STRENGTH{k}"]
        words[32 + k] = registers[f"OFFSET{k}"]
    words[24] = registers["FIT"]
    words[25] = registers["ALIGN"]
    return words


# ----------------------------------------------------------------------
# Scenario checks
# ----------------------------------------------------------------------

def check_peaks(scenario, correlation, lags, strengths):
    table = correlation.strength
    peak_min = scenario.settings.peak_min
    for k in model.remotes(scenario.settings.ref_sel):
        if k in scenario.noise_only:
            assert table[k].max() * PEAK_MIN_MARGIN <= peak_min, \
                f"{scenario.name}: noise-only stream {k} reaches {table[k].max()}"
            continue
        assert lags[k] == scenario.lags[k], \
            f"{scenario.name}: stream {k} peaks at {lags[k]}, not {scenario.lags[k]}"
        others = np.delete(table[k], lags[k] + model.MAX_LAG)
        assert strengths[k] >= PEAK_RATIO * others.max(), \
            f"{scenario.name}: stream {k} peak too close to the next lag"
        assert strengths[k] >= PEAK_MIN_MARGIN * peak_min, \
            f"{scenario.name}: stream {k} peak too close to PEAK_MIN"


def check_pass_boundaries(scenario):
    ref = scenario.settings.ref_sel
    for lanes in BOUNDARY_LANES:
        spanning = set(model.spanning_passes(lanes, ref))
        for k, lag in scenario.lags.items():
            pass_index, _ = model.job_position(lanes, ref, k, lag)
            assert pass_index in spanning, \
                f"{scenario.name}: stream {k} lag {lag} not in a spanning pass at {lanes} lanes"


def narrowband_picks(correlation, stream):
    """(Re^2+Im^2 lag, |Re|+|Im| lag) of one stream."""
    square = model.pick_peak(correlation.strength[stream])
    magnitude = np.abs(correlation.real[stream]) + np.abs(correlation.imag[stream])
    linear = model.pick_peak(magnitude)
    return int(model.LAGS[square]), int(model.LAGS[linear])


def check_narrowband(scenario, correlation):
    stream = scenario.narrowband["stream"]
    true_lag = scenario.lags[stream]
    square, linear = narrowband_picks(correlation, stream)
    assert square == true_lag, f"{scenario.name}: Re^2+Im^2 picks {square}"
    assert 10 <= abs(linear - true_lag) <= 14, f"{scenario.name}: |Re|+|Im| picks {linear}"
    magnitude = np.abs(correlation.real[stream]) + np.abs(correlation.imag[stream])
    assert magnitude[linear + model.MAX_LAG] >= 1.05 * magnitude[true_lag + model.MAX_LAG], \
        f"{scenario.name}: |Re|+|Im| choice too close to the true lag"


def check_scenario(scenario, correlation, lags, strengths):
    check_peaks(scenario, correlation, lags, strengths)
    if scenario.name == "corr_a":
        check_pass_boundaries(scenario)
    if scenario.narrowband:
        check_narrowband(scenario, correlation)


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def header(file_name):
    rule = "// " + "-" * 70
    return [rule, f"// {file_name}", "// Generated by model/gen_cases.py, do not edit", rule]


def stim_lines(groups):
    return [model.pack_group(group) for group in groups]


def expect_lines(words):
    return [f"{word & 0xFFFF_FFFF:08x}" for word in words]


def render(scenario):
    """Checked file texts of one scenario, keyed by file name."""
    groups = build_groups(scenario)
    sdc, correlation, lags, strengths, _ = run_model(scenario, groups)
    check_scenario(scenario, correlation, lags, strengths)
    words = expected_words(scenario, sdc)
    files = {}
    stim_name = f"{scenario.name}_stim.hex"
    expect_name = f"{scenario.name}_expect.hex"
    files[stim_name] = "\n".join(header(stim_name) + stim_lines(groups)) + "\n"
    files[expect_name] = "\n".join(header(expect_name) + expect_lines(words)) + "\n"
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the correlation test vectors.")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder, write nothing")
    args = parser.parse_args()

    stale = []
    for scenario in SCENARIOS:
        for name, text in render(scenario).items():
            path = os.path.join(args.out, name)
            if args.check:
                current = open(path).read() if os.path.exists(path) else None
                if current != text:
                    stale.append(name)
                continue
            os.makedirs(args.out, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
    if stale:
        print("stale vectors: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
