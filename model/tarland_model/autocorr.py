"""Sample intake and delayed autocorrelator: timing of the service and the per-stream arithmetic."""

from dataclasses import dataclass, replace

from .fixed import round_shift, saturate, wrap

STREAMS = 32
HISTORY = 64
LAG = 32
SAMPLE_BITS = 12
SUM_BITS = 24
COUNT_BITS = 24
PRODUCT_SHIFT = 5
THRESHOLD_SHIFT = 8
RUN_LIMIT = 255
FIFO_DEPTH = 8
MISSED_LIMIT = 15
FRAME = 5
LAUNCH_PHASE = 4

# cycles from the launch of a sample to its outputs
LIVE_DELAY = 6
FLAG_DELAY = 10

R_MAX = (1 << (SUM_BITS - 1)) - 1
COUNT_LIMIT = 1 << COUNT_BITS


@dataclass(frozen=True)
class Settings:
    stream_enable: int = 0xFFFFFFFF
    threshold_high: int = 160
    threshold_low: int = 64
    plateau_length: int = 16
    holdoff: int = 1024


def split(data):
    return wrap(data >> SAMPLE_BITS, SAMPLE_BITS), wrap(data, SAMPLE_BITS)


def pack(i, q):
    mask = (1 << SAMPLE_BITS) - 1
    return ((i & mask) << SAMPLE_BITS) | (q & mask)


def partner(stream):
    return stream ^ 16


def conj_product(x, y):
    # x times the conjugate of y, each part rounded on its own
    xi, xq = split(x)
    yi, yq = split(y)
    real = xi * yi + xq * yq
    imag = xq * yi - xi * yq
    return round_shift(real, PRODUCT_SHIFT), round_shift(imag, PRODUCT_SHIFT)


def energy(x):
    xi, xq = split(x)
    return round_shift(xi * xi + xq * xq, PRODUCT_SHIFT)


def threshold(setting, power):
    return round_shift(setting * power, THRESHOLD_SHIFT)


def has_turned(p_i, p_q, saved_i, saved_q):
    # The projection of P on the sign pair of the saved P, with a zero part of the saved P
    # taken as positive. P = 0 and equal magnitudes with one sign differing give 0, no turn.
    sign_i = -1 if saved_i < 0 else 1
    sign_q = -1 if saved_q < 0 else 1
    return sign_i * p_i + sign_q * p_q < 0


# DETECTION


class StreamState:
    def __init__(self):
        self.history = [0] * HISTORY
        self.processed = 0          # history pointer, samples processed
        self.last_count = None      # port count of the last processed sample
        self.unbroken = 0           # processed samples in a row, up to HISTORY
        self.p_i = 0
        self.p_q = 0
        self.power = 0
        self.saved_i = 0
        self.saved_q = 0
        self.run = 0
        self.armed = False
        self.dip = False            # metric at or below H since arming
        self.holdoff = 0
        self.pending = False


class Autocorrelator:
    def __init__(self):
        self.streams = [StreamState() for _ in range(STREAMS)]

    def process(self, stream, sample, settings, count):
        """count is the sample's own count from the port, which the gap rule compares."""
        state = self.streams[stream]
        slot = state.processed % HISTORY
        recent = state.history[(slot + LAG) % HISTORY]
        oldest = state.history[slot]
        follows = state.last_count is not None and count == (state.last_count + 1) % COUNT_LIMIT
        state.unbroken = min(HISTORY, state.unbroken + 1) if follows else 1
        state.last_count = count

        new_i, new_q = conj_product(sample, recent)
        old_i, old_q = conj_product(recent, oldest)
        state.p_i = saturate(state.p_i + new_i - old_i, SUM_BITS)
        state.p_q = saturate(state.p_q + new_q - old_q, SUM_BITS)
        state.power = max(0, min(R_MAX, state.power + energy(sample) - energy(recent)))

        state.history[slot] = sample
        state.processed = (state.processed + 1) % COUNT_LIMIT

        metric = abs(state.p_i) + abs(state.p_q)
        above = metric > threshold(settings.threshold_high, state.power) and state.power > 0
        below = metric < threshold(settings.threshold_low, state.power)
        turned = has_turned(state.p_i, state.p_q, state.saved_i, state.saved_q)

        flag = None
        refused = False
        holdoff = state.holdoff
        if state.pending:
            state.pending = False
            holdoff = settings.holdoff
        if holdoff:
            state.holdoff = holdoff - 1
            state.armed = False
            state.run = 0
            state.dip = False
        elif state.armed:
            dipped = state.dip or not above
            if below or (turned and dipped):
                flag = (stream, count, state.saved_i, state.saved_q)
                refused = state.unbroken < HISTORY
                state.armed = False
                state.run = 0
                state.dip = False
                state.holdoff = settings.holdoff
                self.streams[partner(stream)].pending = True
            elif state.run == RUN_LIMIT:
                state.armed = False
                state.run = 0
                state.dip = False
            else:
                state.run += 1
                state.dip = dipped
        elif above:
            if state.run + 1 >= settings.plateau_length:
                state.armed = True
                state.saved_i = state.p_i
                state.saved_q = state.p_q
                state.run = 0
            else:
                state.run += 1
        else:
            state.run = 0

        return {
            "stream": stream,
            "count": count,
            "sample": sample,
            "oldest": oldest,
            "p_i": state.p_i,
            "p_q": state.p_q,
            "power": state.power,
            "armed": state.armed,
            "dip": state.dip,
            "flag": flag,
            "refused": refused,
        }


