# ----------------------------------------------------------------------
# fsdc_model.py
# Bit-exact reference model of Fumaria-SDC
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

STREAMS = 8
SNAPSHOT = 512
MAX_LAG = 128
LAG_COUNT = 2 * MAX_LAG + 1
LAGS = np.arange(-MAX_LAG, MAX_LAG + 1)
DELAY_DEPTH = 256
ACC_BITS = 20
PREFIX_SAMPLES = 144


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def wrap_signed(value, bits):
    mask = (1 << bits) - 1
    value = int(value) & mask
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, int(value)))


def spread_window(spread_fraction):
    return (spread_fraction * PREFIX_SAMPLES) >> 8


# ----------------------------------------------------------------------
# Register settings
# ----------------------------------------------------------------------

@dataclass
class Settings:
    stream_enable: int = 0xFF
    ref_sel: int = 0
    sum_shift: int = 3
    cap_shift: int = 10
    spread_fraction: int = 128
    max_offset: int = 255
    peak_min: int = 0x0001_0000
    auto_apply: bool = False
    continuous: bool = False

    def sum_enable(self, fit_mask):
        return self.stream_enable & fit_mask if self.auto_apply else self.stream_enable


# ----------------------------------------------------------------------
# Combining path, group level
# ----------------------------------------------------------------------

def accept_groups(valid_masks):
    """Per-cycle ingress_valid masks -> (accepted, dropped) cycle index lists."""
    accepted = []
    dropped = []
    previous = False
    for cycle, mask in enumerate(valid_masks):
        taken = False
        if mask:
            if previous:
                dropped.append(cycle)
            else:
                accepted.append(cycle)
                taken = True
        previous = taken
    return accepted, dropped


