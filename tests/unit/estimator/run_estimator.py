#!/usr/bin/env python3
"""Channel estimator unit test: vectors from the model, Verilator run, comparison."""

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.estimator import estimate_slot, pack_word  # noqa: E402
from model.gold import dmrs_signs, jump_schedule, reference_sequence  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit_b", "estimator")
SUBBAND_COUNTS = (16, 8, 24)
JUMP_LEAD = 200


def to_field(value, width):
    return value & ((1 << width) - 1)


def random_channel(rng, scale):
    """Smooth random channel of both antennas plus noise, as lane-0 DMRS RE."""
    taps = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
    res = []
    for m in range(96):
        values = []
        for antenna in range(2):
            phase = 0.05 * m * (antenna + 1)
            h_i = taps[2 * antenna][0] + 0.4 * taps[2 * antenna + 1][0] * (1 if m % 7 < 4 else -1)
            h_q = taps[2 * antenna][1] + phase
            for component in (h_i, h_q):
                sample = int(round(scale * component + rng.gauss(0, scale * 0.05)))
                values.append(max(-2048, min(2047, sample)))
        res.append((values[0], values[1], values[2], values[3]))
    return res


def scramble(res, c_init, k0):
    """RE pairs as received: the model's LS undoes the DMRS, so the stimulus is the channel times it."""
    from model.gold import dmrs_signs
    signs = dmrs_signs(c_init, k0)
    received = []
    for (y0i, y0q, y1i, y1q), (s_i, s_q) in zip(res, signs):
        # y = h * (s_i + j s_q) / sqrt 2, kept at 12 bits
        pair = []
        for h_i, h_q in ((y0i, y0q), (y1i, y1q)):
            r_i = (h_i * s_i - h_q * s_q) * 181 // 256
            r_q = (h_i * s_q + h_q * s_i) * 181 // 256
            pair += [max(-2048, min(2047, r_i)), max(-2048, min(2047, r_q))]
        received.append(tuple(pair))
    return received


class Schedule:
    def __init__(self):
        self.lines = []

    def idle(self):
        self.lines.append(dict())

    def add(self, **fields):
        self.lines.append(fields)

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                handle.write("%x %x %x %x %x %x %x %x %x %x %x\n" % (
                    line.get("jump_start", 0), line.get("c_init", 0), line.get("k0", 0),
                    line.get("slot_start", 0), line.get("dmrs_valid", 0), line.get("dmrs_pair", 0),
                    line.get("dmrs_data", 0), line.get("dmrs_last", 0), line.get("read_valid", 0),
                    line.get("read_pair", 0), line.get("read_first", 0)))


def pack_re(values):
    word = 0
    for position, value in enumerate(values):
        word |= to_field(value, 12) << (12 * position)
    return word


def build_scenario(rng):
    schedule = Schedule()
    slots = []
    k0_choices = [0, 20, 259, 259, 0, 20] + [rng.randrange(260) for _ in range(6)]
    for _ in range(20):
        schedule.idle()
    pending_jump = None
    for index, k0 in enumerate(k0_choices):
        c_init = rng.randrange(1 << 31) if index else 0
        scale = rng.choice([300, 700, 1400, 2040])
        channel = random_channel(rng, scale)
        if index % 4 == 3:
            res = [tuple(rng.randrange(-2048, 2048) for _ in range(4)) for _ in range(96)]
        elif index == 5:
            res = [tuple(rng.choice((-2048, 2047)) for _ in range(4)) for _ in range(96)]
        else:
            res = scramble(channel, c_init, k0)
        slot = dict(c_init=c_init, k0=k0, res=res, reads=[], sb_cycle=None)
        slots.append(slot)

        # jump, unless issued during the previous slot
        if pending_jump is None:
            schedule.add(jump_start=1, c_init=c_init, k0=k0)
            slot["jump_line"] = len(schedule.lines) - 1
            for _ in range(JUMP_LEAD):
                schedule.idle()
        else:
            slot["jump_line"] = pending_jump
        pending_jump = None

        # DMRS symbol with gaps
        gap_rate = 0.0 if index % 3 == 0 else 0.2
        for m in range(96):
            while rng.random() < gap_rate:
                schedule.idle()
            fields = dict(dmrs_valid=1, dmrs_pair=m, dmrs_data=pack_re(res[m]), slot_start=int(m == 0),
                          dmrs_last=int(m == 95))
            if m == 2 and index + 1 < len(k0_choices):
                next_k0 = k0_choices[index + 1]
                slot["next_jump"] = (len(schedule.lines), next_k0)
            schedule.add(**fields)
        slot["last_dmrs_line"] = len(schedule.lines) - 1

        # data symbols, the first straight after the DMRS
        symbols = rng.choice([1, 2, 3])
        for symbol in range(1, symbols + 1):
            data_gap = 0.0 if symbol == 1 and index % 2 == 0 else 0.1
            for m in range(96):
                while rng.random() < data_gap:
                    schedule.idle()
                schedule.add(read_valid=1, read_pair=m, read_first=int(symbol == 1))
                slot["reads"].append((len(schedule.lines) - 1, m))
        for _ in range(rng.choice([0, 3, 40])):
            schedule.idle()
    for _ in range(20):
        schedule.idle()
    return schedule, slots


