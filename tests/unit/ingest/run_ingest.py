#!/usr/bin/env python3
"""Ingest unit test: RE and descriptor streams, Verilator run, comparison with the model."""

import os
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.ingest import Ingest, decode_descriptor, re_tag  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit_b", "ingest")
JUMP_CYCLES = 150
DMRS_CLEARANCE = 8
CONTEXT_FIELDS = ("ctx_source", "ctx_rv", "ctx_new_block", "ctx_modulation", "ctx_llr_scale")


def descriptor(rng, slot, source, nsym, k0=None):
    fields = dict(c_init=rng.randrange(1 << 31), k0=rng.randrange(260) if k0 is None else k0, slot=slot & 0xFF,
                  source=source, rv=rng.randrange(4), new_block=rng.randrange(2), modulation=rng.randrange(4),
                  nsym=nsym, start_symbol=rng.randrange(14), llr_scale=rng.randrange(64))
    positions = dict(c_init=0, k0=31, slot=40, source=48, rv=49, new_block=51, modulation=52, nsym=54,
                     start_symbol=58, llr_scale=62)
    word = 0
    for name, lsb in positions.items():
        word |= fields[name] << lsb
    return word


def slot_items(rng, slot, nsym, gap_rate):
    items = []
    for symbol in range(nsym + 1):
        for pair in range(96):
            gap = 0
            while rng.random() < gap_rate:
                gap += 1
            items.append([gap, re_tag(slot, symbol, pair), rng.getrandbits(48), rng.getrandbits(48)])
    return items


def head_queue(head, second):
    return [entry for entry in (head, second) if entry is not None]


