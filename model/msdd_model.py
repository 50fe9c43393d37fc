"""Bit-exact reference model of one msdd_slice detector engine (Sumotori-MSDD slice
specification, section Engine arithmetic)."""

# Reference length, Sumotori-MSDD slice specification, section Parameters
N_DEFAULT = 8
WINDOW = 32
METRIC_MODULUS = 4096
CORRELATION_LIMIT = 511
LLR_LIMIT = 31
SCALE_UNIT = 1024
EQUAL_METRICS = (0, 0, 0, 0)

# Schedule slot of a symbol taken at the first edge after the engines start (Sumotori-MSDD
# slice specification, section Window schedule and latency)
START_SLOT = 5

# Gray map of the differential symbol d = (m - m') mod 4, as (left bit, right bit)
GRAY_BITS = ((0, 0), (0, 1), (1, 1), (1, 0))


def clog2(value):
    return (value - 1).bit_length()


def shift_for(n):
    return 5 + clog2(n)


def wrap12(value):
    return value % METRIC_MODULUS


def signed12(value):
    value %= METRIC_MODULUS
    return value - METRIC_MODULUS if value >= METRIC_MODULUS // 2 else value


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def rotate(i, q):
    if i >= 0 and q >= 0:
        return i, q
    if i < 0 and q >= 0:
        return q, -i
    if i < 0 and q < 0:
        return -i, -q
    return -q, i


def round_ties_up(value, shift):
    # Python's >> floors negative values, which is what the rounding needs
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    return max(-limit, min(limit, value))


def correlation(symbol, reference, n=N_DEFAULT):
    i, q = symbol
    ref_i, ref_q = reference
    shift = shift_for(n)
    full_i = i * ref_i + q * ref_q
    full_q = q * ref_i - i * ref_q
    c_i = saturate(round_ties_up(full_i, shift), CORRELATION_LIMIT)
    c_q = saturate(round_ties_up(full_q, shift), CORRELATION_LIMIT)
    return c_i, c_q


def branch_metrics(c_i, c_q):
    return (c_i, c_q, -c_i, -c_q)


def modulo_max(values):
    # Pairwise modulo compare; exact while the values lie within 2047 of each other
    best = values[0]
    for value in values[1:]:
        if signed12(value - best) > 0:
            best = value
    return best


def forward_step(alpha, metrics):
    top = modulo_max(alpha)
    return tuple(wrap12(top + metric) for metric in metrics)


def backward_step(beta, metrics):
    sums = [wrap12(b + metric) for b, metric in zip(beta, metrics)]
    top = wrap12(modulo_max(sums))
    return (top, top, top, top)


def bit_differences(alpha_before, metrics, beta):
    alpha_rel = [signed12(a - alpha_before[0]) for a in alpha_before]
    beta_rel = [signed12(b - beta[0]) for b in beta]
    best = {}
    for prev in range(4):
        for state in range(4):
            sigma = alpha_rel[prev] + metrics[state] + beta_rel[state]
            d = (state - prev) % 4
            for position, bit in enumerate(GRAY_BITS[d]):
                key = (position, bit)
                if key not in best or sigma > best[key]:
                    best[key] = sigma
    left = best[(0, 0)] - best[(0, 1)]
    right = best[(1, 0)] - best[(1, 1)]
    return left, right


