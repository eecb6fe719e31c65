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
FRAME = 5
LAUNCH_PHASE = 4

# cycles from the launch of a sample to its outputs
LIVE_DELAY = 6
FLAG_DELAY = 10

R_MAX = (1 << (SUM_BITS - 1)) - 1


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


# DETECTION


class StreamState:
    def __init__(self):
        self.history = [0] * HISTORY
        self.count = 0
        self.p_i = 0
        self.p_q = 0
        self.power = 0
        self.saved_i = 0
        self.saved_q = 0
        self.run = 0
        self.armed = False
        self.holdoff = 0
        self.pending = False


class Autocorrelator:
    def __init__(self):
        self.streams = [StreamState() for _ in range(STREAMS)]

    def process(self, stream, sample, settings):
        state = self.streams[stream]
        slot = state.count % HISTORY
        recent = state.history[(slot + LAG) % HISTORY]
        oldest = state.history[slot]
        count = state.count

        new_i, new_q = conj_product(sample, recent)
        old_i, old_q = conj_product(recent, oldest)
        state.p_i = saturate(state.p_i + new_i - old_i, SUM_BITS)
        state.p_q = saturate(state.p_q + new_q - old_q, SUM_BITS)
        state.power = max(0, min(R_MAX, state.power + energy(sample) - energy(recent)))

        state.history[slot] = sample
        state.count = (count + 1) % (1 << COUNT_BITS)

        metric = abs(state.p_i) + abs(state.p_q)
        above = metric > threshold(settings.threshold_high, state.power)
        below = metric < threshold(settings.threshold_low, state.power)

        flag = None
        holdoff = state.holdoff
        if state.pending:
            state.pending = False
            holdoff = settings.holdoff
        if holdoff:
            state.holdoff = holdoff - 1
            state.armed = False
            state.run = 0
        elif state.armed:
            if below:
                flag = (stream, count, state.saved_i, state.saved_q)
                state.armed = False
                state.run = 0
                state.holdoff = settings.holdoff
                self.streams[partner(stream)].pending = True
            elif state.run == RUN_LIMIT:
                state.armed = False
                state.run = 0
            else:
                state.run += 1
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
            "flag": flag,
        }


# INTAKE AND SERVICE TIMING


def schedule(samples, settings_changes, end_cycle, reset_settings=Settings()):
    """Cycle model of the input flop, the FIFO and the launch rule.

    samples maps a cycle to (tag, data) driven in that cycle, from cycle -1 on.
    settings_changes maps a cycle to the Settings on the ports from that cycle on.
    Cycle 0 is the first cycle out of reset, and the frame phase is the cycle modulo 5.
    A launched sample takes the settings that stand in its launch cycle. Returns the
    launched samples as (cycle, stream, data, settings) and the cycles in which
    event_sample_dropped is high.
    """
    shadow = reset_settings
    input_valid = False
    input_entry = None
    fifo = []
    last_launch = False
    last_stream = 0
    launched = []
    dropped = []
    for cycle in range(-1, end_cycle):
        shadow = settings_changes.get(cycle, shadow)
        if cycle < 0:
            # logic behind the input flop is still in reset
            input_valid = cycle in samples
            input_entry = samples.get(cycle)
            continue

        phase = cycle % FRAME
        take = False
        launch = False
        if fifo:
            stream, data = fifo[0]
            if not (shadow.stream_enable >> stream) & 1:
                take = True
            elif phase == LAUNCH_PHASE and not (last_launch and stream == last_stream):
                take = True
                launch = True
                launched.append((cycle, stream, data, shadow))

        full = len(fifo) == FIFO_DEPTH
        if take:
            fifo.pop(0)
        if input_valid:
            if full:
                dropped.append(cycle + 1)
            else:
                fifo.append(input_entry)

        if phase == LAUNCH_PHASE:
            last_launch = launch
            if launch:
                last_stream = launched[-1][1]

        input_valid = cycle in samples
        input_entry = samples.get(cycle)
    return launched, dropped


def run(samples, settings_changes, end_cycle, reset_settings=Settings()):
    """Launch timing and arithmetic together, as the capture unit and the bench see them."""
    launched, dropped = schedule(samples, settings_changes, end_cycle, reset_settings)
    correlator = Autocorrelator()
    results = []
    for cycle, stream, data, settings in launched:
        result = correlator.process(stream, data, settings)
        result["launch"] = cycle
        result["live_cycle"] = cycle + LIVE_DELAY
        result["flag_cycle"] = cycle + FLAG_DELAY
        results.append(result)
    return results, dropped


def with_enable(settings, stream_enable):
    return replace(settings, stream_enable=stream_enable)