def ingress_groups(samples, valid, stream_enable=0xFF):
    """Zero the invalid streams of accepted groups.

    samples (N, 8, 2) I/Q, valid (N, 8) bool. Returns the ingress register
    contents (N, 8, 2) and the MISSING events (N,) as masks.
    """
    samples = np.asarray(samples, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    held = np.where(valid[:, :, None], samples, 0)
    enable = np.array([(stream_enable >> k) & 1 for k in range(STREAMS)], dtype=bool)
    missing_bits = (~valid) & enable[None, :]
    missing = (missing_bits * (1 << np.arange(STREAMS))).sum(axis=1)
    return held, missing


def delay_outputs(held, offsets):
    """Delay-line outputs of each group.

    held (N, 8, 2) ingress register contents, offsets (N, 8) or (8,) working
    offsets used by each group. Group g with offset d gives group g - d, or
    zero while fewer than d groups have been written since reset.
    """
    held = np.asarray(held, dtype=np.int64)
    count = held.shape[0]
    offsets = np.broadcast_to(np.asarray(offsets, dtype=np.int64), (count, STREAMS))
    out = np.zeros_like(held)
    for group in range(count):
        for k in range(STREAMS):
            source = group - int(offsets[group, k])
            if source >= 0:
                out[group, k] = held[source, k]
    return out


def combine_sum(delayed, sum_enable, sum_shift):
    """Eight-input sum, rounding shift and saturation of one group."""
    total_i = 0
    total_q = 0
    for k in range(STREAMS):
        if (sum_enable >> k) & 1:
            total_i += int(delayed[k][0])
            total_q += int(delayed[k][1])
    result = []
    for total in (total_i, total_q):
        if sum_shift:
            total += 1 << (sum_shift - 1)
        result.append(saturate(total >> sum_shift, -32768, 32767))
    return tuple(result)


def combine_groups(samples, valid, offsets, sum_enable, sum_shift, stream_enable=0xFF):
    """Egress samples (N, 2) of a run of accepted groups since reset."""
    held, missing = ingress_groups(samples, valid, stream_enable)
    delayed = delay_outputs(held, offsets)
    count = held.shape[0]
    enables = np.broadcast_to(np.asarray(sum_enable, dtype=np.int64), (count,))
    shifts = np.broadcast_to(np.asarray(sum_shift, dtype=np.int64), (count,))
    egress = np.array([combine_sum(delayed[g], int(enables[g]), int(shifts[g]))
                       for g in range(count)], dtype=np.int64).reshape(count, 2)
    return egress, missing


# ----------------------------------------------------------------------
# Combining path, cycle level
# ----------------------------------------------------------------------

class CombiningPath:
    """Cycle model of the ingress, delay lines and combiner.

    Call step() once per core cycle with that cycle's inputs; it applies the
    next clock edge and returns the outputs seen in the following cycle. An
    APPLY request seen in cycle c is taken by the first group that holds the
    ingress register (grp_valid) in cycle c + 1 or later. SRAM entries never
    written read as None, which stands for X.

    split_hazard=True rebuilds the structure of design review finding R9
    (bypass and zero-fill selects formed at the output stage, offsets loaded
    at any edge), so that tests can show the group-split check catching it.
    """

    def __init__(self, split_hazard=False):
        self.split_hazard = split_hazard
        self.memory = [[None] * DELAY_DEPTH for _ in range(STREAMS)]
        self.previous_accepted = False
        self.group_count = 0

        # ingress register, t+1
        self.ingress_valid = False
        self.ingress_data = [(0, 0)] * STREAMS
        self.ingress_index = -1
        self.write_pointer = 0
        self.fill = 0
        self.working = [0] * STREAMS
        self.pending = False

        # read address stage, t+2
        self.address_valid = False
        self.address_index = -1
        self.read_data = [None] * STREAMS
        self.bypass = [False] * STREAMS
        self.zero_fill = [False] * STREAMS

        # output register, t+3
        self.output_valid = False
        self.output_index = -1
        self.output_data = [(0, 0)] * STREAMS

        # pairwise sums, t+4
        self.partial_valid = False
        self.partial_index = -1
        self.partial = (0, 0, 0, 0)

        # egress register, t+5
        self.egress_valid = False
        self.egress_index = -1
        self.egress_data = (0, 0)

    def step(self, valid_mask, data, stream_enable=0xFF, sum_enable=0xFF, sum_shift=3,
             shadow=None, load_request=False):
        shadow = list(shadow) if shadow is not None else list(self.working)
        events = {"overrun": False, "missing": 0, "load_taken": False,
                  "accepted_index": None, "offsets_used": None}

        # egress stage
        next_egress_valid = self.partial_valid
        next_egress_data = self.egress_data
        next_egress_index = self.egress_index
        if self.partial_valid:
            sum_i = self.partial[0] + self.partial[2]
            sum_q = self.partial[1] + self.partial[3]
            rounded = []
            for total in (sum_i, sum_q):
                if sum_shift:
                    total += 1 << (sum_shift - 1)
                rounded.append(saturate(total >> sum_shift, -32768, 32767))
            next_egress_data = tuple(rounded)
            next_egress_index = self.partial_index

        # pairwise sums
        next_partial_valid = self.output_valid
        next_partial = self.partial
        next_partial_index = self.partial_index
        if self.output_valid:
            sums = [0, 0, 0, 0]
            for k in range(STREAMS):
                if (sum_enable >> k) & 1:
                    sample = self.output_data[k]
                    if sample is None:
                        raise ValueError("unknown delay-line output reaches the sum")
                    half = 0 if k < 4 else 2
                    sums[half] += sample[0]
                    sums[half + 1] += sample[1]
            next_partial = tuple(sums)
            next_partial_index = self.output_index

        # output register and SRAM write
        next_output_valid = self.address_valid
        next_output_data = self.output_data
        next_output_index = self.output_index
        next_write_pointer = self.write_pointer
        next_fill = self.fill
        if self.address_valid:
            if self.split_hazard:
                bypass = [self.working[k] == 0 for k in range(STREAMS)]
                zero_fill = [self.fill < self.working[k] for k in range(STREAMS)]
            else:
                bypass = self.bypass
                zero_fill = self.zero_fill
            selected = []
            for k in range(STREAMS):
                if zero_fill[k]:
                    selected.append((0, 0))
                elif bypass[k]:
                    selected.append(self.ingress_data[k])
                else:
                    selected.append(self.read_data[k])
            next_output_data = selected
            next_output_index = self.address_index
            for k in range(STREAMS):
                self.memory[k][self.write_pointer] = self.ingress_data[k]
            next_write_pointer = (self.write_pointer + 1) % DELAY_DEPTH
            next_fill = min(self.fill + 1, DELAY_DEPTH - 1)

        # read address stage and offset load
        next_address_valid = self.ingress_valid
        next_address_index = self.address_index
        next_read_data = self.read_data
        next_bypass = self.bypass
        next_zero_fill = self.zero_fill
        next_working = self.working
        next_pending = self.pending or load_request
        if self.split_hazard:
            if load_request:
                next_working = list(shadow)
                events["load_taken"] = True
            next_pending = False
        if self.ingress_valid:
            if self.split_hazard:
                offsets = list(self.working)
            elif self.pending:
                offsets = list(shadow)
                next_working = list(shadow)
                next_pending = load_request
                events["load_taken"] = True
            else:
                offsets = list(self.working)
            next_read_data = [self.memory[k][(self.write_pointer - offsets[k]) % DELAY_DEPTH]
                              for k in range(STREAMS)]
            next_bypass = [offsets[k] == 0 for k in range(STREAMS)]
            next_zero_fill = [self.fill < offsets[k] for k in range(STREAMS)]
            next_address_index = self.ingress_index
            events["offsets_used"] = offsets

        # ingress register
        any_valid = valid_mask != 0
        accepted = any_valid and not self.previous_accepted
        if any_valid and not accepted:
            events["overrun"] = True
        next_ingress_valid = accepted
        next_ingress_data = self.ingress_data
        next_ingress_index = self.ingress_index
        if accepted:
            next_ingress_data = [tuple(data[k]) if (valid_mask >> k) & 1 else (0, 0)
                                 for k in range(STREAMS)]
            next_ingress_index = self.group_count
            events["accepted_index"] = self.group_count
            events["missing"] = stream_enable & ~valid_mask & 0xFF
            self.group_count += 1

        # clock edge
        self.previous_accepted = accepted
        self.ingress_valid = next_ingress_valid
        self.ingress_data = next_ingress_data
        self.ingress_index = next_ingress_index
        self.address_valid = next_address_valid
        self.address_index = next_address_index
        self.read_data = next_read_data
        self.bypass = next_bypass
        self.zero_fill = next_zero_fill
        self.working = next_working
        self.pending = next_pending
        self.output_valid = next_output_valid
        self.output_data = next_output_data
        self.output_index = next_output_index
        self.write_pointer = next_write_pointer
        self.fill = next_fill
        self.partial_valid = next_partial_valid
        self.partial = next_partial
        self.partial_index = next_partial_index
        self.egress_valid = next_egress_valid
        self.egress_data = next_egress_data
        self.egress_index = next_egress_index

        events["egress_valid"] = self.egress_valid
        events["egress_data"] = self.egress_data
        events["egress_index"] = self.egress_index
        return events


# ----------------------------------------------------------------------
# Quantizer and capture image
# ----------------------------------------------------------------------

def effective_cap_shift(cap_shift):
    return min(cap_shift & 0xF, 12)


def quantize(samples, cap_shift):
    """4-bit capture value of 16-bit samples (any array shape)."""
    shift = effective_cap_shift(cap_shift)
    values = np.asarray(samples, dtype=np.int64)
    if shift:
        values = values + (1 << (shift - 1))
    return np.clip(values >> shift, -7, 7)


def capture_address(stream, block):
    return (stream << 6) | block


def capture_position(stream, index):
    """(block, byte) of sample index of a stream in the capture bank."""
    position = (index + stream) % SNAPSHOT
    return position >> 3, position & 7


def pack_byte(q_i, q_q):
    return ((int(q_i) & 0xF) << 4) | (int(q_q) & 0xF)


def capture_image(q):
    """512 words of a bank holding a quantized snapshot q (512, 8, 2)."""
    q = np.asarray(q)
    image = [0] * (STREAMS * 64)
    for k in range(STREAMS):
        for n in range(SNAPSHOT):
            block, byte = capture_position(k, n)
            image[capture_address(k, block)] |= pack_byte(q[n, k, 0], q[n, k, 1]) << (8 * byte)
    return image


def unpack_image(image):
    q = np.zeros((SNAPSHOT, STREAMS, 2), dtype=np.int64)
    for k in range(STREAMS):
        for n in range(SNAPSHOT):
            block, byte = capture_position(k, n)
            value = (image[capture_address(k, block)] >> (8 * byte)) & 0xFF
            q[n, k, 0] = wrap_signed(value >> 4, 4)
            q[n, k, 1] = wrap_signed(value & 0xF, 4)
    return q


def capture_writes(q):
    """Word writes of one snapshot in completion order.

    Returns (last group index, address, data, bit mask) tuples. The
    wrapped last partial words of streams 1 to 7 complete after group 511.
    """
    q = np.asarray(q)
    writes = []
    pending = {}
    for n in range(SNAPSHOT):
        for k in range(STREAMS):
            block, byte = capture_position(k, n)
            data, mask = pending.pop(k, (0, 0))
            data |= pack_byte(q[n, k, 0], q[n, k, 1]) << (8 * byte)
            mask |= 0xFF << (8 * byte)
            if byte == 7:
                writes.append((n, capture_address(k, block), data, mask))
            else:
                pending[k] = (data, mask)
    for k in sorted(pending):
        data, mask = pending[k]
        writes.append((SNAPSHOT - 1, capture_address(k, 0), data, mask))
    return writes


# ----------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------

def remotes(ref):
    return [k for k in range(STREAMS) if k != ref]


def correlate_pair(ref_iq, remote_iq):
    """Re and Im of C(L) = sum r[n] conj(x[n + L]) for L = -128..128."""
    r_i = np.asarray(ref_iq[:, 0], dtype=np.int64)
    r_q = np.asarray(ref_iq[:, 1], dtype=np.int64)
    x_i = np.asarray(remote_iq[:, 0], dtype=np.int64)
    x_q = np.asarray(remote_iq[:, 1], dtype=np.int64)
    real = np.zeros(LAG_COUNT, dtype=np.int64)
    imag = np.zeros(LAG_COUNT, dtype=np.int64)
    for index, lag in enumerate(LAGS):
        if lag >= 0:
            a_i, a_q = r_i[:SNAPSHOT - lag], r_q[:SNAPSHOT - lag]
            b_i, b_q = x_i[lag:], x_q[lag:]
        else:
            a_i, a_q = r_i[-lag:], r_q[-lag:]
            b_i, b_q = x_i[:SNAPSHOT + lag], x_q[:SNAPSHOT + lag]
        real[index] = int(np.dot(a_i, b_i) + np.dot(a_q, b_q))
        imag[index] = int(np.dot(a_q, b_i) - np.dot(a_i, b_q))
    return real, imag


@dataclass
class Correlation:
    ref: int
    real: np.ndarray
    imag: np.ndarray

    @property
    def strength(self):
        return self.real * self.real + self.imag * self.imag


def correlate(q, ref):
    """Every lag of every remote of a quantized snapshot q (512, 8, 2)."""
    q = np.asarray(q, dtype=np.int64)
    real = np.zeros((STREAMS, LAG_COUNT), dtype=np.int64)
    imag = np.zeros((STREAMS, LAG_COUNT), dtype=np.int64)
    for k in remotes(ref):
        real[k], imag[k] = correlate_pair(q[:, ref], q[:, k])
    limit = 1 << (ACC_BITS - 1)
    if np.abs(real).max() >= limit or np.abs(imag).max() >= limit:
        raise OverflowError("correlation exceeds the 20-bit accumulator")
    return Correlation(ref, real, imag)


def pick_peak(strength):
    """Index of the largest strength; the lower lag wins a tie."""
    strength = np.asarray(strength)
    best = 0
    for index in range(1, len(strength)):
        if strength[index] > strength[best]:
            best = index
    return best


def peaks(correlation):
    """Peak lag and strength of each stream (reference: 0 and 0)."""
    lags = [0] * STREAMS
    strengths = [0] * STREAMS
    table = correlation.strength
    for k in remotes(correlation.ref):
        index = pick_peak(table[k])
        lags[k] = int(LAGS[index])
        strengths[k] = int(table[k, index])
    return lags, strengths


# ----------------------------------------------------------------------
# Jobs, passes and the lane array
# ----------------------------------------------------------------------

def jobs(ref):
    """(stream, lag) of the 1,799 jobs in order."""
    return [(k, int(lag)) for k in remotes(ref) for lag in LAGS]


def passes(lanes, ref):
    job_list = jobs(ref)
    return [job_list[start:start + lanes] for start in range(0, len(job_list), lanes)]


def job_position(lanes, ref, stream, lag):
    """(pass, lane) that computes a stream's lag."""
    index = remotes(ref).index(stream) * LAG_COUNT + lag + MAX_LAG
    return index // lanes, index % lanes


def spanning_passes(lanes, ref):
    return [p for p, pass_jobs in enumerate(passes(lanes, ref))
            if pass_jobs[0][0] != pass_jobs[-1][0]]


def spanning_lags(lanes, ref):
    """Lags of each stream that are computed in a pass spanning two remotes."""
    found = {k: [] for k in remotes(ref)}
    all_passes = passes(lanes, ref)
    for p in spanning_passes(lanes, ref):
        for stream, lag in all_passes[p]:
            found[stream].append(lag)
    return found


def lane_array(q, ref, lanes, preload_both_chains=True):
    """Correlation computed pass by pass through two shift chains.

    In each cycle n lane j multiplies r[n] by the conjugate of its chain
    stage, then every chain shifts one lane down and takes a new sample at
    the top lane. The chain of a pass's first remote runs on past lag +128
    into the lanes of the second remote. preload_both_chains=False loads
    that chain only in the first remote's own lanes, which is the starved
    chain of design review finding R3.
    """
    q = np.asarray(q, dtype=np.int64)
    real = np.zeros((STREAMS, LAG_COUNT), dtype=np.int64)
    imag = np.zeros((STREAMS, LAG_COUNT), dtype=np.int64)
    r_i = q[:, ref, 0]
    r_q = q[:, ref, 1]
    lane_index = np.arange(lanes)

    def sample(stream, positions):
        inside = (positions >= 0) & (positions < SNAPSHOT)
        clipped = np.clip(positions, 0, SNAPSHOT - 1)
        values_i = np.where(inside, q[clipped, stream, 0], 0)
        values_q = np.where(inside, q[clipped, stream, 1], 0)
        return values_i, values_q

    for pass_jobs in passes(lanes, ref):
        used = len(pass_jobs)
        streams = []
        for stream, _ in pass_jobs:
            if stream not in streams:
                streams.append(stream)
        chains = []
        for stream in streams:
            first_lane = next(j for j, job in enumerate(pass_jobs) if job[0] == stream)
            chain_lags = pass_jobs[first_lane][1] + (lane_index - first_lane)
            chain_i, chain_q = sample(stream, chain_lags)
            if not preload_both_chains and stream == streams[0] and len(streams) > 1:
                own = np.array([j < used and pass_jobs[j][0] == stream for j in range(lanes)])
                chain_i = np.where(own, chain_i, 0)
                chain_q = np.where(own, chain_q, 0)
            chains.append([stream, chain_lags, chain_i, chain_q])
        select = np.array([streams.index(pass_jobs[j][0]) if j < used else 0
                           for j in range(lanes)])
        acc_re = np.zeros(lanes, dtype=np.int64)
        acc_im = np.zeros(lanes, dtype=np.int64)
        for n in range(SNAPSHOT):
            x_i = np.zeros(lanes, dtype=np.int64)
            x_q = np.zeros(lanes, dtype=np.int64)
            for c, chain in enumerate(chains):
                x_i = np.where(select == c, chain[2], x_i)
                x_q = np.where(select == c, chain[3], x_q)
            acc_re += r_i[n] * x_i + r_q[n] * x_q
            acc_im += r_q[n] * x_i - r_i[n] * x_q
            for chain in chains:
                top_i, top_q = sample(chain[0], np.array([n + 1 + chain[1][-1]]))
                chain[2] = np.concatenate([chain[2][1:], top_i])
                chain[3] = np.concatenate([chain[3][1:], top_q])
        for j in range(used):
            stream, lag = pass_jobs[j]
            real[stream, lag + MAX_LAG] = wrap_signed(acc_re[j], ACC_BITS)
            imag[stream, lag + MAX_LAG] = wrap_signed(acc_im[j], ACC_BITS)
    return Correlation(ref, real, imag)


# ----------------------------------------------------------------------
# Estimate timing
# ----------------------------------------------------------------------

FIRST_PASS_CYCLES = 13
RUN_CYCLES = 513
FILL_FROM = 509
START_AFTER_READ = 4
LAST_PASS_CYCLES = 525
SOLVER_CYCLES = 90
DISCARD_CYCLES = 2


def pass_chains(lanes, ref):
    """(stream, lag of lane 0) of chain A, and of chain B in a spanning pass."""
    chains = []
    for pass_jobs in passes(lanes, ref):
        first_stream, first_lag = pass_jobs[0]
        chain = [(first_stream, first_lag)]
        for lane, (stream, lag) in enumerate(pass_jobs):
            if stream != first_stream:
                chain.append((stream, lag - lane))
                break
        chains.append(chain)
    return chains


def chain_words(lanes, stream, lag):
    """Capture words that hold samples lag .. lag + lanes - 1 of a stream."""
    return ((lag + stream) % 8 + lanes - 1) // 8 + 1


def last_word_distance(phase):
    """Cycles between the last two word changes of a queue in a pass."""
    return phase if phase else 8


def pass_gap(lanes, ref, previous, current):
    """Cycles from the start of one pass to the start of the next.

    Each queue that both passes use asks for the next pass's two words,
    the first once its second-to-last word of this pass is used up and
    the second after the last count. The chain preload words of the next
    pass take the cycles that no queue asks for, from count 508 on. One
    read is issued a cycle, the reference first and the preload last.
    """
    distances = [last_word_distance(ref)]
    for chain in range(min(len(previous), len(current))):
        stream, lag = previous[chain]
        distances.append(last_word_distance((lag + lanes - 1 + stream) % 8))
    fills = sum(chain_words(lanes, stream, lag) for stream, lag in current)
    issued = [0] * len(distances)
    last_read = 0
    cycle = FILL_FROM - 8
    while fills or min(issued) < 2:
        asking = [q for q, distance in enumerate(distances)
                  if (issued[q] == 0 and cycle >= RUN_CYCLES - distance)
                  or (issued[q] == 1 and cycle >= RUN_CYCLES)]
        if asking:
            issued[asking[0]] += 1
            last_read = cycle
        elif fills and cycle >= FILL_FROM:
            fills -= 1
            last_read = cycle
        cycle += 1
    return max(RUN_CYCLES, last_read + START_AFTER_READ)


def correlation_cycles(lanes, ref):
    """Cycles from the start of the correlation to its hand-off to the solver."""
    chains = pass_chains(lanes, ref)
    stream, lag = chains[0][0]
    total = FIRST_PASS_CYCLES + chain_words(lanes, stream, lag)
    for previous, current in zip(chains, chains[1:]):
        total += pass_gap(lanes, ref, previous, current)
    last_jobs = len(jobs(ref)) - (len(chains) - 1) * lanes
    return total + LAST_PASS_CYCLES + 2 * last_jobs


def solver_cycles(discarded=False):
    return DISCARD_CYCLES if discarded else SOLVER_CYCLES


def estimate_cycles(lanes, ref, discarded=False, wait=0):
    """EST_CYCLES of an estimate whose correlation starts `wait` cycles
    after the estimate's start (0 in continuous mode with the other bank
    full)."""
    return wait + correlation_cycles(lanes, ref) + solver_cycles(discarded)


# ----------------------------------------------------------------------
# Offset solver
# ----------------------------------------------------------------------

@dataclass
class SolveResult:
    discarded: bool = False
    empty: bool = False
    align: int = 0
    fit_set: frozenset = frozenset()
    kept: bool = False
    offset_write: bool = False
    write_mask: int = 0
    new_offsets: list = field(default_factory=lambda: [0] * STREAMS)
    no_fit_event: bool = False
    current: list = field(default_factory=lambda: [False] * STREAMS)


class OffsetSolver:
    """Solver state from reset: lags, flags, FIT, ALIGN and shadow offsets."""

    def __init__(self):
        self.lag = [0] * STREAMS
        self.valid = [False] * STREAMS
        self.no_peak = [False] * STREAMS
        self.strength = [0] * STREAMS
        self.fit = 0xFF
        self.empty = False
        self.align = 0
        self.shadow = [0] * STREAMS
        self.previous_fit_set = frozenset()
        self.ref = 0

    def ref_sel_changed(self, new_ref):
        """A REF_SEL write with a new value clears every valid lag."""
        self.valid = [False] * STREAMS
        self.ref = new_ref

    def write_shadow(self, stream, value):
        self.shadow[stream] = value & 0xFF

    def solve(self, ref, peak_lag, peak_strength, settings, working, discard=False,
              keep_rule=True):
        if discard:
            return SolveResult(discarded=True)
        self.ref = ref
        enable = [(settings.stream_enable >> k) & 1 == 1 for k in range(STREAMS)]

        # peaks against PEAK_MIN
        current = [False] * STREAMS
        for k in range(STREAMS):
            if k == ref:
                self.strength[k] = 0
                self.no_peak[k] = False
                continue
            self.strength[k] = int(peak_strength[k])
            if peak_strength[k] >= settings.peak_min:
                current[k] = True
                self.lag[k] = int(peak_lag[k])
                self.valid[k] = True
                self.no_peak[k] = False
            else:
                self.no_peak[k] = True

        # participants
        tau = {ref: 0}
        for k in remotes(ref):
            if enable[k] and self.valid[k]:
                tau[k] = self.lag[k]

        if not any(enable[k] and current[k] for k in remotes(ref)):
            self.empty = True
            return SolveResult(empty=True, current=current)

        # window start
        width = spread_window(settings.spread_fraction)
        max_offset = settings.max_offset
        best = None
        for j in sorted(tau):
            start = tau[j] - width
            if not (start - max_offset <= 0 <= start + width):
                continue
            fitting = frozenset(k for k in tau if start - max_offset <= tau[k] <= start + width)
            key = (-len(fitting), start)
            if best is None or key < best[0]:
                best = (key, start, fitting)
        _, start, fit_set = best
        offsets = {k: max(0, start - tau[k]) for k in fit_set}

        # FIT mask
        fit = 0
        for k in range(STREAMS):
            misfit = k != ref and current[k] and k in tau and k not in fit_set
            if not misfit:
                fit |= 1 << k
        no_fit_event = any(enable[k] and not (fit >> k) & 1 for k in range(STREAMS))

        # keep rule
        arrivals = [tau[k] + working[k] for k in fit_set]
        kept = (keep_rule and fit_set == self.previous_fit_set
                and max(arrivals) - min(arrivals) <= width)
        new_offsets = list(self.shadow)
        write_mask = 0
        if not kept:
            for k in fit_set:
                new_offsets[k] = offsets[k]
                write_mask |= 1 << k
            self.shadow = new_offsets

        self.previous_fit_set = fit_set
        self.align = start
        self.fit = fit
        self.empty = False
        return SolveResult(empty=False, align=start, fit_set=fit_set, kept=kept,
                           offset_write=not kept, write_mask=write_mask,
                           new_offsets=list(new_offsets), no_fit_event=no_fit_event,
                           current=current)

    # register images
    def peak_word(self, k):
        if k == self.ref:
            return 1 << 16
        return (self.lag[k] & 0x1FF) | (int(self.valid[k]) << 16) | (int(self.no_peak[k]) << 17)

    def strength_word(self, k):
        return 0 if k == self.ref else self.strength[k] & 0xFFFF_FFFF

    def fit_word(self):
        no_peak = sum(int(self.no_peak[k] and k != self.ref) << k for k in range(STREAMS))
        return self.fit | (no_peak << 8) | (int(self.empty) << 16)

    def align_word(self):
        return self.align & 0x3FF

    def offset_word(self, k):
        return self.shadow[k]


# ----------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------

class SdcModel:
    """Settings, solver and working offsets across estimates.

    The working offsets follow the shadows after every solver write when
    AUTO_APPLY is set, or after apply(); the model does not time the load
    to a group (CombiningPath does).
    """

    def __init__(self, settings=None):
        self.settings = settings or Settings()
        self.solver = OffsetSolver()
        self.solver.ref = self.settings.ref_sel
        self.working = [0] * STREAMS

    def write_ref_sel(self, value):
        value &= 7
        if value != self.settings.ref_sel:
            self.solver.ref_sel_changed(value)
        self.settings.ref_sel = value

    def apply(self):
        self.working = list(self.solver.shadow)

    def sum_enable(self):
        return self.settings.sum_enable(self.solver.fit)

    def estimate(self, snapshot, discard=False):
        """Run one estimate on 512 groups (512, 8, 2) of 16-bit I/Q."""
        q = quantize(snapshot, self.settings.cap_shift)
        correlation = correlate(q, self.settings.ref_sel)
        lags, strengths = peaks(correlation)
        result = self.solver.solve(self.settings.ref_sel, lags, strengths, self.settings,
                                   self.working, discard=discard)
        if result.offset_write and self.settings.auto_apply:
            self.apply()
        return correlation, lags, strengths, result

    def registers(self):
        words = {}
        for k in range(STREAMS):
            words[f"PEAK{k}"] = self.solver.peak_word(k)
            words[f"STRENGTH{k}"] = self.solver.strength_word(k)
            words[f"OFFSET{k}"] = self.solver.offset_word(k)
        words["FIT"] = self.solver.fit_word()
        words["ALIGN"] = self.solver.align_word()
        return words


# ----------------------------------------------------------------------
# Ingress words
# ----------------------------------------------------------------------

def pack_group(group):
    """ingress_data[255:0] of one group (8, 2) as 64 hex digits."""
    value = 0
    for k in range(STREAMS):
        word = ((int(group[k][0]) & 0xFFFF) << 16) | (int(group[k][1]) & 0xFFFF)
        value |= word << (32 * k)
    return f"{value:064x}"


def unpack_group(text):
    value = int(text, 16)
    group = np.zeros((STREAMS, 2), dtype=np.int64)
    for k in range(STREAMS):
        word = (value >> (32 * k)) & 0xFFFF_FFFF
        group[k, 0] = wrap_signed(word >> 16, 16)
        group[k, 1] = wrap_signed(word & 0xFFFF, 16)
    return group