def build(rng):
    re_items = []
    desc_items = []
    control = []
    notes = dict(late_slots=0)

    # RESYNC after reset: junk, including a DMRS pair 0 with an empty queue
    for _ in range(30):
        re_items.append([rng.randrange(2), rng.getrandbits(16), 0, 0])
    re_items.append([0, re_tag(5, 0, 0), 0, 0])
    re_items.append([0, re_tag(5, 1, 7), 0, 0])

    # sustained traffic with early descriptors
    slot = 1
    desc_items.append([60, descriptor(rng, slot, 0, 4)])
    throughput_slots = [(slot, 4)]
    for index in range(5):
        nsym = rng.randrange(1, 13)
        throughput_slots.append((slot + 1 + index, nsym))
        desc_items.append([0, descriptor(rng, slot + 1 + index, (index + 1) & 1, nsym, k0=259 if index == 2 else None)])
    first = True
    for number, nsym in throughput_slots:
        items = slot_items(rng, number, nsym, 0.0)
        if first:
            items[0][0] = 400
            first = False
        re_items += items
    slot += len(throughput_slots)
    throughput_items = len(re_items)

    # gaps and credit
    for index in range(3):
        nsym = rng.randrange(1, 4)
        desc_items.append([rng.randrange(5), descriptor(rng, slot, index & 1, nsym)])
        re_items += slot_items(rng, slot, nsym, 0.3)
        slot += 1

    # late descriptor
    nsym = 2
    desc_items.append([2500, descriptor(rng, slot, 0, nsym)])
    re_items += slot_items(rng, slot, nsym, 0.0)
    notes["late_slots"] += 1
    slot += 1

    # tag error in mid slot, the rest of that slot is dropped in RESYNC
    nsym = 2
    desc_items.append([0, descriptor(rng, slot, 1, nsym)])
    items = slot_items(rng, slot, nsym, 0.05)
    items[150][1] ^= 0x0003
    re_items += items
    slot += 1

    # a slot start in RESYNC before its jump is done: the slot is dropped and reported late
    for _ in range(200):
        re_items.append([0, re_tag(slot + 8, 5, 17), 0, 0])
    desc_items.append([0, descriptor(rng, slot, 1, 1), len(re_items) - 60])
    re_items += slot_items(rng, slot, 1, 0.0)
    notes["late_slots"] += 1
    slot += 1

    # two more normal slots
    for index in range(2):
        nsym = rng.randrange(1, 5)
        desc_items.append([0, descriptor(rng, slot, index & 1, nsym)])
        re_items += slot_items(rng, slot, nsym, 0.1)
        slot += 1

    # lost slot: the next slot's DMRS pair 0 drops its descriptor and starts late from the second
    desc_items.append([0, descriptor(rng, slot, 1, 2)])
    desc_items.append([0, descriptor(rng, slot + 1, 0, 1)])
    items = slot_items(rng, slot + 1, 1, 0.0)
    items[0][0] = 400
    re_items += items
    notes["late_slots"] += 1
    slot += 2

    # a whole stray slot ahead of the head costs the head alone, whose own pairs then keep the queue
    desc_items.append([0, descriptor(rng, slot, 1, 1)])
    desc_items.append([0, descriptor(rng, slot + 1, 0, 1)])
    items = slot_items(rng, slot + 4, 1, 0.0)
    items[0][0] = 400
    re_items += items + slot_items(rng, slot, 1, 0.0) + slot_items(rng, slot + 1, 1, 0.0)
    slot += 2

    # slot cut short in data symbol 2, the second's slot starts on its DMRS pair 0 and is not late
    desc_items.append([0, descriptor(rng, slot, 1, 3)])
    desc_items.append([0, descriptor(rng, slot + 1, 0, 2)])
    items = slot_items(rng, slot, 3, 0.0)
    items[0][0] = 400
    re_items += items[:2 * 96 + 20] + slot_items(rng, slot + 1, 2, 0.0)
    slot += 2

    # data symbol before its DMRS while a slot is expected, then the slot itself
    nsym = 1
    desc_items.append([0, descriptor(rng, slot, 0, nsym)])
    items = slot_items(rng, slot, nsym, 0.0)
    re_items += [[300, re_tag(slot, 1, 0), 0, 0]] + items
    slot += 1

    # reset in mid slot, then the streams resynchronise on the next descriptors
    nsym = 3
    desc_items.append([0, descriptor(rng, slot, 0, nsym)])
    notes["reset_item"] = len(re_items) + 150
    re_items += slot_items(rng, slot, nsym, 0.0)
    slot += 1
    for index in range(3):
        nsym = rng.randrange(1, 4)
        desc_items.append([0, descriptor(rng, slot, index & 1, nsym)])
        re_items += slot_items(rng, slot, nsym, 0.05)
        slot += 1

    total = 14000
    for cycle in range(total):
        control.append([1, 1 if cycle < 4 else 0])
    return re_items, desc_items, control, notes, throughput_items


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 11
    with ThreadPoolExecutor(2) as pool:
        results = list(pool.map(lambda sbg: run_variant(seed, sbg), (16, 8, 24)))
    print("PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


def run_variant(seed, sbg):
    rng = random.Random(seed)
    build_dir = os.path.join(BUILD, "sbg%d" % sbg)
    os.makedirs(build_dir, exist_ok=True)
    re_items, desc_items, control, notes, throughput_items = build(rng)

    # credit drops after the sustained part, reset placed by a first pass below
    credit_draw = [rng.random() < 0.8 for _ in control]

    def write_files(reset_cycle, credit_from):
        for cycle in range(len(control)):
            control[cycle][1] = 1 if cycle < 4 or reset_cycle <= cycle < reset_cycle + 8 else 0
            control[cycle][0] = 1 if cycle < credit_from or credit_draw[cycle] else 0
        with open(os.path.join(build_dir, "ingest_re.txt"), "w") as handle:
            for gap, tag, lane0, lane1 in re_items:
                handle.write("%d %04x %012x %012x\n" % (gap, tag, lane0, lane1))
        with open(os.path.join(build_dir, "ingest_desc.txt"), "w") as handle:
            for item in desc_items:
                gap, word = item[0], item[1]
                after = item[2] if len(item) > 2 else 0
                handle.write("%d %d %017x\n" % (gap, after, word))
        with open(os.path.join(build_dir, "ingest_control.txt"), "w") as handle:
            for credit, reset in control:
                handle.write("%d %d\n" % (credit, reset))

    rtl = os.path.join(ROOT, "rtl")
    here = os.path.dirname(os.path.abspath(__file__))
    sources = [os.path.join(rtl, "eq_pkg.sv"), os.path.join(rtl, "clock_gate.sv"),
               os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv"), os.path.join(rtl, "eq_ingest.sv"), os.path.join(rtl, "eq_resync.sv"),
               os.path.join(here, "ingest_tb.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
                    "--top-module", "ingest_tb", "-DBUILD_DIR=\"%s\"" % build_dir, "-DJUMP_CYCLES=%d" % JUMP_CYCLES, "-DSUBBANDS=%d" % sbg,
                    "--Mdir", os.path.join(build_dir, "obj"), "-j", "2"] + sources, check=True, stdout=subprocess.DEVNULL)

    def run():
        subprocess.run([os.path.join(build_dir, "obj", "Vingest_tb")], check=True, stdout=subprocess.DEVNULL)
        events = {}
        with open(os.path.join(build_dir, "ingest_log.txt")) as handle:
            for row in handle:
                parts = row.split()
                events.setdefault(int(parts[1]), []).append(parts)
        return events

    # first pass finds where the traffic sections fall
    write_files(10 ** 9, 10 ** 9)
    events = run()
    transfers = [c for c in sorted(events) for e in events[c] if e[0] == "R"]
    sustained_end = transfers[throughput_items - 1]
    write_files(10 ** 9, sustained_end + 1)
    events = run()
    transfers = [c for c in sorted(events) for e in events[c] if e[0] == "R"]
    reset_cycle = transfers[notes["reset_item"]] - 3
    write_files(reset_cycle, sustained_end + 1)
    events = run()

    model = Ingest(sbg)
    failures = []
    last_dmrs = []                  # cycle of each slot's last DMRS pair since the reset
    closest = 1 << 30
    counts = dict(early=0, transfers=0, dmrs=0, data=0, error=0, drop=0, start=0, late=0, stall=0, jumps=0)
    issued = []
    late_since_start = 0
    error_cycles = []
    deferred = None
    held_context = None
    error_pulses = []
    late_pulses = []
    late_cycles = []
    due_jump = None
    drop_jumps = set()
    drops = 0
    held_c_init = None
    previous_control = {cycle: control[cycle][0] for cycle in range(len(control))}
    for cycle in sorted(events):
        rows = events[cycle]
        kinds = {row[0]: row for row in rows}
        if "F" in kinds:
            if int(kinds["F"][1]):
                failures.append("jump requested while the engine was busy")
            continue
        # the stand-in logs J one cycle after the O row of the same jump
        if "J" in kinds and cycle - 1 not in drop_jumps:
            failures.append("cycle %d: jump requested over a done jump without a drop" % cycle)
        if "Z" in kinds:
            model.reset()
            issued = []
        outcome = None
        if "R" in kinds:
            counts["transfers"] += 1
            # control line k is applied after edge k + 1, so a transfer at edge c follows credit line c - 3
            if not previous_control.get(cycle - 3, 1):
                failures.append("cycle %d: transfer without credit" % cycle)
            head = model.queue[0] if model.queue else None
            jump_done = kinds["R"][5] == "1" and head is not None and bool(issued) and issued[-1] == head["c_init"]
            second = model.queue[1] if len(model.queue) > 1 else None
            second_done = kinds["R"][5] == "1" and second is not None and bool(issued) and issued[-1] == second["c_init"]
            outcome = model.accept(int(kinds["R"][2], 16), jump_done)
            if outcome["error"]:
                error_cycles.append(cycle + 2)
            # from release 1.3 a drop makes the new head's jump due, and a start from the second is held for it
            if outcome["error"] and len(model.queue) < len(head_queue(head, second)):
                due_jump = model.queue[0]["c_init"] if model.queue and model.queue[0]["c_init"] not in issued else None
                drops += 1
            if outcome["start"] and outcome["error"]:
                outcome["late"] = True
                if not second_done:
                    late_cycles.append(cycle + 2)
            if outcome["late"]:
                counts["early"] += 1
            counts[outcome["kind"]] += 1
            lane0 = int(kinds["R"][3], 16)
            lane1 = int(kinds["R"][4], 16)
        if "D" in kinds:
            model.push(int(kinds["D"][2], 16))
        if "V" in kinds and cycle <= sustained_end and counts["start"] >= 1:
            counts["stall"] += 1
        if "G" in kinds and kinds["G"][2] != "1":
            failures.append("cycle %d: slot started before its jump was done" % cycle)

        out = kinds.get("O")
        got = dict()
        if out:
            values = out[2:]
            names = ["dmrs_valid", "dmrs_pair", "dmrs_data", "dmrs_last", "slot_dmrs_start", "dmrs_source", "dmrs_slot",
                     "dmrs_k0", "dmrs_start_symbol", "dmrs_nsym", "data_valid", "data_symbol", "data_pair", "data_lane0",
                     "data_lane1", "data_entry", "data_tag", "data_accept", "slot_data_start", "ctx_source", "ctx_rv",
                     "ctx_new_block", "ctx_modulation", "ctx_llr_scale", "jump_start", "jump_c_init", "jump_k0",
                     "tag_error", "late_descriptor"]
            hexes = {"dmrs_data", "data_lane0", "data_lane1", "data_tag", "jump_c_init"}
            got = {name: int(value, 16 if name in hexes else 10) for name, value in zip(names, values)}
            got["slot_config_take"] = int(values[34])
            if got["jump_start"]:
                counts["jumps"] += 1
                issued.append(got["jump_c_init"])
                if due_jump is not None:
                    drop_jumps.add(cycle)
                    if got["jump_c_init"] != due_jump:
                        failures.append("cycle %d: jump after a drop is not for the new head" % cycle)
                due_jump = None
            if got["late_descriptor"]:
                counts["late"] += 1
                late_pulses.append(cycle)
                late_since_start += 1
                if late_since_start > 1:
                    failures.append("cycle %d: late descriptor counted twice for one slot" % cycle)

        if got.get("tag_error"):
            error_pulses.append(cycle)
        expected = dict(dmrs_valid=0, data_valid=0, slot_dmrs_start=0, slot_data_start=0, data_accept=0)
        if outcome:
            kind = outcome["kind"]
            if kind == "dmrs":
                expected.update(dmrs_valid=1, dmrs_pair=outcome["pair"], dmrs_data=lane0,
                                dmrs_last=int(outcome["pair"] == 95), slot_dmrs_start=int(outcome["start"]))
                if outcome["start"]:
                    counts["start"] += 1
                    late_since_start = 0
                    head = outcome["descriptor"]
                    expected.update(dmrs_source=head["source"], dmrs_slot=head["slot"], dmrs_k0=head["k0"],
                                    dmrs_start_symbol=head["start_symbol"], dmrs_nsym=head["nsym"])
                    if outcome["error"]:
                        held_c_init = head["c_init"]
                    elif head["c_init"] not in issued:
                        failures.append("cycle %d: slot started without its jump" % cycle)
            if kind == "data":
                expected.update(data_valid=1, data_accept=1, data_symbol=outcome["symbol"], data_pair=outcome["pair"],
                                data_lane0=lane0, data_lane1=lane1, data_entry=outcome["entry"], data_tag=outcome["tag"],
                                slot_data_start=int(outcome["data_start"]))
                if outcome["data_start"]:
                    context = outcome["context"]
                    expected.update(ctx_source=context["source"], ctx_rv=context["rv"],
                                    ctx_new_block=context["new_block"], ctx_modulation=context["modulation"],
                                    ctx_llr_scale=context["llr_scale"])
        # a start held for its jump leaves when the jump is done
        if outcome and outcome["late"]:
            deferred = expected
            expected = dict(dmrs_valid=0, slot_dmrs_start=0)
        elif deferred and got.get("slot_dmrs_start"):
            expected = deferred
            deferred = None
            if held_c_init is not None and held_c_init not in issued:
                failures.append("cycle %d: slot started from the second without its jump" % cycle)
            held_c_init = None
        # the slot configuration is taken in the cycle after DMRS pair 0 is accepted, also for a held start
        expected["slot_config_take"] = int(bool(outcome and outcome["start"]))
        for name, value in expected.items():
            if got.get(name, 0) != value:
                failures.append("cycle %d: %s is %s, expected %s" % (cycle, name, got.get(name), value))

        # The tracker keeps the settings of two slots, so a slot's last subbands, up to 7 cycles behind its last
        # DMRS pair, must be in before the start after next.
        if "Z" in kinds:
            last_dmrs = []
        if got.get("slot_dmrs_start"):
            if len(last_dmrs) >= 2:
                closest = min(closest, cycle - last_dmrs[-2])
                if cycle - last_dmrs[-2] < DMRS_CLEARANCE:
                    failures.append("cycle %d: slot start %d cycles after the DMRS symbol of the slot two before" % (
                        cycle, cycle - last_dmrs[-2]))
            last_dmrs.append(cycle)
        elif got.get("dmrs_valid") and last_dmrs:
            last_dmrs[-1] = cycle

        # the slot context changes only at a slot's first data pair, and holds in every other cycle
        if got.get("slot_data_start"):
            held_context = {name: got[name] for name in CONTEXT_FIELDS}
        elif got and held_context:
            for name, value in held_context.items():
                if got[name] != value:
                    failures.append("cycle %d: %s changed to %d outside a first data pair" % (cycle, name, got[name]))

    # status pulses leave two cycles after the pair
    if error_pulses != [c for c in error_cycles if c <= max(events)]:
        failures.append("tag error pulses at %s, expected %s" % (error_pulses[:6], error_cycles[:6]))
    missing = [c for c in late_cycles if c not in late_pulses and c <= max(events)]
    if missing:
        failures.append("no late pulse for starts from the second at %s" % missing[:6])
    if due_jump is not None:
        failures.append("no jump after the last drop")
    if drops < 3:
        failures.append("only %d descriptors dropped, expected at least 3" % drops)
    if counts["stall"]:
        failures.append("%d stall cycles in sustained traffic" % counts["stall"])
    if counts["late"] != notes["late_slots"]:
        failures.append("%d late descriptors reported, expected %d" % (counts["late"], notes["late_slots"]))
    if counts["error"] < 2:
        failures.append("expected tag errors are missing")
    for line in failures[:12]:
        print(line)
    print("ingest SBG %d: a slot start lies at least %d cycles after the last DMRS pair two slots before" % (
        sbg, closest))
    print("ingest SBG %d: %d transfers (%d DMRS, %d data, %d dropped, %d tag errors), %d slots, %d jumps, "
          "%d late (%d slot starts before the jump), %d sustained stalls, reset at cycle %d: %s" % (
              sbg, counts["transfers"], counts["dmrs"], counts["data"], counts["drop"], counts["error"], counts["start"],
              counts["jumps"], counts["late"], counts["early"], counts["stall"], reset_cycle,
              "pass" if not failures else "%d failures" % len(failures)))
    return not failures


if __name__ == "__main__":
    sys.exit(main())
