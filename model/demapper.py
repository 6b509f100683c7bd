from model.fixed import rs, ru

LEVELS = {
    1: (648,),
    2: (632, 316),
    3: (628, 314, 157),
}


def reciprocal(weight):
    exponent = weight.bit_length() - 1
    if exponent <= 11:
        mantissa = weight << (11 - exponent)
    else:
        mantissa = weight >> (exponent - 11)
    return exponent, (1 << 23) // mantissa


def metrics(x, modulation):
    result = [x]
    value = x
    for level in LEVELS.get(modulation, ()):
        value = level - abs(value)
        result.append(value)
    return result


def demap(num_i, num_q, weight, modulation, llr_scale):
    if weight == 0:
        return [0] * 8
    exponent, inverse = reciprocal(weight)
    x_i = rs(num_i * inverse, exponent, 12)
    x_q = rs(num_q * inverse, exponent, 12)

    # Metrics interleave I and Q: b0 = I, b1 = Q, b2 = first level of I, and so on.
    bits = []
    for metric_i, metric_q in zip(metrics(x_i, modulation), metrics(x_q, modulation)):
        bits += [rs(metric_i, 0, 12), rs(metric_q, 0, 12)]
    bits += [0] * (8 - len(bits))

    scale = ru(weight * llr_scale, 10, 12)
    return [rs(bit * scale, 14, 6) for bit in bits]


def pack_llr(llrs):
    word = 0
    for k, llr in enumerate(llrs):
        word |= (llr & 0x3F) << (6 * k)
    return word
