#!/usr/bin/env python3
import argparse
import itertools
import pathlib
import subprocess
import sys
from dataclasses import replace

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from tarland_model import autocorr, capture  # noqa: E402
from tarland_model.autocorr import Settings  # noqa: E402

BUILD = ROOT / "build" / "autocorr"
BENCH = pathlib.Path(__file__).resolve().parent
RTL = ["rtl/sample_intake.sv", "rtl/autocorr_product.sv", "rtl/autocorr_detector.sv",
       "rtl/autocorrelator.sv", "rtl/capture.sv"]
STANDINS = ["sram_256x128.sv", "sram_256x64.sv", "clock_gate.sv"]
WRAPPERS = ["rtl/sram_256x128.sv", "rtl/sram_256x64.sv", "rtl/clock_gate.sv",
            "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv",
            "tb/models/fakeram_256x64.sv"]

STF_REPEATS = 7
PERIOD = 32
COUNT_WRAP = 1 << 24
HISTORY = 64
CAPTURE_TIMEOUT = 2048
FILLERS = [8, 9, 10, 11, 12, 13, 14, 15, 24, 25, 26, 27]
MISSED_LIMIT = 15
ALL_STREAMS = 0xFFFFFFFF
BASE = Settings(stream_enable=0xFFFFFFFF, threshold_high=160, threshold_low=96,
                plateau_length=16, holdoff=300)


# SIGNALS

def quantize(values):
    i = np.clip(np.round(values.real), -2048, 2047).astype(int)
    q = np.clip(np.round(values.imag), -2048, 2047).astype(int)
    return [autocorr.pack(a, b) for a, b in zip(i, q)]


def stf(amplitude, offset):
    # a chirp of our own, repeated, with the last repetition negated
    k = np.arange(PERIOD)
    pattern = amplitude * np.exp(1j * np.pi * k * k / PERIOD)
    field = np.concatenate([pattern] * STF_REPEATS)
    field[-PERIOD:] *= -1
    n = np.arange(field.size)
    return field * np.exp(2j * np.pi * offset * n)


class Stream:
    """A stream's samples: noise with packets placed at given sample numbers."""

    def __init__(self, rng, length, noise=40.0):
        self.values = noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        self.next = 0
        self.samples = None

    def packet(self, rng, start, amplitude=700.0, offset=0.004):
        field = stf(amplitude, offset)
        self.values[start:start + field.size] += field
        # QPSK symbols after the STF stand in for the rest of the packet
        tail = self.values[start + field.size:start + field.size + 400]
        symbols = rng.choice([-1.0, 1.0], size=(2, tail.size))
        tail += amplitude * 0.5 * (symbols[0] + 1j * symbols[1])

    def flip(self, start, length, amplitude=600.0):
        # A tone of period 32 that is negated after length samples. One missing sample barely
        # moves a tone's metric, so the flag falls 10 samples after the flip with or without a gap.
        k = np.arange(length + 80)
        tone = amplitude * np.exp(2j * np.pi * k / PERIOD)
        tone[length:] *= -1
        self.values[start:start + tone.size] = tone

    def raw(self, start, values):
        self.values[start:start + len(values)] = values

    def take(self):
        if self.samples is None:
            self.samples = quantize(self.values)
        value = self.samples[self.next % len(self.samples)]
        self.next += 1
        return value


# BUS PATTERNS

def round_robin(bus, streams, first, count, spacing, rng, jitter=2):
    cycle = first
    for k in range(count):
        while cycle in bus:
            cycle += 1
        bus[cycle] = streams[k % len(streams)]
        cycle += spacing + int(rng.integers(-jitter, jitter + 1))
    return cycle


def burst(bus, streams, first):
    for k, stream in enumerate(streams):
        bus[first + k] = stream


def overload(bus, cycle, losses):
    # Fillers keep the FIFO full. A stream in losses sends in every cycle but the launch phase,
    # whose freed entry goes to a filler, so all its samples are dropped. Its next sample, sent
    # in a launch phase, is stored.
    fillers = itertools.cycle(FILLERS)
    for _ in range(len(FILLERS)):
        bus[cycle] = next(fillers)
        cycle += 1
    for stream, lost in losses:
        sent = 0
        while sent < lost:
            if cycle % 5 == 4:
                bus[cycle] = next(fillers)
            else:
                bus[cycle] = stream
                sent += 1
            cycle += 1
        cycle += (4 - cycle) % 5
        bus[cycle] = stream
        cycle += 1
    return cycle


def assign(bus, signals):
    return {cycle: (stream, signals[stream].take()) for cycle, stream in sorted(bus.items())}


