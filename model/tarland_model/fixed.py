"""Fixed-point helpers shared by every unit of the reference model."""


def round_shift(value, shift):
    # round half up, then arithmetic shift right
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)
