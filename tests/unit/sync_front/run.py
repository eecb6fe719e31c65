#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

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


def assign(bus, signals):
    return {cycle: (stream, signals[stream].take()) for cycle, stream in sorted(bus.items())}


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
        delay = None if release_delay < 0 else release_delay
        self.offers, self.flag_dropped = capture.run(self.results, delay)

    def flags(self):
        return [result for result in self.results if result["flag"]]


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


def reset_section(rng, cut):
    streams = [5, 9, 13, 21, 25, 29]
    signals = {s: Stream(rng, 700) for s in streams}
    signals[9].packet(rng, 80)
    signals[25].packet(rng, 140)
    bus = {}
    # first sample in the first cycle after the port reset ends
    end = round_robin(bus, streams, -1, 6 * 520, 10, rng)
    if cut:
        return Section("reset cut", end * 3 // 4, assign(bus, signals), {}, reset_length=3, cut=True)
    return Section("after reset", end + 60, assign(bus, signals), {}, reset_length=6)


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
    return problems, timeouts


# VECTORS

def write_vectors(sections, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {name: open(folder / f"{name}.txt", "w")
             for name in ("stimulus", "live", "sums", "flag", "drop", "flag_drop", "offer")}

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
                              result["sample"], result["oldest"]])
            if result["launch"] + 10 < end:
                emit("sums", [index, result["launch"] + 10, result["stream"], result["p_i"],
                              result["p_q"], result["power"]])
            if result["flag"] and result["flag_cycle"] < end:
                stream, count, p_i, p_q = result["flag"]
                emit("flag", [index, result["flag_cycle"], stream, count, p_i, p_q])
        for cycle in section.dropped:
            if cycle < end:
                emit("drop", [index, cycle])
        for cycle in section.flag_dropped:
            if cycle < end:
                emit("flag_drop", [index, cycle])
        for cycle, slot, stream, count, p_i, p_q, samples in section.offers:
            if cycle < end:
                emit("offer", [index, cycle, slot, stream, count, p_i, p_q] + samples)
    for handle in files.values():
        handle.close()


def build(wrappers):
    sources = [str(ROOT / path) for path in RTL]
    if wrappers:
        sources += [str(ROOT / path) for path in WRAPPERS]
    else:
        sources += [str(BENCH / name) for name in STANDINS]
    sources.append(str(BENCH / "sync_front_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "--top-module",
               "sync_front_tb", "-Mdir", str(BUILD / "obj")] + sources
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "build.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--wrappers", action="store_true",
                        help="build with the project's SRAM and clock-gate wrappers and models")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    sections = [packets_section(rng), bursts_section(rng), slots_section(rng),
                reset_section(rng, cut=True), reset_section(rng, cut=False)]
    for section in sections:
        print(f"{section.name}: {len(section.results)} samples processed, "
              f"{len(section.dropped)} dropped, {len(section.flags())} flags, "
              f"{len(section.offers)} offers, {len(section.flag_dropped)} flags dropped")
    problems, timeouts = model_checks(sections)
    print(f"disarmed without a flag: {timeouts}")
    for problem in problems:
        print("MODEL CHECK FAILED:", problem)

    vectors = BUILD / "vectors"
    write_vectors(sections, vectors)
    if not args.no_build:
        build(args.wrappers)
    # the wrappers' models return X for undefined reads, which random start values expose
    result = subprocess.run([str(BUILD / "obj" / "Vsync_front_tb"), f"+vectors={vectors}",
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
