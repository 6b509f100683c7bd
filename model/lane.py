from model.fixed import rs, ru


def lane_re(y, est_word, entry):
    y0i, y0q, y1i, y1q = y
    h0i, h0q, h1i, h1q, weight = est_word
    phasor_i, phasor_q, gain = entry

    # MRC
    mrc_i = h0i * y0i + h0q * y0q + h1i * y1i + h1q * y1q
    mrc_q = h0i * y0q - h0q * y0i + h1i * y1q - h1q * y1i
    mrc_i = rs(mrc_i, 10, 16)
    mrc_q = rs(mrc_q, 10, 16)

    # GAIN AND PHASOR
    c_i = rs(gain * phasor_i, 11, 13)
    c_q = rs(gain * phasor_q, 11, 13)

    num_i = rs(mrc_i * c_i - mrc_q * c_q, 12, 18)
    num_q = rs(mrc_i * c_q + mrc_q * c_i, 12, 18)
    weight_slot = ru(weight * gain, 12, 16)
    return num_i, num_q, weight_slot
