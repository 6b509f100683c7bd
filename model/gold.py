"""Pseudo-random sequence of TS 38.211, 5.2.1, positioned for the DMRS of an allocation."""

SEQUENCE_OFFSET = 1600
JUMP_BLOCK = 32
MASK31 = (1 << 31) - 1


def x1_feedback(window):
    return (window ^ (window >> 3)) & 1


def x2_feedback(window):
    return (window ^ (window >> 1) ^ (window >> 2) ^ (window >> 3)) & 1


def step(window, feedback, count):
    """Advance a 31-bit window (bit i = x(n + i)) by count positions."""
    for _ in range(count):
        window = (window >> 1) | (feedback(window) << 30)
    return window


def jump_length(k0):
    return SEQUENCE_OFFSET + 12 * k0


def jump_schedule(k0):
    """Steps per cycle of the hardware jump: blocks of 32, then pairs."""
    remaining = jump_length(k0)
    schedule = []
    while remaining > 0:
        size = JUMP_BLOCK if remaining >= JUMP_BLOCK else 2
        schedule.append(size)
        remaining -= size
    return schedule


def jump(c_init, k0):
    """x1 and x2 windows at position 1600 + 12 k0, reached as the hardware does."""
    x1 = 1
    x2 = c_init & MASK31
    for size in jump_schedule(k0):
        x1 = step(x1, x1_feedback, size)
        x2 = step(x2, x2_feedback, size)
    return x1, x2


def dmrs_signs(c_init, k0):
    """(s_i, s_q) of the 96 DMRS RE of the allocation, each +1 or -1."""
    x1, x2 = jump(c_init, k0)
    signs = []
    for _ in range(96):
        c_even = (x1 ^ x2) & 1
        c_odd = ((x1 ^ x2) >> 1) & 1
        signs.append((1 - 2 * c_even, 1 - 2 * c_odd))
        x1 = step(x1, x1_feedback, 2)
        x2 = step(x2, x2_feedback, 2)
    return signs


def reference_sequence(c_init, length):
    """c(0) .. c(length - 1), one bit at a time, straight from the recurrences."""
    total = SEQUENCE_OFFSET + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + SEQUENCE_OFFSET] + x2[n + SEQUENCE_OFFSET]) % 2 for n in range(length)]
