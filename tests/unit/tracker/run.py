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

from model.tracker import Tracker, correlate  # noqa: E402

PAIRS = 96
ESTIMATOR_DELAY = 6
CONFIG = dict(kp_shift=1, ki_shift=4, nf_shift=2, init_gain=0x100)
STEP_TURNS = 0.0004  # source 0 phase step per symbol
SCENARIOS = ("steady", "config", "port_write")
STIMULUS_BITS = 256

# CONFIGURATION WRITES
HELD_SLOT = 14                # its start waits in the ingest for the Gold jump
HELD_CYCLES = 120
ZERO_NOISE_SLOTS = (8, 9, 10)

# REGISTER-PORT WRITES
PORT_VALUE = (3000 << 24) | 1500  # phasor (1500, 0), gain 3000
PORT_WRITES = ((1, 1, None), (3, 1, "last"), (5, 1, 0), (8, 1, None), (11, 12, None), (16, 1, None), (20, 1, None))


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


def draw_config(rng, unlike=None):
    while True:
        config = dict(kp_shift=rng.randrange(4), ki_shift=rng.randrange(1, 7), nf_shift=rng.randrange(5),
                      init_gain=rng.randrange(300, 4001))
        if unlike is None or all(config[k] != unlike[k] for k in ("kp_shift", "ki_shift", "init_gain")):
            return config


def slot_configs(rng, count):
    """Per slot: the configuration at its take, the write one cycle after the take, and whether another follows."""
    taken = [draw_config(rng) for _ in range(count)]
    first_writes = [draw_config(rng, unlike=config) for config in taken]
    more = [True] * count

    # nf_shift 2 to 0 during slot 6, then three slots with zero residual, whose gains are all init_gain
    zero = dict(CONFIG, nf_shift=0)
    first_gain = rng.randrange(300, 4001)
    second_gain = rng.randrange(300, 4001)
    taken[6] = dict(CONFIG)
    first_writes[6] = zero
    taken[7] = zero
    taken[8] = zero
    first_writes[8] = dict(zero, init_gain=first_gain)
    taken[9] = first_writes[8]
    first_writes[9] = dict(zero, init_gain=second_gain)
    taken[10] = first_writes[9]
    more[8] = more[9] = False
    return taken, first_writes, more


def build_stimulus(scenario, sbg):
    rng = random.Random(11 + sbg)
    choice = random.Random(29 + sbg)
    index_bits = (2 * sbg - 1).bit_length()
    plan = slot_plan()
    if scenario == "config":
        taken, first_writes, more = slot_configs(choice, len(plan))
    else:
        taken = [CONFIG] * len(plan)

    port_writes = {}
    if scenario == "port_write":
        for index, symbol, where in PORT_WRITES:
            subband = sbg - 1 if where == "last" else choice.randrange(sbg) if where is None else where
            pairs = [m for m in range(PAIRS) if subband_of(m, sbg) == subband]
            port_writes[index] = (symbol, subband, choice.choice(pairs))

    model = Tracker(sbg)
    lines = []
    changes = {}
    driven = dict(config=taken[0], parity=0, source=0)

    def emit(rst=0, dmrs_start=None, dmrs_last=0, sb=None, data=None, check=None, take=0, port=None):
        driven["config"] = changes.pop(len(lines), driven["config"])
        word = rst
        source, slot, k0, start, nsym = dmrs_start if dmrs_start else (0, 0, 0, 0, 0)
        # the ingest's slot parity turns with the start, and the subbands carry their slot's source and parity
        if rst:
            driven["parity"] = 0
        elif dmrs_start:
            driven["parity"] ^= 1
            driven["source"] = source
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

        config = driven["config"]
        upper = take
        for name, width in (("kp_shift", 4), ("ki_shift", 4), ("nf_shift", 4), ("init_gain", 12)):
            upper = (upper << width) | config[name]
        entry, value = port if port else (0, 0)
        upper = (upper << 1) | (1 if port else 0)
        upper = (upper << 6) | entry
        upper = (upper << 36) | value
        slot_bits = (driven["parity"] << 2) | (driven["source"] << 1) | driven["parity"]
        lines.append(f"{(slot_bits << 246) | (upper << 178) | word:0{STIMULUS_BITS // 4}x}")

    for _ in range(6):
        emit(rst=1)
    for _ in range(4):
        emit()

    ends = last_pairs(sbg)
    steps = []
    correlations = []
    overwritten_reads = 0
    for index, (source, slot, k0, start, nsym, reset_before) in enumerate(plan):
        if reset_before:
            for _ in range(8):
                emit(rst=1)
            model.reset()
        sums, noise = subband_sums(rng, source, index, sbg, noise_zero=(index == 5))
        if scenario == "config" and index in ZERO_NOISE_SLOTS:
            noise = [0] * sbg
        desc = dict(source=source, slot=slot, k0=k0, start_symbol=start, nsym=nsym)

        # a first slot correlates with a stale reference, so its sums are logged but not checked
        first = model.is_first(desc)
        for b in range(sbg):
            expected = None if first else correlate(model.reference[source][b], sums[b])
            correlations.append((source * sbg + b, expected))
        entries = model.process_slot(desc, sums, noise, taken[index])
        if source == 0:
            steps.append(model.est[0][0])

        # A held start takes the configuration when DMRS pair 0 is accepted, well before the slot starts.
        # Writes follow one cycle after the take, during the DMRS symbol and up to 100 cycles after it.
        held = HELD_CYCLES if scenario == "config" and index == HELD_SLOT else 0
        take_row = len(lines)
        if scenario == "config":
            following = taken[index + 1] if index + 1 < len(plan) else taken[index]
            changes[take_row + 1] = first_writes[index]
            if more[index]:
                changes[take_row + 2 + choice.randrange(60 + held)] = draw_config(choice)
            changes[take_row + held + choice.randrange(100, 190)] = following
        if held:
            emit(take=1)
            for _ in range(held - 1):
                emit()

        # DMRS symbol with the subband sums trailing the pairs
        context = (source, slot, k0, start, nsym)
        events = {}
        for b, end in enumerate(ends):
            events[end + ESTIMATOR_DELAY] = (b, sums[b], noise[b], int(b == sbg - 1))
        for m in range(PAIRS + ESTIMATOR_DELAY + 1):
            emit(dmrs_start=context if m == 0 else None, dmrs_last=int(m == PAIRS - 1), sb=events.get(m),
                 take=int(m == 0 and not held))
            if m == PAIRS - 1:
                break
        tail = [t for t in sorted(events) if t >= PAIRS]

        # data symbols, the first right behind the DMRS symbol, with occasional gaps
        port_symbol, port_subband, port_pair = port_writes.get(index, (0, -1, 0))
        port_entry = source * sbg + port_subband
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
                    port = None
                    # the lanes read the register port's value until the tracker's next write of the entry
                    if d == port_symbol and b == port_subband and m >= port_pair:
                        expected = PORT_VALUE
                        port = (port_entry, PORT_VALUE) if m == port_pair else None
                    elif d > port_symbol and b == port_subband:
                        overwritten_reads += 1
                    emit(sb=sb, data=(d, m), check=(source * sbg + b, expected), port=port)
                    m += 1
                cycle_in_data += 1
        for _ in range(max(0, PAIRS + ESTIMATOR_DELAY - cycle_in_data)):
            emit()
        for _ in range(rng.randrange(12)):
            emit()
    for _ in range(40):
        emit()
    return lines, steps, len(plan), len(port_writes), overwritten_reads, correlations


