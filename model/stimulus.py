import numpy as np

PAIRS = 96
SUBCARRIERS = 2 * PAIRS
SYMBOLS_PER_SLOT = 14
SLOT_SECONDS = 0.5e-3                     # 30 kHz subcarrier spacing
SAMPLE_SECONDS = 1.0 / (30e3 * 4096)
FULL_SCALE = 2047
LS_PEAK = (2895, 1199)                    # 181/256 of it is (2047, 848), with |pI| + |pQ| <= 4094

QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
BITS_PER_SYMBOL = {QPSK: 2, QAM16: 4, QAM64: 6, QAM256: 8}


# QAM MAPPING (TS 38.211, 5.1)

def qam_map(bits, modulation):
    """bits: integer array (..., 2, 4, 6 or 8). Returns the complex points of TS 38.211, 5.1."""
    signs = 1 - 2 * np.asarray(bits, dtype=np.int64)
    if modulation == QPSK:
        return (signs[..., 0] + 1j * signs[..., 1]) / np.sqrt(2)
    if modulation == QAM16:
        real = signs[..., 0] * (2 - signs[..., 2])
        imag = signs[..., 1] * (2 - signs[..., 3])
        return (real + 1j * imag) / np.sqrt(10)
    if modulation == QAM64:
        real = signs[..., 0] * (4 - signs[..., 2] * (2 - signs[..., 4]))
        imag = signs[..., 1] * (4 - signs[..., 3] * (2 - signs[..., 5]))
        return (real + 1j * imag) / np.sqrt(42)
    real = signs[..., 0] * (8 - signs[..., 2] * (4 - signs[..., 4] * (2 - signs[..., 6])))
    imag = signs[..., 1] * (8 - signs[..., 3] * (4 - signs[..., 5] * (2 - signs[..., 7])))
    return (real + 1j * imag) / np.sqrt(170)


def random_block(rng, modulation, symbols=12):
    """Bits and points of one transport block's REs, [symbol][subcarrier]."""
    bits = rng.integers(0, 2, size=(symbols, SUBCARRIERS, BITS_PER_SYMBOL[modulation]))
    return bits, qam_map(bits, modulation)


# DMRS SEQUENCE (TS 38.211, 5.2.1 and 7.4.1.1.1)

def gold_bits(c_init, count):
    x1 = np.zeros(1600 + count + 31, dtype=np.uint8)
    x2 = np.zeros(1600 + count + 31, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(1600 + count):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1[1600:1600 + count] ^ x2[1600:1600 + count]


def dmrs_points(c_init, k0):
    """Unit-power DMRS points of the allocation's 96 DMRS RE (even subcarriers)."""
    start = 2 * 6 * k0
    bits = gold_bits(c_init, start + 2 * PAIRS)[start:].astype(np.int64)
    return ((1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])) / np.sqrt(2)


