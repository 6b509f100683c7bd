"""Channel estimate of one slot from its DMRS symbol."""

from model.fixed import rs, ru
from model.gold import dmrs_signs

PAIRS = 96


def subband_of(pair, sbg):
    return pair * sbg // PAIRS


def least_squares(y_i, y_q, s_i, s_q):
    p_i = y_i * s_i + y_q * s_q
    p_q = y_q * s_i - y_i * s_q
    return rs(181 * p_i, 8, 12), rs(181 * p_q, 8, 12)


def smooth(values):
    padded = [values[0]] + list(values) + [values[-1]]
    return [rs(padded[m] + 2 * padded[m + 1] + padded[m + 2], 2, 12) for m in range(PAIRS)]


def weight(h0i, h0q, h1i, h1q):
    return ru(h0i * h0i + h0q * h0q + h1i * h1i + h1q * h1q, 8, 16)


def pack_word(h0i, h0q, h1i, h1q, wt):
    word = 0
    for position, value in enumerate((h0i, h0q, h1i, h1q)):
        word |= (value & 0xFFF) << (12 * position)
    return word | ((wt & 0xFFFF) << 48)


def estimate_slot(c_init, k0, dmrs_res, sbg=16):
    """dmrs_res: 96 tuples (y0i, y0q, y1i, y1q) of lane 0 in the DMRS symbol.

    Returns (lane0, lane1, subbands): lane words (h0i, h0q, h1i, h1q, wt) for
    addresses 0..95 and per subband (sum0_i, sum0_q, sum1_i, sum1_q, noise).
    """
    signs = dmrs_signs(c_init, k0)

    # LEAST SQUARES, components ordered 0I, 0Q, 1I, 1Q
    ls = [[], [], [], []]
    for (y0i, y0q, y1i, y1q), (s_i, s_q) in zip(dmrs_res, signs):
        for antenna, (y_i, y_q) in enumerate(((y0i, y0q), (y1i, y1q))):
            l_i, l_q = least_squares(y_i, y_q, s_i, s_q)
            ls[2 * antenna].append(l_i)
            ls[2 * antenna + 1].append(l_q)

    # SMOOTHING AND INTERPOLATION
    sm = [smooth(component) for component in ls]
    odd = [[rs(c[m] + c[m + 1], 1, 12) for m in range(PAIRS - 1)] + [c[PAIRS - 1]] for c in sm]

    lane0 = []
    lane1 = []
    for m in range(PAIRS):
        even_h = tuple(c[m] for c in sm)
        odd_h = tuple(c[m] for c in odd)
        lane0.append(even_h + (weight(*even_h),))
        lane1.append(odd_h + (weight(*odd_h),))

    # SUBBAND STATISTICS
    subbands = []
    for b in range(sbg):
        members = [m for m in range(PAIRS) if subband_of(m, sbg) == b]
        sums = tuple(sum(c[m] for m in members) for c in sm)
        residual = sum((ls[k][m] - sm[k][m]) ** 2 for k in range(4) for m in members)
        subbands.append(sums + (ru(residual, 6, 16),))
    return lane0, lane1, subbands
