"""Cross-slot phase step and noise tracker, per source and subband."""

from model import cordic
from model.fixed import rs, to_signed

STEP_SCALE = 37449  # 2^20 / 28, DMRS symbols of one source are 28 symbols apart
SLOT_DISTANCE = 2


def correlate(reference, sums):
    """Sum over both antennas of conj(reference) * sums, exact."""
    real = 0
    imag = 0
    for antenna in range(2):
        ref_i, ref_q = reference[2 * antenna], reference[2 * antenna + 1]
        sum_i, sum_q = sums[2 * antenna], sums[2 * antenna + 1]
        real += ref_i * sum_i + ref_q * sum_q
        imag += ref_i * sum_q - ref_q * sum_i
    return real, imag


def normalize(real, imag):
    """Smallest shift k in 0..24 that brings both parts into 16-bit signed."""
    for shift in range(25):
        x = real >> shift
        y = imag >> shift
        if -32768 <= x <= 32767 and -32768 <= y <= 32767:
            return x, y, shift
    raise ValueError("correlation out of range")


def phasor_angle(est, symbol):
    """Correction angle of data symbol d: -(est * d + 8) >> 4, wrapped to 16 bits."""
    return to_signed(-((est * symbol + 8) >> 4), 16)


def noise_update(nf, noise, nf_shift):
    return max(0, min(65535, nf + ((noise - nf) >> nf_shift)))


class Tracker:
    def __init__(self, sbg=16):
        self.sbg = sbg
        self.reset()

    def reset(self):
        """Compute reset: only the control state is cleared."""
        self.ref_valid = [False, False]
        self.ref_slot = [0, 0]
        self.ref_k0 = [0, 0]
        self.ref_start = [0, 0]
        self.loop_init = [False, False]
        self.reference = [[(0, 0, 0, 0) for _ in range(self.sbg)] for _ in range(2)]
        self.est = [[0] * self.sbg for _ in range(2)]
        self.integ = [[0] * self.sbg for _ in range(2)]
        self.nf = [[0] * self.sbg for _ in range(2)]

    def abandon(self, source):
        """A slot cut during its DMRS symbol: the next slot of the source starts afresh."""
        self.ref_valid[source] = False

    def is_first(self, desc):
        source = desc["source"]
        return (not self.ref_valid[source]
                or (desc["slot"] - self.ref_slot[source]) % 256 != SLOT_DISTANCE
                or desc["k0"] != self.ref_k0[source]
                or desc["start_symbol"] != self.ref_start[source])

    def process_slot(self, desc, sb_sums, sb_noise, config):
        """Returns entries[d][b] = (p_i, p_q, gain) for data symbols d = 1..nsym."""
        source = desc["source"]
        first = self.is_first(desc)
        loop_init = self.loop_init[source]
        gains = []
        for b in range(self.sbg):
            sums = tuple(sb_sums[b])
            noise = sb_noise[b]
            if first:
                self.est[source][b] = 0
                self.integ[source][b] = 0
                self.nf[source][b] = noise
            else:
                real, imag = correlate(self.reference[source][b], sums)
                x, y, _ = normalize(real, imag)
                theta = cordic.vector(x, y)
                meas = rs(theta * STEP_SCALE, 16, 16)
                if loop_init:
                    self.est[source][b] = meas
                    self.integ[source][b] = 0
                else:
                    est = self.est[source][b]
                    err = meas - est
                    integ = rs(self.integ[source][b] + (err >> config["ki_shift"]), 0, 16)
                    self.integ[source][b] = integ
                    self.est[source][b] = rs(est + (err >> config["kp_shift"]) + integ, 0, 16)
                self.nf[source][b] = noise_update(self.nf[source][b], noise, config["nf_shift"])
            self.reference[source][b] = sums
            gains.append(cordic.inverse(self.nf[source][b], config["init_gain"]))

        self.loop_init[source] = first
        self.ref_valid[source] = True
        self.ref_slot[source] = desc["slot"]
        self.ref_k0[source] = desc["k0"]
        self.ref_start[source] = desc["start_symbol"]

        entries = {}
        for symbol in range(1, desc["nsym"] + 1):
            row = []
            for b in range(self.sbg):
                if first:
                    p_i, p_q = 2047, 0
                else:
                    p_i, p_q = cordic.rotate(phasor_angle(self.est[source][b], symbol))
                row.append((p_i, p_q, gains[b]))
            entries[symbol] = row
        return entries