def c_init_of(slot, symbol, n_id, n_scid=0):
    slot_in_frame = slot % 20
    return ((1 << 17) * (SYMBOLS_PER_SLOT * slot_in_frame + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)


# CHANNELS

class Channel:
    """A few taps per receive antenna, a frequency offset and white noise."""

    def __init__(self, rng, taps=3, delay_samples=40, offset_hz=0.0, amplitude=600.0, snr_db=24.0):
        self.delays = np.sort(rng.integers(0, delay_samples, size=taps))
        self.delays[0] = 0
        profile = np.exp(-np.arange(taps) / 1.5)
        profile /= profile.sum()
        self.gains = (rng.normal(size=(2, taps)) + 1j * rng.normal(size=(2, taps))) * np.sqrt(profile / 2)
        self.offset_hz = offset_hz
        self.amplitude = amplitude
        self.noise_sigma = amplitude / np.sqrt(2 * 10 ** (snr_db / 10))
        subcarrier = np.arange(SUBCARRIERS)
        phase = -2j * np.pi * np.outer(subcarrier, self.delays) * SAMPLE_SECONDS * 30e3
        self.response = np.exp(phase) @ self.gains.T          # [subcarrier][antenna]

    def drift(self, slot, symbol):
        seconds = (slot * SYMBOLS_PER_SLOT + symbol) * SLOT_SECONDS / SYMBOLS_PER_SLOT
        return np.exp(2j * np.pi * self.offset_hz * seconds)

    def receive(self, rng, points, slot, symbol):
        """points: [subcarrier] complex. Returns [subcarrier][antenna] complex, before quantisation."""
        clean = self.response * points[:, None] * self.drift(slot, symbol) * self.amplitude
        noise = rng.normal(size=clean.shape) + 1j * rng.normal(size=clean.shape)
        return clean + noise * self.noise_sigma


def quantise(values):
    """[subcarrier][antenna] complex to [subcarrier] tuples (a0 I, a0 Q, a1 I, a1 Q) of 12-bit integers."""
    parts = np.stack([values[:, 0].real, values[:, 0].imag, values[:, 1].real, values[:, 1].imag], axis=1)
    parts = np.clip(np.floor(parts + 0.5), -2048, 2047).astype(np.int64)
    return [tuple(int(v) for v in row) for row in parts]


# SLOT ON THE RE BUS

def slot_grid(rng, channel, slot, c_init, k0, start_symbol, points, nsym):
    """Quantised REs of one slot: (dmrs, data). dmrs[m] = (lane0, lane1), data[d - 1][m] likewise."""
    dmrs_symbol = np.zeros(SUBCARRIERS, dtype=complex)
    dmrs_symbol[0::2] = dmrs_points(c_init, k0)
    dmrs = quantise(channel.receive(rng, dmrs_symbol, slot, start_symbol))
    grid = [[(dmrs[2 * m], dmrs[2 * m + 1]) for m in range(PAIRS)]]
    for d in range(1, nsym + 1):
        res = quantise(channel.receive(rng, points[d - 1], slot, start_symbol + d))
        grid.append([(res[2 * m], res[2 * m + 1]) for m in range(PAIRS)])
    return grid[0], grid[1:]


def full_scale_grid(points, c_init, k0, nsym):
    """Noise-free REs at the rails. The DMRS REs give the descrambled product LS_PEAK, whose estimate (2047, 848)
    is the largest |h| that 12-bit inputs reach, and each data component is +-2047 by the sign of the point."""
    def rail(value):
        return int(np.sign(value.real)) * FULL_SCALE, int(np.sign(value.imag)) * FULL_SCALE

    signs = np.sign(dmrs_points(c_init, k0).real).astype(int), np.sign(dmrs_points(c_init, k0).imag).astype(int)
    dmrs = []
    for m in range(PAIRS):
        s_i, s_q = int(signs[0][m]), int(signs[1][m])
        i = (LS_PEAK[0] * s_i - LS_PEAK[1] * s_q) // 2
        q = (LS_PEAK[0] * s_q + LS_PEAK[1] * s_i) // 2
        dmrs.append(((i, q, i, q), (0, 0, 0, 0)))
    data = []
    for d in range(nsym):
        row = []
        for m in range(PAIRS):
            lanes = []
            for k in (2 * m, 2 * m + 1):
                i, q = rail(points[d][k])
                lanes.append((i, q, i, q))
            row.append(tuple(lanes))
        data.append(row)
    return dmrs, data


# PACKING

def pack_re(res):
    word = 0
    for position, value in enumerate(res):
        word |= (value & 0xFFF) << (12 * position)
    return word


def re_tag(slot, symbol, pair):
    return (pair & 0x7F) | ((symbol & 0xF) << 7) | ((1 if symbol == 0 else 0) << 11) | ((slot & 0xF) << 12)


def llr_tag(slot, symbol, pair, bypass):
    return (pair & 0x7F) | ((symbol & 0xF) << 7) | ((1 if bypass else 0) << 11) | ((slot & 0xF) << 12)


def pack_descriptor(c_init, k0, slot, source, rv, new_block, modulation, nsym, start_symbol, llr_scale):
    fields = [(c_init, 0, 31), (k0, 31, 9), (slot, 40, 8), (source, 48, 1), (rv, 49, 2), (new_block, 51, 1),
              (modulation, 52, 2), (nsym, 54, 4), (start_symbol, 58, 4), (llr_scale, 62, 6)]
    word = 0
    for value, lsb, width in fields:
        word |= (int(value) & ((1 << width) - 1)) << lsb
    return word


def unpack_descriptor(word):
    def field(lsb, width):
        return (word >> lsb) & ((1 << width) - 1)

    return {"c_init": field(0, 31), "k0": field(31, 9), "slot": field(40, 8), "source": field(48, 1),
            "rv": field(49, 2), "new_block": field(51, 1), "modulation": field(52, 2), "nsym": field(54, 4),
            "start_symbol": field(58, 4), "llr_scale": field(62, 6)}


def slot_pairs(slot, dmrs, data):
    """(tag, lane0, lane1) of a slot in bus order."""
    pairs = [(re_tag(slot, 0, m), lane0, lane1) for m, (lane0, lane1) in enumerate(dmrs)]
    for d, row in enumerate(data, start=1):
        pairs += [(re_tag(slot, d, m), lane0, lane1) for m, (lane0, lane1) in enumerate(row)]
    return pairs
