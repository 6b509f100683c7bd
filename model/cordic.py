"""Integer CORDIC shared by the tracker: vectoring, rotation and linear division."""

import math

from model.fixed import rs, to_signed

STAGES = 7
ITERATIONS = 2 * STAGES
XY_BITS = 20
ANGLE_BITS = 18
ANGLE_FRACTION = ANGLE_BITS - 16
ROTATION_FRACTION = 6
LINEAR_FRACTION = 3

VECTORING = 0
ROTATION = 1
LINEAR = 2


def _cordic_gain():
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


ARCTAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)) for i in range(ITERATIONS)]
LINEAR_STEP = [1 << (16 - i) for i in range(ITERATIONS)]
ROTATION_START = round((1 << (11 + ROTATION_FRACTION)) / _cordic_gain())


def iterate(mode, x, y, z):
    """Run the 14 iterations on the internal values; returns (x, y, z) wrapped to their widths."""
    step = LINEAR_STEP if mode == LINEAR else ARCTAN
    for i in range(ITERATIONS):
        if mode == ROTATION:
            positive = z >= 0
        else:
            positive = y < 0
        if positive:
            x_next = x if mode == LINEAR else x - (y >> i)
            y_next = y + (x >> i)
            z_next = z - step[i]
        else:
            x_next = x if mode == LINEAR else x + (y >> i)
            y_next = y - (x >> i)
            z_next = z + step[i]
        x = to_signed(x_next, XY_BITS)
        y = to_signed(y_next, XY_BITS)
        z = to_signed(z_next, ANGLE_BITS)
    return x, y, z


def vector(x, y):
    """16-bit binary angle of (x, y), full turn 2^16."""
    x = to_signed(x, 16) << ANGLE_FRACTION
    y = to_signed(y, 16) << ANGLE_FRACTION
    z = 0
    if x < 0:
        # bitwise inversion instead of negation keeps the pre-rotation free of an adder
        x = ~x
        y = ~y
        z = to_signed(1 << (ANGLE_BITS - 1), ANGLE_BITS)
    _, _, z = iterate(VECTORING, x, y, z)
    return to_signed(rs(z, ANGLE_FRACTION, 32), 16)


def rotate(angle):
    """(cos, sin) of a 16-bit binary angle in Q1.11, saturated so that angle 0 gives (2047, 0)."""
    angle = to_signed(angle, 16)
    x = ROTATION_START
    if (angle >> 14) & 1 != (angle >> 15) & 1:
        angle = to_signed(angle ^ 0x8000, 16)
        x = -ROTATION_START
    x, y, _ = iterate(ROTATION, x, 0, angle << ANGLE_FRACTION)
    return rs(x, ROTATION_FRACTION, 12), rs(y, ROTATION_FRACTION, 12)


def normalize(value):
    """Leading-one shift of a nonzero 16-bit value: (mantissa in [2^15, 2^16), exponent)."""
    exponent = value.bit_length() - 1
    return value << (15 - exponent), exponent


def linear(mantissa, exponent):
    """min(4095, about 2^16 / (mantissa * 2^(exponent - 15))) by linear-mode vectoring."""
    x = mantissa << LINEAR_FRACTION
    y = 1 << (15 + LINEAR_FRACTION)
    _, _, z = iterate(LINEAR, x, y, 0)
    return min(4095, rs(z, exponent, 32))


def inverse(noise, init_gain):
    """Gain from the filtered noise: init_gain for 0, else about 2^16 / noise, at most 4095."""
    if noise == 0:
        return init_gain
    mantissa, exponent = normalize(noise)
    return linear(mantissa, exponent)
