#!/usr/bin/env python3
import argparse
import cmath
import math
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.tracker import Tracker  # noqa: E402

PAIRS = 96
ESTIMATOR_DELAY = 6
CONFIG = dict(kp_shift=1, ki_shift=4, nf_shift=2, init_gain=0x100)
STEP_TURNS = 0.0004  # source 0 phase step per symbol


def subband_of(pair, sbg):
    return pair * sbg // PAIRS


def last_pairs(sbg):
    return [max(m for m in range(PAIRS) if subband_of(m, sbg) == b) for b in range(sbg)]


def slot_plan():
    """(source, slot, k0, start_symbol, nsym, reset_before) for every slot of the run."""
    plan = []
    for n in range(24):
        source = n % 2
        slot = n
        k0 = 20 if source == 0 else (7 if n < 13 else 9)  # k0 change of source 1 at slot 13
        if source == 0 and n >= 16:
            slot = n + 2  # slot gap of source 0: slot 18 follows 14
        nsym = [12, 12, 9, 12, 1, 12, 5, 12, 12, 2, 12, 12][n % 12]
        start = 1 if (source == 1 and n == 21) else 0
        plan.append((source, slot % 256, k0, start, nsym, n == 19))
    return plan


def subband_sums(rng, source, index, sbg, noise_zero):
    sums = []
    noise = []
    for b in range(sbg):
        if source == 0:
            phase = 2 * math.pi * STEP_TURNS * 28 * (index // 2) + 0.2 * b
            amplitude = 9000
        else:
            phase = rng.uniform(-0.3, 0.3) + 0.5 * b
            amplitude = rng.choice([200, 3000, 30000])
        h0 = amplitude * cmath.exp(1j * phase)
        h1 = 0.6 * amplitude * cmath.exp(1j * (phase + 1.1))
        values = [h0.real, h0.imag, h1.real, h1.imag]
        sigma = 2 if source == 0 else 20
        sums.append(tuple(max(-65536, min(65535, round(v + rng.gauss(0, sigma)))) for v in values))
        noise.append(0 if (noise_zero and b == 3) else rng.randint(1, 65535) >> rng.randrange(14))
    return sums, noise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sbg", type=int, default=16)
    args = parser.parse_args()
    sbg = args.sbg
    rng = random.Random(11 + sbg)
    build = ROOT / "build" / "unit_c" / f"tracker_sbg{sbg}"
    build.mkdir(parents=True, exist_ok=True)
    index_bits = (2 * sbg - 1).bit_length()

    model = Tracker(sbg)
    lines = []

    def emit(rst=0, dmrs_start=None, dmrs_last=0, sb=None, data=None, check=None):
        word = rst
        source, slot, k0, start, nsym = dmrs_start if dmrs_start else (0, 0, 0, 0, 0)
        word = (word << 1) | (1 if dmrs_start else 0)
        word = (word << 1) | source
        word = (word << 8) | slot
        word = (word << 9) | k0
        word = (word << 4) | start
        word = (word << 4) | nsym
        word = (word << 1) | dmrs_last
        index, sums, noise, last = sb if sb else (0, (0, 0, 0, 0), 0, 0)
        word = (word << 1) | (1 if sb else 0)
        word = (word << 5) | index
        for value in sums:
            word = (word << 17) | (value & 0x1FFFF)
        word = (word << 16) | noise
        word = (word << 1) | last
        symbol, pair = data if data else (0, 0)
        word = (word << 1) | (1 if data else 0)
        word = (word << 4) | symbol
        word = (word << 7) | pair
        entry, expected = check if check else (0, 0)
        word = (word << 1) | (1 if check else 0)
        word = (word << index_bits) | entry
        word = (word << 36) | expected
        lines.append(f"{word:048x}")

    for _ in range(6):
        emit(rst=1)
    for _ in range(4):
        emit()

    ends = last_pairs(sbg)
    context = (0, 0, 0, 0, 0)
    steps = []
    plan = slot_plan()
    for index, (source, slot, k0, start, nsym, reset_before) in enumerate(plan):
        if reset_before:
            for _ in range(8):
                emit(rst=1)
            model.reset()
        sums, noise = subband_sums(rng, source, index, sbg, noise_zero=(index == 5))
        desc = dict(source=source, slot=slot, k0=k0, start_symbol=start, nsym=nsym)
        entries = model.process_slot(desc, sums, noise, CONFIG)
        if source == 0:
            steps.append(model.est[0][0])

        # DMRS symbol with the subband sums trailing the pairs
        context = (source, slot, k0, start, nsym)
        events = {}
        for b, end in enumerate(ends):
            events[end + ESTIMATOR_DELAY] = (b, sums[b], noise[b], int(b == sbg - 1))
        for m in range(PAIRS + ESTIMATOR_DELAY + 1):
            emit(dmrs_start=context if m == 0 else None, dmrs_last=int(m == PAIRS - 1), sb=events.get(m))
            if m == PAIRS - 1:
                break
        tail = [t for t in sorted(events) if t >= PAIRS]

        # data symbols, the first right behind the DMRS symbol, with occasional gaps
        cycle_in_data = 0
        for d in range(1, nsym + 1):
            m = 0
            while m < PAIRS:
                sb = None
                if PAIRS + cycle_in_data in events and PAIRS + cycle_in_data in tail:
                    sb = events[PAIRS + cycle_in_data]
                if d > 1 and rng.random() < 0.1:
                    emit(sb=sb)
                else:
                    b = subband_of(m, sbg)
                    p_i, p_q, gain = entries[d][b]
                    expected = (gain << 24) | ((p_q & 0xFFF) << 12) | (p_i & 0xFFF)
                    emit(sb=sb, data=(d, m), check=(source * sbg + b, expected))
                    m += 1
                cycle_in_data += 1
        for _ in range(max(0, PAIRS + ESTIMATOR_DELAY - cycle_in_data)):
            emit()
        for _ in range(rng.randrange(12)):
            emit()
    for _ in range(40):
        emit()

    expected_step = STEP_TURNS * (1 << 20)
    print(f"source 0 step per symbol, subband 0: {steps[-4:]} (ideal {expected_step:.0f})")
    if abs(steps[-1] - expected_step) > 8:
        print("FAIL: the model does not track the step")
        return 1

    (build / "tracker_stimulus.hex").write_text("\n".join(lines) + "\n")
    defines = dict(SBG=sbg, CYCLES=len(lines), SLOTS=len(plan), KP=CONFIG["kp_shift"], KI=CONFIG["ki_shift"],
                   NF=CONFIG["nf_shift"], INIT_GAIN=CONFIG["init_gain"], VECTOR_DIR=f'"{build}"')
    sources = ["sim/ICGx1_ASAP7_75t_R.sv", "rtl/eq_pkg.sv", "rtl/clock_gate.sv", "rtl/eq_cordic.sv",
               "rtl/eq_tracker.sv", "rtl/eq_phasor_regfile.sv", "tests/unit/tracker/tracker_tb.sv"]
    subprocess.run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", "8", "--top-module", "tracker_tb", "--Mdir", str(build / "obj"), "-o", "tracker_tb"]
                   + [f"+define+{k}={v}" for k, v in defines.items()] + [str(ROOT / s) for s in sources],
                   check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(build / "obj" / "tracker_tb")], capture_output=True, text=True)
    print(result.stdout.strip())
    return 0 if "PASS" in result.stdout.split() else 1


if __name__ == "__main__":
    sys.exit(main())
