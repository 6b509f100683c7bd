"""Rounding and saturation used at every narrowing of the datapath."""


def shift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rs(value, shift, width):
    """Round half up by `shift` bits, then saturate to `width`-bit signed."""
    result = shift_round(value, shift)
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, result))


def ru(value, shift, width):
    """Round half up by `shift` bits, then saturate to `width`-bit unsigned."""
    result = shift_round(value, shift)
    return max(0, min((1 << width) - 1, result))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)