# EVENTS

def serialize(aborts):
    # aborts that meet in one cycle leave as pulses in the cycles that follow
    pulses = []
    for abort in sorted(aborts, key=lambda abort: abort["cycle"]):
        pulses.append(max(abort["cycle"], pulses[-1] + 1) if pulses else abort["cycle"])
    return pulses


def mark_follows(results):
    last = {}
    for result in results:
        previous = last.get(result["stream"])
        result["follows"] = previous is not None and result["count"] == (previous + 1) % COUNT_WRAP
        last[result["stream"]] = result["count"]


# SECTIONS

class Section:
    def __init__(self, name, end_cycle, samples, settings_changes, reset_settings=BASE,
                 release_delay=1000, reset_length=4, cut=False):
        self.name = name
        self.end_cycle = end_cycle
        self.samples = samples
        self.settings_changes = settings_changes
        self.reset_settings = reset_settings
        self.release_delay = release_delay
        self.reset_length = reset_length
        self.cut = cut
        self.results, self.dropped = autocorr.run(samples, settings_changes, end_cycle, reset_settings)
        mark_follows(self.results)
        self.frames = launch_frames(samples, settings_changes, end_cycle, reset_settings, self.results)
        delay = None if release_delay < 0 else release_delay
        enables = capture.EnableTimeline(settings_changes, reset_settings.stream_enable)
        slots = capture.Capture(self.results, delay, enables, end_cycle)
        self.offers = slots.offers
        self.flag_dropped = slots.dropped
        self.aborts = slots.aborts
        self.aborted = serialize(slots.aborts)

    def flags(self):
        return [result for result in self.results if result["flag"]]

    def count_only(self):
        return [frame for frame in self.frames if not frame["processed"]]


def launch_frames(samples, settings_changes, end_cycle, reset_settings, results):
    """Every launch, count-only frames included, with the lag_ram1 sums word that it writes.

    Every sample takes a frame whatever its enable, so the schedule with all streams enabled
    gives every launch and its count. A count-only frame writes back the stream's state as it
    stands, with its own count and an unbroken run of 0.
    """
    enabled = {cycle: replace(settings, stream_enable=ALL_STREAMS)
               for cycle, settings in settings_changes.items()}
    every, _ = autocorr.schedule(samples, enabled, end_cycle, replace(reset_settings, stream_enable=ALL_STREAMS))
    launched, _ = autocorr.schedule(samples, settings_changes, end_cycle, reset_settings)
    settings = {cycle: launch_settings for cycle, _, _, launch_settings, _ in launched}
    processed = {result["launch"]: result for result in results}
    correlator = autocorr.Autocorrelator()
    frames = []
    for cycle, stream, data, _, count in every:
        state = correlator.streams[stream]
        frame = {"launch": cycle, "stream": stream, "count": count, "processed": cycle in processed,
                 "slot": state.processed % HISTORY, "sample": data}
        if frame["processed"]:
            result = processed[cycle]
            replayed = correlator.process(stream, data, settings[cycle], count)
            fields = ("stream", "count", "p_i", "p_q", "power", "armed", "flag")
            if any(result[field] != replayed[field] for field in fields):
                raise RuntimeError(f"replay differs from the model run at launch {cycle}")
        frame.update(saved_i=state.saved_i, saved_q=state.saved_q, run=state.run, armed=state.armed,
                     dip=state.dip, holdoff=state.holdoff,
                     unbroken=state.unbroken if frame["processed"] else 0)
        frames.append(frame)
    if len([frame for frame in frames if frame["processed"]]) != len(results):
        raise RuntimeError("processed launches missing from the schedule with every stream enabled")
    return frames


def packets_section(rng):
    streams = [0, 1, 2, 3, 4, 5, 6, 16, 17, 18]
    signals = {s: Stream(rng, 1200) for s in streams}
    # one packet on both antennas of carrier 2, others alone, some overlapping in time
    signals[2].packet(rng, 120)
    signals[18].packet(rng, 120, amplitude=500.0)
    signals[4].packet(rng, 160, offset=-0.01)
    signals[17].packet(rng, 250)
    signals[0].packet(rng, 420, offset=0.012)
    signals[3].packet(rng, 470)
    signals[5].packet(rng, 520)
    signals[6].packet(rng, 640, amplitude=300.0)
    bus = {}
    end = round_robin(bus, streams, 0, 10 * 1000, 10, rng)
    # The hold-off covers the packet, because the metric rises again where the packet ends.
    settings = Settings(stream_enable=BASE.stream_enable, threshold_high=BASE.threshold_high,
                        threshold_low=BASE.threshold_low, plateau_length=BASE.plateau_length,
                        holdoff=700)
    return Section("packets", end + 60, assign(bus, signals), {}, reset_settings=settings)


