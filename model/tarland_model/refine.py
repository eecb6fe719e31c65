"""Refinement of one capture slot, bit-exact to rtl/refinement.sv."""

from . import cordic
from .fixed import round_shift, to_unsigned, wrap

SLOT_LENGTH = 192
WINDOW = 64
LAGS = 129
DFT_LENGTH = 32
DFT_FIRST = 0                   # capture index of the first DFT sample
SHIFTS = (0, -1, 1, -2, 2, -3, 3)  # integer offsets in the order that wins ties
WRAP_MARGIN = 10240             # as in rtl/refine_offset_search.sv
SCORE_MARGIN_SHIFT = 2          # -3 and +3 must beat the best by more than best >> 2
RAMP_GUARD = 5

# Integer searches: the design's rule, the same rule without its score margin, release 1.1's
# five shifts and a plain -3 to +3. Only the first is in the RTL, the others are kept to
# compare against.
SEARCHES = ("wrap", "wrap-theta", "k2", "k3")


# FRACTIONAL OFFSET

def normalize(value_i, value_q):
    """Bring the saved P to 12 bits, keeping its angle."""
    shift = 0
    while not all(-2048 <= (v >> shift) <= 2047 for v in (value_i, value_q)):
        shift += 1
    result = []
    for value in (value_i, value_q):
        rounded = value >> shift
        if shift:
            rounded += (value >> (shift - 1)) & 1
        result.append(cordic.saturate_symmetric(rounded))
    return tuple(result)


def fractional_angle(p_i, p_q):
    return cordic.vectoring(*normalize(p_i, p_q))


# DE-ROTATION

def ramp_step(theta, offset):
    return to_unsigned(theta + (offset << 16), 16 + RAMP_GUARD)


def derotate(samples, step):
    """De-rotate sample n by n * step / 2^21 of a circle."""
    out = []
    accumulator = 0
    for sample_i, sample_q in samples:
        angle = wrap(round_shift(accumulator, RAMP_GUARD), 16)
        out.append(cordic.rotate(sample_i, sample_q, -angle))
        accumulator = to_unsigned(accumulator + step, 16 + RAMP_GUARD)
    return out


# INTEGER OFFSET

def twiddle_signs(bin_index, n):
    """Lane sign pair (1 = subtract) for exp(-j 2 pi b n / 32), quantized."""
    quadrant = ((bin_index * n) % DFT_LENGTH) >> 3
    return (quadrant >> 1) ^ (quadrant & 1), quadrant >> 1


def lane(sample, sign_a, sign_b):
    """(a + j b) conjugated times the sample, with a = -1 when sign_a is set."""
    value_i, value_q = sample
    a = -1 if sign_a else 1
    b = -1 if sign_b else 1
    return a * value_i + b * value_q, a * value_q - b * value_i


def dft_magnitudes(samples):
    magnitudes = []
    for bin_index in range(DFT_LENGTH):
        total_i = 0
        total_q = 0
        for n, sample in enumerate(samples):
            part_i, part_q = lane(sample, *twiddle_signs(bin_index, n))
            total_i += part_i
            total_q += part_q
        magnitudes.append(abs(total_i) + abs(total_q))
    return magnitudes


def candidates(theta, search="wrap", wrap_margin=WRAP_MARGIN):
    """Shifts that may win, in the order that wins ties.

    Under the wrap rule -3 and +3 take part only while theta lies within wrap_margin of half a
    turn on the side that needs them, so k + theta / 2^16 stays within 2.5 + wrap_margin / 2^16.
    """
    if search == "k2":
        return SHIFTS[:5]
    if search == "k3":
        return SHIFTS
    if search not in ("wrap", "wrap-theta"):
        raise ValueError(f"unknown integer search {search}")
    allowed = list(SHIFTS[:5])
    if theta >= (1 << 15) - wrap_margin:
        allowed.append(-3)
    if theta < wrap_margin - (1 << 15):
        allowed.append(3)
    return tuple(allowed)