def check_correlations(path, expected):
    """Exact 36-bit accumulator sums against the model, in subband order."""
    if not path.exists():
        print(f"correlation: no log at {path}")
        return False
    logged = [tuple(int(field) for field in row.split()) for row in path.read_text().splitlines()]
    checked = 0
    mismatches = []
    for (entry, value), row in zip(expected, logged):
        if row[0] != entry:
            mismatches.append(f"entry {row[0]} logged where {entry} was due")
        elif value is not None:
            checked += 1
            if row[1:] != value:
                mismatches.append(f"entry {entry}: correlation {row[1:]} expected {value}")
    print(f"correlation: {len(logged)} logged, {checked} checked, {len(mismatches)} mismatches")
    for line in mismatches[:4]:
        print(line)
    return len(logged) == len(expected) and checked > 0 and not mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sbg", type=int, default=16)
    parser.add_argument("--scenario", choices=SCENARIOS, action="append")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder, the build goes next to it")
    args = parser.parse_args()
    sbg = args.sbg
    scenarios = args.scenario or SCENARIOS
    rtl = args.rtl.absolute()
    build = rtl.parent / "build" / "unit_c" / f"tracker_sbg{sbg}"
    build.mkdir(parents=True, exist_ok=True)

    stimuli = {scenario: build_stimulus(scenario, sbg) for scenario in scenarios}
    if "steady" in stimuli:
        steps = stimuli["steady"][1]
        expected_step = STEP_TURNS * (1 << 20)
        print(f"source 0 step per symbol, subband 0: {steps[-4:]} (ideal {expected_step:.0f})")
        if abs(steps[-1] - expected_step) > 8:
            print("FAIL: the model does not track the step")
            return 1

    # one build serves every scenario, each stimulus names its own length
    cycles = max(len(stimulus[0]) for stimulus in stimuli.values())
    sources = [ROOT / "sim/ICGx1_ASAP7_75t_R.sv"] + [rtl / name for name in (
        "eq_pkg.sv", "clock_gate.sv", "eq_cordic.sv", "eq_tracker.sv", "eq_phasor_regfile.sv")] + [
        ROOT / "tests/unit/tracker/tracker_tb.sv"]
    subprocess.run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", "4", "--top-module", "tracker_tb", "--Mdir", str(build / "obj"), "-o", "tracker_tb",
                    f"+define+SBG={sbg}", f"+define+CYCLES={cycles}"] + [str(s) for s in sources],
                   check=True, stdout=subprocess.DEVNULL)

    passed = True
    for scenario, (lines, _, slots, port_writes, overwritten_reads, correlations) in stimuli.items():
        vectors = build / f"tracker_{scenario}.hex"
        vectors.write_text("\n".join(lines) + "\n")
        logged = build / f"tracker_{scenario}_correlations.txt"
        logged.unlink(missing_ok=True)
        result = subprocess.run([str(build / "obj" / "tracker_tb"), f"+vectors={vectors}", f"+rows={len(lines)}",
                                 f"+slots={slots}", f"+port_writes={port_writes}", f"+correlations={logged}"],
                                capture_output=True, text=True)
        print(f"{scenario}:")
        print(result.stdout.strip())
        passed = check_correlations(logged, correlations) and passed
        if port_writes:
            print(f"{overwritten_reads} lane reads of register-port entries after the tracker's next write")
        passed = passed and result.returncode == 0 and "PASS" in result.stdout.split()
        passed = passed and (overwritten_reads > 0 or not port_writes)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
