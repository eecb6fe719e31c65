"""Pipelined CORDIC of the refinement, bit-exact to rtl/cordic.sv."""

import math

from .fixed import round_shift, wrap

ITERATIONS = 16
WIDTH = 18                      # x and y inside the pipeline
GUARD = 4                       # fraction bits below a 12-bit input
ANGLE_WIDTH = 20                # z inside the pipeline, full circle = 2^20
ANGLE_GUARD = ANGLE_WIDTH - 16
HALF_CIRCLE = 1 << (ANGLE_WIDTH - 1)
QUARTER_CIRCLE = 1 << (ANGLE_WIDTH - 2)
SAMPLE_MAX = 2047               # outputs saturate symmetrically

ARCTANGENT = [round(math.atan(2.0 ** -i) * (1 << ANGLE_WIDTH) / (2 * math.pi)) for i in range(ITERATIONS)]


def saturate_symmetric(value):
    return max(-SAMPLE_MAX, min(SAMPLE_MAX, value))


def _iterate(x, y, z, vectoring):
    for i in range(ITERATIONS):
        if vectoring:
            counterclockwise = y < 0
        else:
            counterclockwise = z >= 0
        x_shifted = round_shift(x, i)
        y_shifted = round_shift(y, i)
        if counterclockwise:
            x, y, z = x - y_shifted, y + x_shifted, z - ARCTANGENT[i]
        else:
            x, y, z = x + y_shifted, y - x_shifted, z + ARCTANGENT[i]
        x = wrap(x, WIDTH)
        y = wrap(y, WIDTH)
        z = wrap(z, ANGLE_WIDTH)
    return x, y, z


def vectoring(x, y):
    """Angle of (x, y), 12-bit inputs, as a signed 16-bit angle (full circle 2^16)."""
    x <<= GUARD
    y <<= GUARD
    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_CIRCLE
    z = wrap(z, ANGLE_WIDTH)
    _, _, z = _iterate(x, y, z, True)
    return wrap(round_shift(z, ANGLE_GUARD), 16)


def rotate(x, y, angle):
    """Rotate (x, y), 12-bit inputs, by a 16-bit angle. The gain is 1.647 / 2."""
    x <<= GUARD
    y <<= GUARD
    z = wrap(angle, 16) << ANGLE_GUARD
    if z >= QUARTER_CIRCLE or z < -QUARTER_CIRCLE:
        x, y, z = -x, -y, wrap(z - HALF_CIRCLE, ANGLE_WIDTH)
    x, y, _ = _iterate(x, y, z, False)
    return (saturate_symmetric(round_shift(x, GUARD + 1)),
            saturate_symmetric(round_shift(y, GUARD + 1)))