def bursts_section(rng):
    streams = list(range(12)) + [21, 22]
    signals = {s: Stream(rng, 1500) for s in streams}
    signals[5].packet(rng, 200)
    signals[7].packet(rng, 260, offset=-0.006)
    signals[9].packet(rng, 330)
    # full-scale input drives both sums into their clamps, then silence takes R to zero
    signals[11].raw(100, [-2048 - 2048j] * 90 + [0j] * 60 + [2047 - 2048j] * 40 + [-2048 + 2047j] * 40)
    # a steady periodic signal keeps a stream armed until the plateau bound disarms it
    k = np.arange(700)
    signals[10].raw(50, 600 * np.exp(2j * np.pi * k / PERIOD))
    bus = {}
    cycle = 0
    for group in range(60):
        cycle = round_robin(bus, streams, cycle, 14 * 10, 10, rng)
        if group % 3 == 0:
            # a burst longer than the FIFO absorbs
            burst(bus, [s for s in streams if s != 22] + [0, 1, 2, 3], cycle)
            cycle += 30
        elif group % 3 == 1:
            # the same stream back to back, and a run of one stream
            burst(bus, [3, 3, 4, 4, 4, 5, 6, 5], cycle)
            cycle += 20
    disabled = BASE.stream_enable & ~((1 << 22) | (1 << 6))
    changes = {
        -1: Settings(stream_enable=disabled, threshold_high=BASE.threshold_high,
                     threshold_low=BASE.threshold_low, plateau_length=BASE.plateau_length,
                     holdoff=BASE.holdoff),
        # mid-packet on stream 7: tighter thresholds and a longer plateau
        31000: Settings(stream_enable=disabled, threshold_high=190, threshold_low=80,
                        plateau_length=40, holdoff=100),
        # stream 6 comes back mid-run
        52000: Settings(stream_enable=BASE.stream_enable & ~(1 << 22), threshold_high=150,
                        threshold_low=100, plateau_length=8, holdoff=0),
    }
    return Section("bursts", cycle + 60, assign(bus, signals), changes)


def slots_section(rng):
    streams = [1, 2, 3, 4, 5, 6, 7, 8]
    signals = {s: Stream(rng, 800) for s in streams}
    for k, stream in enumerate([1, 2, 3, 4, 5, 6]):
        signals[stream].packet(rng, 100 + 6 * k)
    bus = {}
    end = round_robin(bus, streams, 0, 8 * 650, 10, rng)
    return Section("slots", end + 60, assign(bus, signals), {}, release_delay=-1)