def place_next_jumps(schedule, slots):
    """The next slot's jump starts while this slot is running, as the ingest issues it."""
    for index, slot in enumerate(slots[:-1]):
        line, _ = slot["next_jump"]
        following = slots[index + 1]
        schedule.lines[line].update(jump_start=1, c_init=following["c_init"], k0=following["k0"])
        following["jump_line"] = line


def check_gold(rng):
    """The jumped generator against the sequence built one bit at a time from the recurrences."""
    failures = 0
    for c_init in (0, 1, (1 << 31) - 1, rng.randrange(1 << 31)):
        for k0 in (0, 1, 20, 259, rng.randrange(260)):
            reference = reference_sequence(c_init, 12 * k0 + 192)
            expected = [(1 - 2 * reference[12 * k0 + 2 * m], 1 - 2 * reference[12 * k0 + 2 * m + 1]) for m in range(96)]
            failures += dmrs_signs(c_init, k0) != expected
    # c_init = 0 leaves x2 at zero, so c(n) is x1(n + 1600) alone
    x1 = [1] + [0] * 30
    for n in range(1700):
        x1.append(x1[n + 3] ^ x1[n])
    failures += reference_sequence(0, 64) != x1[1600:1664]
    return failures


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 7)
    os.makedirs(BUILD, exist_ok=True)
    gold_failures = check_gold(rng)
    if gold_failures:
        print("Gold sequence: %d mismatches" % gold_failures)

    schedule, slots = build_scenario(rng)
    # slots after the first get their jump during the previous slot
    fixed = Schedule()
    fixed.lines = []
    first_jump_lines = {slots[0]["jump_line"]}
    for number, line in enumerate(schedule.lines):
        if line.get("jump_start") and number not in first_jump_lines:
            line = dict(line)
            line.pop("jump_start")
        fixed.lines.append(line)
    place_next_jumps(fixed, slots)
    fixed.write(os.path.join(BUILD, "estimator_vectors.txt"))

    rtl = os.path.join(ROOT, "rtl")
    sources = [os.path.join(rtl, "eq_pkg.sv"), os.path.join(rtl, "clock_gate.sv"),
               os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv"),
               os.path.join(rtl, "sram_128x64.sv"), os.path.join(ROOT, "sim", "fakeram7_128x64.sv"),
               os.path.join(rtl, "eq_channel_estimator.sv"), os.path.join(os.path.dirname(__file__), "estimator_tb.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
                    "--top-module", "estimator_tb", "-DBUILD_DIR=\"%s\"" % BUILD, "--Mdir", os.path.join(BUILD, "obj"),
                    "-j", "4"] + sources, check=True, stdout=subprocess.DEVNULL)
    subprocess.run([os.path.join(BUILD, "obj", "Vestimator_tb")], check=True, stdout=subprocess.DEVNULL)

    # LOG
    cycles = {}
    subband_events = {v: [] for v in range(len(SUBBAND_COUNTS))}
    collisions = None
    with open(os.path.join(BUILD, "estimator_log.txt")) as handle:
        for row in handle:
            parts = row.split()
            if parts[0] == "C":
                cycles[int(parts[1])] = (int(parts[2]), int(parts[3], 16), int(parts[4], 16),
                                         int(parts[5]), int(parts[6]))
            elif parts[0] == "S":
                subband_events[int(parts[2])].append((int(parts[1]),) + tuple(int(x) for x in parts[3:]))
            elif parts[0] == "X":
                collisions = int(parts[1])

    failures = gold_failures
    checked_words = 0
    latencies = []
    jump_cycles = []
    for v, sbg in enumerate(SUBBAND_COUNTS):
        events = list(subband_events[v])
        for slot in slots:
            lane0, lane1, subbands = estimate_slot(slot["c_init"], slot["k0"], slot["res"], sbg)
            if v == 0:
                for line, m in slot["reads"]:
                    got = cycles[line + 2]
                    if got[1] != pack_word(*lane0[m]) or got[2] != pack_word(*lane1[m]):
                        failures += 1
                        if failures < 5:
                            print("word mismatch k0=%d pair %d line %d" % (slot["k0"], m, line))
                    checked_words += 1
            for b in range(sbg):
                event = events.pop(0)
                expected = (b,) + subbands[b] + (int(b == sbg - 1),)
                if event[1:] != expected:
                    failures += 1
                    if failures < 10:
                        print("subband mismatch sbg=%d k0=%d: got %s expected %s" % (sbg, slot["k0"], event[1:], expected))
                if b == sbg - 1:
                    latencies.append(event[0] - slot["last_dmrs_line"])
            # jump
            start = slot["jump_line"]
            done_cycle = next(c for c in range(start + 1, start + 400) if cycles[c][v * 0] == 1 or
                              (v and cycles[c][2 + v] == 1))
            jump_cycles.append((slot["k0"], done_cycle - start))
            expected_jump = len(jump_schedule(slot["k0"]))
            if done_cycle - start != expected_jump + 1:
                failures += 1
                print("jump of k0=%d took %d cycles" % (slot["k0"], done_cycle - start))
        if events:
            failures += 1
            print("extra subband events", events[:3])
    if collisions:
        failures += 1
        print("macro read and write in one cycle: %d" % collisions)

    worst_jump = max(cycles for _, cycles in jump_cycles)
    print("estimator: %d slots, %d words, subband latency %s, jump up to %d cycles, collisions %d" % (
        len(slots), checked_words, sorted(set(latencies)), worst_jump, collisions))
    print("PASS" if failures == 0 else "FAIL (%d)" % failures)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