def mask_scores(magnitudes, occupied_mask, shifts=SHIFTS):
    return {shift: sum(magnitudes[b] for b in range(DFT_LENGTH)
                       if (occupied_mask >> ((b - shift) % DFT_LENGTH)) & 1) for shift in shifts}


def best_shift(scores, shifts, score_margin=None):
    """The first shift of the highest score. With score_margin set, -3 and +3 must beat the
    running best by more than best >> score_margin."""
    best = shifts[0]
    for shift in shifts[1:]:
        bar = scores[best]
        if score_margin is not None and abs(shift) == 3:
            bar += scores[best] // (1 << score_margin)
        if scores[shift] > bar:
            best = shift
    return best


def integer_offset(samples, occupied_mask, theta, search="wrap", wrap_margin=WRAP_MARGIN):
    """Return the winning shift and the mask correlations of all seven shifts."""
    scores = mask_scores(dft_magnitudes(samples), occupied_mask)
    score_margin = SCORE_MARGIN_SHIFT if search == "wrap" else None
    return best_shift(scores, candidates(theta, search, wrap_margin), score_margin), scores


# TIMING

def reference_signs(stf_signs, m):
    """Sign pair of reference sample m: repetition 6, then the negated repetition 7."""
    index = m % DFT_LENGTH
    flip = 1 if m >= DFT_LENGTH else 0
    return ((stf_signs >> (2 * index)) & 1) ^ flip, ((stf_signs >> (2 * index + 1)) & 1) ^ flip


def correlate(window, stf_signs):
    total_i = 0
    total_q = 0
    for m, sample in enumerate(window):
        part_i, part_q = lane(sample, *reference_signs(stf_signs, m))
        total_i += part_i
        total_q += part_q
    return total_i, total_q


def timing_search(samples, stf_signs):
    best_lag = 0
    best_metric = -1
    metrics = []
    for lag in range(LAGS):
        total_i, total_q = correlate(samples[lag:lag + WINDOW], stf_signs)
        metric = abs(total_i) + abs(total_q)
        metrics.append(metric)
        if metric > best_metric:
            best_lag = lag
            best_metric = metric
    return best_lag, best_metric, metrics


# RESULT

def pack(stream, stf_end, theta, offset, metric):
    word = (stream & 0x1F) << 59
    word |= to_unsigned(stf_end, 24) << 35
    word |= to_unsigned(theta, 16) << 19
    word |= to_unsigned(offset, 3) << 16
    word |= round_shift(metric, 3) & 0xFFFF
    return word


def unpack(word):
    return {
        "stream": (word >> 59) & 0x1F,
        "stf_end": (word >> 35) & 0xFFFFFF,
        "theta": wrap((word >> 19) & 0xFFFF, 16),
        "offset": wrap((word >> 16) & 0x7, 3),
        "metric": word & 0xFFFF,
    }


def refine(slot, stream, count, p_i, p_q, stf_signs, occupied_mask, search="wrap",
           wrap_margin=WRAP_MARGIN):
    """Run the three steps on one slot and return its 64-bit sync result and the steps."""
    theta = fractional_angle(p_i, p_q)

    plateau = derotate(slot[DFT_FIRST:DFT_FIRST + DFT_LENGTH], ramp_step(theta, 0))
    offset, scores = integer_offset(plateau, occupied_mask, theta, search, wrap_margin)

    aligned = derotate(slot, ramp_step(theta, offset))
    lag, metric, metrics = timing_search(aligned, stf_signs)

    stf_end = to_unsigned(count + lag, 24)
    return {
        "word": pack(stream, stf_end, theta, offset, metric),
        "theta": theta,
        "offset": offset,
        "scores": scores,
        "lag": lag,
        "metric": metric,
        "metrics": metrics,
        "stf_end": stf_end,
    }