def scale_llr(difference, scale, negate=False):
    """Return (LLR, saturated) for one bit difference at scale in units of 1/1024.

    With negate (CONTROL.LLR_NEGATE) the LLR leaves negated. The saturation flag does not
    change with the sign.
    """
    product = difference * scale
    magnitude = (abs(product) + SCALE_UNIT // 2) // SCALE_UNIT
    saturated = magnitude > LLR_LIMIT
    magnitude = min(magnitude, LLR_LIMIT)
    llr = -magnitude if product < 0 else magnitude
    return (-llr if negate else llr), saturated


class Symbol:
    """Everything the engine computes for one valid slot of one lane."""

    def __init__(self, slot, i, q):
        self.slot = slot
        self.i = i
        self.q = q
        self.segment_start = False
        self.position = 0
        self.depth = 0
        self.rotated = (0, 0)
        self.reference = (0, 0)
        self.correlation = (0, 0)
        self.metrics = (0, 0, 0, 0)
        self.alpha_before = EQUAL_METRICS
        self.alpha_after = EQUAL_METRICS
        self.beta = EQUAL_METRICS
        self.differences = (0, 0)

    def llrs(self, scale, negate=False):
        return tuple(scale_llr(d, scale, negate) for d in self.differences)


def run_lane(slots, n=N_DEFAULT):
    """Run one lane from the engines' start.

    slots is a list with one entry per core cycle: None for a bubble, else (i, q, seg_start)
    with i and q as signed integers. Returns a list of the same length holding a Symbol for
    every valid slot and None for every bubble.
    """
    records = []
    history = []
    alpha = EQUAL_METRICS
    first = True
    position = 0

    for slot, entry in enumerate(slots):
        if entry is None:
            records.append(None)
            continue

        i, q, seg_start = entry
        symbol = Symbol(slot, i, q)
        symbol.segment_start = bool(seg_start) or first
        first = False

        if symbol.segment_start:
            history = []
            alpha = EQUAL_METRICS
            position = 0

        symbol.position = position
        position += 1
        symbol.depth = len(history)
        symbol.reference = (sum(r[0] for r in history), sum(r[1] for r in history))
        symbol.rotated = rotate(i, q)
        symbol.correlation = correlation((i, q), symbol.reference, n)
        symbol.metrics = branch_metrics(*symbol.correlation)

        symbol.alpha_before = alpha
        alpha = forward_step(alpha, symbol.metrics)
        symbol.alpha_after = alpha

        history.append(symbol.rotated)
        if len(history) > n:
            history.pop(0)

        records.append(symbol)

    final_betas(records)

    for symbol in records:
        if symbol is not None:
            symbol.differences = bit_differences(symbol.alpha_before, symbol.metrics, symbol.beta)

    return records


def window_count(length):
    return (length + WINDOW - 1) // WINDOW


def window_slots(records, window):
    for slot in range(window * WINDOW + WINDOW - 1, window * WINDOW - 1, -1):
        yield records[slot] if slot < len(records) else None


def backward_over(records, window, beta, trace=None):
    """Run the backward update over one window, last slot first.

    Returns the metrics after the window's first slot. If trace is a dict, it receives the
    metrics held before each valid slot's update (beta of the state after that symbol).
    """
    for symbol in window_slots(records, window):
        if symbol is None:
            continue
        if trace is not None:
            trace[symbol.slot] = beta
        if symbol.segment_start:
            beta = EQUAL_METRICS
        else:
            beta = backward_step(beta, symbol.metrics)
    return beta


def warmup_betas(records):
    """Metrics of the warm-up unit after the first slot of each window, from equal metrics."""
    return [backward_over(records, window, EQUAL_METRICS)
            for window in range(window_count(len(records)))]


def final_betas(records):
    """Attach to every symbol the beta of the final unit, which starts from the warm-up's result."""
    warmup = warmup_betas(records)
    for window in range(window_count(len(records))):
        start = warmup[window + 1] if window + 1 < len(warmup) else EQUAL_METRICS
        trace = {}
        backward_over(records, window, start, trace)
        for slot, beta in trace.items():
            records[slot].beta = beta


def window_llrs(records, settings, start_slot=0):
    """LLRs of one lane with the scale and sign that each window takes.

    settings(window) gives (scale, negate) for a window of the schedule, and start_slot is the
    schedule slot of records[0] (START_SLOT for a stream that the engines take from their
    start). Every symbol of a window takes the same pair, because the output unit loads both
    once before the window's first multiply. Returns a list like records, with
    ((left LLR, saturated), (right LLR, saturated)) for every valid slot.
    """
    result = []
    for symbol in records:
        if symbol is None:
            result.append(None)
            continue
        scale, negate = settings((symbol.slot + start_slot) // WINDOW)
        result.append(symbol.llrs(scale, negate))
    return result


def lane_slots(stream, lane):
    """Pick one lane out of a four-lane stream of (valid, seg_flags, eq_data) slots."""
    slots = []
    for valid, seg_flags, data in stream:
        if not valid:
            slots.append(None)
            continue
        word = (data >> (16 * lane)) & 0xFFFF
        i = to_signed8(word >> 8)
        q = to_signed8(word)
        slots.append((i, q, (seg_flags >> lane) & 1))
    return slots


def run_slice(stream, n=N_DEFAULT):
    """Run the four lanes of a stream given as (valid, seg_flags, eq_data) per slot."""
    return [run_lane(lane_slots(stream, lane), n) for lane in range(4)]
