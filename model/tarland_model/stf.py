"""Short training field of Tarland-SYNC and the packets that test its search."""

import math

import numpy as np

from .fixed import round_shift, saturate

# PATTERN DEFINITION

PERIOD = 32
REPETITIONS = 7
LENGTH = PERIOD * REPETITIONS
PEAK = 1024                     # largest I or Q value of the quantized pattern

# Occupied bins of the 32-point DFT and the QPSK point on each, as k in
# exp(j*(pi/4 + k*pi/2)). A shift of 1 to 4 bins leaves at most 3 of the
# 10 bins overlapping, and the set was picked for the widest margin of the
# integer search through the sign-quantized DFT, whose leakage an exact DFT
# does not show.
OCCUPIED_BINS = (-13, -12, -9, -7, -5, -1, 2, 7, 12, 13)
QPSK_POINTS = (3, 1, 3, 2, 3, 2, 1, 0, 1, 3)


def round_half_up(value):
    return int(math.floor(value + 0.5))


def _float_pattern():
    spectrum = np.zeros(PERIOD, dtype=complex)
    for bin_index, point in zip(OCCUPIED_BINS, QPSK_POINTS):
        spectrum[bin_index % PERIOD] = np.exp(1j * (np.pi / 4 + point * np.pi / 2))
    return np.fft.ifft(spectrum) * PERIOD


def pattern():
    """The 32 samples of one repetition as (I, Q) integer pairs."""
    values = _float_pattern()
    scale = PEAK / max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)))
    return [(round_half_up(v.real * scale), round_half_up(v.imag * scale)) for v in values]


def field():
    """All 224 samples: six repetitions, then the negated seventh."""
    one = pattern()
    samples = one * (REPETITIONS - 1)
    samples += [(-i, -q) for i, q in one]
    return samples


# REGISTER RESET VALUES

def signs_word(samples=None):
    """stf_signs: bit 2n is the sign of I of sample n, bit 2n+1 that of Q (1 = negative)."""
    samples = pattern() if samples is None else samples
    word = 0
    for n, (i, q) in enumerate(samples):
        word |= (1 if i < 0 else 0) << (2 * n)
        word |= (1 if q < 0 else 0) << (2 * n + 1)
    return word


def mask_word():
    """occupied_mask: bit b is set when DFT bin b (mod 32) is occupied."""
    word = 0
    for bin_index in OCCUPIED_BINS:
        word |= 1 << (bin_index % PERIOD)
    return word


# TEST PACKETS

def make_stream(length, stf_start, amplitude, frequency, snr_db, seed):
    """A stream of 12-bit samples holding one packet.

    frequency is the carrier offset in cycles per sample (fs = 1), so that
    fs/32 is 1/32. The packet is the STF at stf_start, then random QPSK
    data at the same power. amplitude scales the pattern's PEAK.
    """
    rng = np.random.default_rng(seed)
    stf = np.array([complex(i, q) for i, q in field()]) * (amplitude / PEAK)
    power = np.mean(np.abs(stf) ** 2)
    data_length = max(0, length - stf_start - LENGTH)
    data = (rng.choice([-1.0, 1.0], data_length) + 1j * rng.choice([-1.0, 1.0], data_length))
    data *= math.sqrt(power / 2)
    signal = np.zeros(length, dtype=complex)
    end = min(length, stf_start + LENGTH)
    signal[stf_start:end] = stf[:end - stf_start]
    signal[end:] = data[:length - end]

    n = np.arange(length)
    signal *= np.exp(2j * np.pi * frequency * n + 1j * rng.uniform(0, 2 * np.pi))
    noise_power = power / (10 ** (snr_db / 10))
    noise = rng.normal(size=length) + 1j * rng.normal(size=length)
    signal += noise * math.sqrt(noise_power / 2)

    return [(saturate(round_half_up(v.real), 12), saturate(round_half_up(v.imag), 12)) for v in signal]


def plateau_p(samples, index):
    """P over the 32 samples ending at index, as the autocorrelator forms it."""
    total_i = 0
    total_q = 0
    for m in range(index - PERIOD + 1, index + 1):
        ai, aq = samples[m]
        bi, bq = samples[m - PERIOD]
        total_i = saturate(total_i + round_shift(ai * bi + aq * bq, 5), 24)
        total_q = saturate(total_q + round_shift(aq * bi - ai * bq, 5), 24)
    return total_i, total_q


def capture_slot(samples, flag_index):
    """The 192 samples that the capture keeps for a flag at flag_index."""
    return samples[flag_index - 63:flag_index + 129]


def to_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def from_word(word):
    i = (word >> 12) & 0xFFF
    q = word & 0xFFF
    return (i - 4096 if i & 0x800 else i), (q - 4096 if q & 0x800 else q)