# INTAKE AND SERVICE TIMING


def schedule(samples, settings_changes, end_cycle, reset_settings=Settings(), loaded=-1):
    """Cycle model of the input flop, the FIFO and the launch rule.

    samples maps a cycle to (tag, data) driven in that cycle, from cycle -1 on.
    settings_changes maps a cycle to the Settings on the ports from that cycle on.
    Cycle 0 is the first cycle out of reset, and the frame phase is the cycle modulo 5.
    A sample of a disabled stream, and every sample before the cycle loaded (in which the first
    commit after reset loads the settings), takes a launch frame in which only its stream's
    count advances. A stored sample's count is the previous stored sample's plus one plus the
    samples of the stream dropped between them, held at MISSED_LIMIT. A launched sample takes
    the settings that stand in its launch cycle. Returns the processed samples as (cycle,
    stream, data, settings, count) and the cycles in which event_sample_dropped is high.
    """
    shadow = reset_settings
    counts = [0] * STREAMS
    missed = [0] * STREAMS
    input_valid = False
    input_entry = None
    fifo = []
    last_launch = False
    last_stream = 0
    launched = []
    dropped = []

    def port(cycle):
        if cycle not in samples:
            return False, None
        stream, data = samples[cycle]
        return True, (stream, data)

    def store(entry):
        stream, data = entry
        count = (counts[stream] + missed[stream]) % COUNT_LIMIT
        counts[stream] = (count + 1) % COUNT_LIMIT
        missed[stream] = 0
        fifo.append((stream, data, count))

    def drop(entry):
        stream = entry[0]
        missed[stream] = min(missed[stream] + 1, MISSED_LIMIT)

    for cycle in range(-1, end_cycle):
        shadow = settings_changes.get(cycle, shadow)
        if cycle < 0:
            # logic behind the input flop is still in reset
            input_valid, input_entry = port(cycle)
            continue

        phase = cycle % FRAME
        take = False
        launch = False
        if fifo:
            stream, data, count = fifo[0]
            if phase == LAUNCH_PHASE and not (last_launch and stream == last_stream):
                take = True
                launch = True
                last_stream = stream
                if cycle >= loaded and (shadow.stream_enable >> stream) & 1:
                    launched.append((cycle, stream, data, shadow, count))

        full = len(fifo) == FIFO_DEPTH
        if take:
            fifo.pop(0)
        if input_valid:
            if full:
                dropped.append(cycle + 1)
                drop(input_entry)
            else:
                store(input_entry)

        if phase == LAUNCH_PHASE:
            last_launch = launch

        input_valid, input_entry = port(cycle)
    return launched, dropped


def run(samples, settings_changes, end_cycle, reset_settings=Settings(), loaded=-1):
    """Launch timing and arithmetic together, as the capture unit and the bench see them."""
    launched, dropped = schedule(samples, settings_changes, end_cycle, reset_settings, loaded)
    correlator = Autocorrelator()
    results = []
    for cycle, stream, data, settings, count in launched:
        result = correlator.process(stream, data, settings, count)
        result["launch"] = cycle
        result["live_cycle"] = cycle + LIVE_DELAY
        result["flag_cycle"] = cycle + FLAG_DELAY
        results.append(result)
    return results, dropped


def with_enable(settings, stream_enable):
    return replace(settings, stream_enable=stream_enable)