def reset_section(rng, cut, before=None):
    streams = [5, 9, 13, 21, 25, 29]
    signals = {s: Stream(rng, 700) for s in streams}
    signals[9].packet(rng, 80)
    signals[25].packet(rng, 140)
    bus = {}
    # first sample in the first cycle after the port reset ends
    end = round_robin(bus, streams, -1, 6 * 520, 10, rng)
    if cut:
        return Section("reset cut", end * 3 // 4, assign(bus, signals), {}, reset_length=3, cut=True)
    # Stream 5 is held disabled until its count is one past the last count that the section
    # before wrote to its sums word. Its first launches are count-only frames, and its first
    # processed sample would pass for one that follows if the stale word were read as its own.
    stale = last_written(before, 5)
    cycles = [cycle for cycle, stream in sorted(bus.items()) if stream == 5]
    enable = (cycles[stale] + cycles[stale + 1]) // 2
    changes = {-1: replace(BASE, stream_enable=BASE.stream_enable & ~(1 << 5)), enable: BASE}
    return Section("after reset", end + 60, assign(bus, signals), changes, reset_length=6)


def last_written(section, stream):
    # count in the last sums word of the stream written before the section ended
    return [frame["count"] for frame in section.frames
            if frame["stream"] == stream and frame["launch"] + 10 < section.end_cycle][-1]


def first_flag(values, dropped, settings):
    # count of the first flag of a stream served alone, with the given sample indices dropped
    correlator = autocorr.Autocorrelator()
    for index, value in enumerate(values):
        if index not in dropped and correlator.process(0, value, settings, index)["flag"]:
            return index
    return None


def gap_drop(values, settings, contiguous):
    # the sample whose drop leaves exactly this many unbroken samples up to the flag
    plain = first_flag(values, set(), settings)
    for index in range(plain - contiguous - 8, plain - contiguous + 8):
        flag = first_flag(values, {index}, settings)
        if flag is not None and flag - index == contiguous:
            return index
    raise RuntimeError("no drop position gives the wanted history")


def scheduled_bus(streams, rounds, spacing, drops, stops, rng):
    # Round robin. A sample listed in drops is sent right after a back-to-back burst of 12
    # filler streams, and a stream in stops sends nothing after the given sample index. The
    # FIFO is full by then and frees an entry only at a launch, in a cycle of phase 4, so the
    # sample is placed in a cycle of phase 1 and is always dropped.
    bus = {}
    sent = {s: 0 for s in streams}
    cycle = 0
    for _ in range(rounds):
        for stream in streams:
            if stream in stops and sent[stream] > stops[stream]:
                continue
            if (stream, sent[stream]) in drops:
                cycle += (1 - len(FILLERS) - cycle) % 5
                for k, filler in enumerate(FILLERS):
                    bus[cycle + k] = filler
                bus[cycle + len(FILLERS)] = stream
                cycle += 60
            else:
                bus[cycle] = stream
                cycle += spacing + int(rng.integers(-2, 3))
            sent[stream] += 1
    return bus, cycle


def gaps_section(rng):
    streams = list(range(8))
    signals = {s: Stream(rng, 1600) for s in streams + FILLERS}
    settings = replace(BASE, holdoff=700)
    signals[1].flip(40, 140)
    signals[2].flip(50, 140)
    for stream, start in [(3, 60), (4, 80), (5, 600), (6, 610), (7, 620)]:
        signals[stream].packet(rng, start)
    values = {s: quantize(signals[s].values) for s in streams}
    # streams 1 and 2 lose one sample so that 63 and 64 unbroken samples end at the flag,
    # stream 3 loses one 40 samples into its capture, and stream 4 stops 2 samples after its flag
    drops = {(1, gap_drop(values[1], settings, HISTORY - 1)), (2, gap_drop(values[2], settings, HISTORY)),
             (3, first_flag(values[3], set(), settings) + 40)}
    stops = {4: first_flag(values[4], set(), settings) + 2}
    bus, end = scheduled_bus(streams, 1150, 10, drops, stops, rng)
    samples = assign(bus, signals)
    # streams 5 to 7 are disabled together while all three capture, and enabled again later
    first = Section("gaps", end + 60, samples, {}, reset_settings=settings)
    last_flag = max(result["flag_cycle"] for result in first.flags() if result["stream"] in (5, 6, 7))
    disabled = settings.stream_enable & ~0xE0
    changes = {last_flag + 500: replace(settings, stream_enable=disabled),
               last_flag + 4000: settings}
    return Section("gaps", end + 60, samples, changes, reset_settings=settings)


def counts_section(rng):
    # Stream 3 loses 5 samples and stream 4 loses 3 before their first stored samples after the
    # reset, and stream 4 is disabled until later. Stream 17 loses 16 samples in a row, one more
    # than the missed count holds, and stream 18 loses 15. Stream 22 is disabled during the
    # hold-off after its flag and stream 23 while it is armed, and both are enabled again.
    streams = [3, 4, 17, 18, 22, 23]
    signals = {s: Stream(rng, 1200) for s in streams + FILLERS}
    settings = replace(BASE, holdoff=700)
    signals[22].packet(rng, 60)
    signals[23].packet(rng, 300)
    bus = {}
    cycle = overload(bus, -1, [(3, 5), (4, 3)]) + 60
    cycle = round_robin(bus, streams, cycle, 6 * 150, 10, rng)
    cycle = overload(bus, cycle + 30, [(17, 16)]) + 60
    cycle = round_robin(bus, streams, cycle, 6 * 100, 10, rng)
    cycle = overload(bus, cycle + 30, [(18, 15)]) + 60
    end = round_robin(bus, streams, cycle, 6 * 450, 10, rng)
    samples = assign(bus, signals)

    without_4 = settings.stream_enable & ~(1 << 4)
    first = Section("counts", end + 60, samples, {}, reset_settings=replace(settings, stream_enable=without_4))
    flag_22 = [result["flag_cycle"] for result in first.flags() if result["stream"] == 22][0]
    armed_23 = [result["launch"] for result in first.results if result["stream"] == 23 and result["armed"]]
    off_22 = flag_22 + 300
    off_23 = armed_23[4] + 20
    if off_23 < off_22 + 1200:
        raise RuntimeError("stream 23 is armed before stream 22 is enabled again")
    changes = {
        off_22 - 1000: settings,
        off_22: replace(settings, stream_enable=settings.stream_enable & ~(1 << 22)),
        off_22 + 1200: settings,
        off_23: replace(settings, stream_enable=settings.stream_enable & ~(1 << 23)),
        off_23 + 600: settings,
    }
    return Section("counts", end + 60, samples, changes, reset_settings=replace(settings, stream_enable=without_4))


TURN_BASE = (256, 0)
TURN_LENGTH = 760
# samples of the doubled constant on stream 7 that put its turn in the sample with run 255
RUN_STEP = 187


def constant(value, length):
    return [complex(*value)] * length


def turn_steps(first, second):
    # Arms on a constant, dips when the gain doubles, then turns at full height. The sign
    # pair of the saved P is (+, +), so the turn comes when P_I + P_Q goes below zero.
    head = constant(TURN_BASE, 120) + constant((512, 0), first)
    return head + second


def tone(amplitude, frequency, length):
    n = np.arange(length)
    return list(amplitude * np.exp(2j * np.pi * frequency * n))


def chirp(amplitude, rate, length):
    # frequency rising by rate cycles per sample in every sample
    n = np.arange(length)
    return list(amplitude * np.exp(1j * np.pi * rate * n * n))


def turns_section(rng):
    streams = [25, 9, 1, 2, 3, 4, 5, 6, 7, 11, 12]
    signals = {s: Stream(rng, TURN_LENGTH, noise=0.0) for s in streams}
    quarter = (0, -512)

    # a turn by itself, with the metric at or above L
    signals[1].raw(0, turn_steps(80, constant(quarter, 200)))
    # one sign of P differs from the saved P for 32 samples, and its magnitude ties at the last
    signals[2].raw(0, turn_steps(80, constant((362, -362), 200)))
    # a saved P at 225 degrees, then silence, which gives P = 0 with R = 0
    signals[3].raw(0, tone(500, 0.625 / PERIOD, 200) + constant((0, 0), 300))
    # a phase step of 70 degrees and a tone drifting by 0.5 kHz/us, at full height
    signals[4].raw(0, constant(TURN_BASE, 120) + constant((88, -241), 300))
    signals[5].raw(0, chirp(300, 0.5e9 / 3.456e6 ** 2, TURN_LENGTH))
    # one large sample turns P and takes the metric below L together
    signals[6].raw(0, constant((64, 0), 120) + [-2048] + constant((64, 0), 200))
    # the run reaches 255 in the sample that turns
    signals[7].raw(0, turn_steps(RUN_STEP, constant(quarter, 200)))
    # both antennas turn in one sample, so one finds its pending bit set
    signals[9].raw(0, turn_steps(80, constant(quarter, 200)))
    signals[25].raw(0, turn_steps(80, constant(quarter, 200)))
    # a full-scale window, then silence, which leaves P = (-1, 0) with R = 0
    signals[11].raw(0, constant((-2048, -2048), 100) + constant((0, 0), 400))
    # disabled while armed after the dip, and enabled again after P has turned
    signals[12].raw(0, turn_steps(40, constant(quarter, 400)))

    bus = {}
    end = round_robin(bus, streams, 0, len(streams) * 560, 10, rng)
    samples = assign(bus, signals)
    first = Section("turns", end + 60, samples, {})
    dipped = [result["launch"] for result in first.results if result["stream"] == 12 and result["dip"]]
    changes = {dipped[2]: replace(BASE, stream_enable=BASE.stream_enable & ~(1 << 12)),
               dipped[2] + 120 * len(streams) * 10: BASE}
    return Section("turns", end + 60, samples, changes)


def detector_trace(section):
    """Each processed sample with the detector state before it and the comparisons of its own."""
    launched, _ = autocorr.schedule(section.samples, section.settings_changes, section.end_cycle,
                                    section.reset_settings)
    correlator = autocorr.Autocorrelator()
    steps = []
    for cycle, stream, data, settings, count in launched:
        state = correlator.streams[stream]
        before = dict(armed=state.armed, dip=state.dip, run=state.run, pending=state.pending,
                      holdoff=state.holdoff, saved=(state.saved_i, state.saved_q))
        result = correlator.process(stream, data, settings, count)
        metric = abs(result["p_i"]) + abs(result["p_q"])
        high = autocorr.threshold(settings.threshold_high, result["power"])
        low = autocorr.threshold(settings.threshold_low, result["power"])
        step = dict(before, stream=stream, count=count, p=(result["p_i"], result["p_q"]),
                    power=result["power"], above=metric > high and result["power"] > 0,
                    below=metric < low, metric=metric, high=high,
                    turned=autocorr.has_turned(result["p_i"], result["p_q"], *before["saved"]),
                    flag=bool(result["flag"]))
        step["armed_turn"] = (step["armed"] and not step["holdoff"] and not step["pending"]
                              and step["turned"])
        steps.append(step)
    return steps


def runs_of_loss(section, stream):
    # lengths of the runs of samples of a stream lost in a row, in port order
    runs = []
    lost = set(cycle - 2 for cycle in section.dropped)
    run = 0
    for cycle, (tag, _) in sorted(section.samples.items()):
        if tag != stream or cycle >= section.end_cycle - 2:
            continue
        if cycle in lost:
            run += 1
        elif run:
            runs.append(run)
            run = 0
    return runs


def count_steps(section, stream):
    # steps between the counts of a stream's consecutive launches
    counts = [frame["count"] for frame in section.frames if frame["stream"] == stream]
    return [(later - earlier) % COUNT_WRAP for earlier, later in zip(counts, counts[1:])]


# CHECKS ON THE MODEL ITSELF

def model_checks(sections):
    problems = []
    packets = sections[0]
    flagged = [result["stream"] for result in packets.flags()]
    if sorted(flagged) != sorted([0, 3, 4, 5, 6, 17] + [2 if 2 in flagged else 18]):
        problems.append(f"packets: flags on {flagged}")
    bursts = sections[1]
    if not bursts.dropped:
        problems.append("bursts: no sample dropped")
    clamped = False
    timeouts = 0
    armed = {}
    for result in bursts.results:
        stream = result["stream"]
        if result["power"] == 8388607 and result["p_i"] == 8388607:
            clamped = True
        if armed.get(stream) and not result["armed"] and not result["flag"]:
            timeouts += 1
        armed[stream] = result["armed"]
    if not clamped:
        problems.append("bursts: sums never clamped")
    if not timeouts:
        problems.append("bursts: no stream left armed past the plateau bound")
    slots = sections[2]
    if len(slots.offers) != 4 or len(slots.flag_dropped) != 2:
        problems.append(f"slots: {len(slots.offers)} offers, {len(slots.flag_dropped)} dropped flags")
    after = [result for result in sections[4].results if result["stream"] == 5]
    if not after or after[0]["count"] != last_written(sections[3], 5) + 1:
        problems.append("after reset: stream 5 does not resume one past its stale count")
    gaps = sections[5]
    causes = sorted((abort["stream"], abort["cause"]) for abort in gaps.aborts)
    wanted = [(1, capture.REFUSED), (3, capture.GAP), (4, capture.SILENT),
              (5, capture.DISABLED), (6, capture.DISABLED), (7, capture.DISABLED)]
    if causes != wanted:
        problems.append(f"gaps: aborts {causes}")
    if sorted(offer[2] for offer in gaps.offers) != [2]:
        problems.append(f"gaps: offers on {[offer[2] for offer in gaps.offers]}")
    disabled_cycles = {abort["cycle"] for abort in gaps.aborts if abort["cause"] == capture.DISABLED}
    if len(disabled_cycles) != 1:
        problems.append("gaps: the three disabled captures do not abort in one cycle")
    silent = [abort["cycle"] for abort in gaps.aborts if abort["cause"] == capture.SILENT]
    last_live = max(result["live_cycle"] for result in gaps.results if result["stream"] == 4)
    if silent != [last_live + CAPTURE_TIMEOUT + 1]:
        problems.append(f"gaps: silence abort event in {silent}, last live sample in {last_live}")
    counts = sections[6]
    frames = {s: [frame for frame in counts.frames if frame["stream"] == s] for s in range(32)}
    if runs_of_loss(counts, 3)[:1] != [5] or frames[3][0]["count"] != 5 or not frames[3][0]["processed"]:
        problems.append("counts: stream 3 does not start processed at count 5 after 5 lost samples")
    if runs_of_loss(counts, 4)[:1] != [3] or frames[4][0]["count"] != 3 or frames[4][0]["processed"]:
        problems.append("counts: stream 4 does not start with a count-only frame at count 3")
    resumed = [later for earlier, later in zip(frames[4], frames[4][1:])
               if later["processed"] and not earlier["processed"]]
    if len(resumed) != 1 or resumed[0]["unbroken"] != 1:
        problems.append("counts: stream 4 does not resume once with an unbroken run of 1")
    held = MISSED_LIMIT + 1
    if runs_of_loss(counts, 17) != [held] or sorted(set(count_steps(counts, 17))) != [1, held]:
        problems.append(f"counts: stream 17 does not lose {held} samples with a count step of {held}")
    if runs_of_loss(counts, 18) != [MISSED_LIMIT] or sorted(set(count_steps(counts, 18))) != [1, held]:
        problems.append(f"counts: stream 18 does not lose {MISSED_LIMIT} samples with a count step of {held}")
    sent_17 = len([cycle for cycle, (tag, _) in counts.samples.items() if tag == 17])
    if frames[17][-1]["count"] != sent_17 - 2:
        problems.append("counts: the count of stream 17 is not one behind its samples")
    for stream, field in [(22, "holdoff"), (23, "armed")]:
        idle = [frame for frame in frames[stream] if not frame["processed"]]
        if len(idle) < 5 or not all(frame[field] for frame in idle) or not all(frame["saved_i"] for frame in idle):
            problems.append(f"counts: stream {stream} has no count-only frames with {field} and saved P set")
        resumed = [later for earlier, later in zip(frames[stream], frames[stream][1:])
                   if later["processed"] and not earlier["processed"]]
        if len(resumed) != 1 or resumed[0]["unbroken"] != 1:
            problems.append(f"counts: stream {stream} does not resume once with an unbroken run of 1")
    if [frame["run"] for frame in frames[23] if not frame["processed"]][:1] == [0]:
        problems.append("counts: stream 23 is disabled with a run of 0")
    problems += turn_checks(sections[7])
    return problems, timeouts


def turn_checks(section):
    steps = detector_trace(section)
    by_stream = {s: [step for step in steps if step["stream"] == s] for s in range(32)}

    def opposite(value, saved):
        return (value < 0) != (saved < 0)

    wanted = {
        1: [s for s in by_stream[1] if s["flag"] and s["armed_turn"] and s["dip"] and not s["below"]],
        2: [s for s in by_stream[2] if s["armed"] and s["dip"] and not s["flag"] and s["p"][0] != 0
            and abs(s["p"][0]) == abs(s["p"][1]) and opposite(s["p"][1], s["saved"][1])],
        3: [s for s in by_stream[3] if s["armed"] and s["p"] == (0, 0) and min(s["saved"]) < 0
            and max(s["saved"]) < 0 and not s["flag"]],
        6: [s for s in by_stream[6] if s["flag"] and s["armed_turn"] and s["below"] and not s["dip"]],
        7: [s for s in by_stream[7] if s["flag"] and s["armed_turn"] and s["run"] == autocorr.RUN_LIMIT],
        9: [s for s in by_stream[9] if s["armed"] and s["pending"] and s["turned"] and s["dip"]
            and not s["flag"]],
        11: [s for s in by_stream[11] if s["p"] == (-1, 0) and s["power"] == 0 and not s["armed"]],
    }
    problems = [f"turns: stream {stream} lacks its case" for stream, found in wanted.items() if not found]
    sides = [s for s in by_stream[2] if s["armed"] and s["dip"] and not s["flag"]
             and opposite(s["p"][1], s["saved"][1]) and abs(s["p"][1]) < abs(s["p"][0])]
    if not sides:
        problems.append("turns: stream 2 has no P with one sign differing at the smaller part")
    for stream in (4, 5):
        if not [s for s in by_stream[stream] if s["armed_turn"] and not s["dip"] and s["above"]]:
            problems.append(f"turns: P of stream {stream} never turns at full height")
        if [s for s in by_stream[stream] if s["flag"]]:
            problems.append(f"turns: stream {stream} flags")
    flagged = [index for index, s in enumerate(by_stream[11]) if s["flag"]]
    if flagged[:1] != [flagged[-1]] or any(s["armed"] for s in by_stream[11][flagged[0] + 1:]):
        problems.append("turns: stream 11 arms again with R = 0")
    idle = [frame for frame in section.frames if frame["stream"] == 12 and not frame["processed"]]
    resumed = [s for s in by_stream[12] if s["flag"] and s["armed_turn"]]
    if len(idle) < 5 or not all(frame["dip"] and frame["armed"] for frame in idle) or not resumed:
        problems.append("turns: stream 12 is not disabled armed after its dip, or does not turn after it")
    return problems


# VECTORS

def write_vectors(sections, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {name: open(folder / f"{name}.txt", "w")
             for name in ("stimulus", "live", "sums", "state", "history", "flag", "drop", "flag_drop",
                          "abort", "offer")}

    def emit(name, values):
        files[name].write(" ".join(str(int(v)) for v in values) + "\n")

    def signed32(value):
        return value - (1 << 32) if value >> 31 else value

    for index, section in enumerate(sections):
        emit("stimulus", [index, -3, 2, section.end_cycle, section.reset_length, section.release_delay, 0, 0])
        s = section.reset_settings
        emit("stimulus", [index, -2, 1, signed32(s.stream_enable), s.threshold_high, s.threshold_low,
                          s.plateau_length, s.holdoff])
        events = [(cycle, 0, [tag, data, 0, 0, 0]) for cycle, (tag, data) in section.samples.items()]
        events += [(cycle, 1, [signed32(s.stream_enable), s.threshold_high, s.threshold_low,
                               s.plateau_length, s.holdoff])
                   for cycle, s in section.settings_changes.items()]
        for cycle, kind, fields in sorted(events):
            if cycle < section.end_cycle:
                emit("stimulus", [index, cycle, kind] + fields)
        end = section.end_cycle
        for result in section.results:
            if result["live_cycle"] < end:
                emit("live", [index, result["live_cycle"], result["stream"], result["count"],
                              result["sample"], result["oldest"], result["follows"]])
            if result["launch"] + 10 < end:
                emit("sums", [index, result["launch"] + 10, result["stream"], result["p_i"],
                              result["p_q"], result["power"]])
            if result["flag"] and result["flag_cycle"] < end:
                stream, count, p_i, p_q = result["flag"]
                emit("flag", [index, result["flag_cycle"], stream, count, p_i, p_q, not result["refused"]])
        for frame in section.frames:
            launch = frame["launch"]
            if frame["processed"] and launch + 3 < end:
                slot = frame["slot"]
                emit("history", [index, launch + 3, slot // 32, 7 * frame["stream"] + slot % 32 // 5,
                                 slot % 32 % 5, frame["sample"]])
            if launch + 10 < end:
                emit("state", [index, launch + 10, frame["stream"], frame["saved_i"], frame["saved_q"],
                               frame["count"], frame["unbroken"], frame["run"], frame["armed"],
                               frame["holdoff"], frame["dip"]])
        for cycle in section.dropped:
            if cycle < end:
                emit("drop", [index, cycle])
        for cycle in section.flag_dropped:
            if cycle < end:
                emit("flag_drop", [index, cycle])
        for cycle in section.aborted:
            if cycle < end:
                emit("abort", [index, cycle])
        for cycle, slot, stream, count, p_i, p_q, samples in section.offers:
            if cycle < end:
                emit("offer", [index, cycle, slot, stream, count, p_i, p_q] + samples)
    for handle in files.values():
        handle.close()


def build(wrappers, folder, rtl):
    sources = [str(rtl / pathlib.Path(path).name) for path in RTL]
    if wrappers:
        sources += [str(ROOT / path) for path in WRAPPERS]
    else:
        sources += [str(BENCH / name) for name in STANDINS]
    sources.append(str(BENCH / "sync_front_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "--top-module",
               "sync_front_tb", "-Mdir", str(folder / "obj")] + sources
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "build.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--build", type=pathlib.Path, default=BUILD, help="folder for vectors and the simulator build")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder that holds the units' sources")
    parser.add_argument("--wrappers", action="store_true",
                        help="build with the project's SRAM and clock-gate wrappers and models")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    sections = [packets_section(rng), bursts_section(rng), slots_section(rng), reset_section(rng, cut=True)]
    sections += [reset_section(rng, cut=False, before=sections[3]), gaps_section(rng), counts_section(rng)]
    sections.append(turns_section(rng))
    for section in sections:
        print(f"{section.name}: {len(section.results)} samples processed, {len(section.count_only())} count-only, "
              f"{len(section.dropped)} dropped, {len(section.flags())} flags, "
              f"{len(section.offers)} offers, {len(section.flag_dropped)} flags dropped, "
              f"{len(section.aborted)} aborts")
    problems, timeouts = model_checks(sections)
    print(f"disarmed without a flag: {timeouts}")
    for problem in problems:
        print("MODEL CHECK FAILED:", problem)

    vectors = args.build / "vectors"
    write_vectors(sections, vectors)
    if not args.no_build:
        build(args.wrappers, args.build, args.rtl)
    # the wrappers' models return X for undefined reads, which random start values expose
    result = subprocess.run([str(args.build / "obj" / "Vsync_front_tb"), f"+vectors={vectors}",
                             "+verilator+rand+reset+2"],
                            capture_output=True, text=True)
    # the simulator adds its own report lines, which start with a dash, after $finish
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(lines))
    passed = lines[-1:] == ["BENCH PASS"] and not problems
    print("UNIT PASS" if passed else "UNIT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
