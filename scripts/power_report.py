#!/usr/bin/env python3
import json
import re
import sys
import tomllib
from collections import defaultdict

# GROUPS
# Cells are grouped by master and by the names the flow gives them. Clock-tree buffers and the builder's dummy
# loads are named clkbuf_*, clkload* and delaybuf_* by the tree builder and post_cts.tcl, hold buffers hold*,
# port buffers input*/output* and scan_*_buffer.
GROUPS = [
    ("SRAMs", lambda name, cell: cell.startswith("fakeram")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda name, cell: re.match(r"(clkbuf_|clkload|delaybuf_)", name) is not None),
    ("registers", lambda name, cell: re.match(r"(SDFH|DFF|DHL|DLL)", cell) is not None),
    ("hold buffers", lambda name, cell: re.fullmatch(r"hold\d+", name) is not None),
    ("port buffers", lambda name, cell: re.fullmatch(r"(input|output)\d+|scan_(in|out)\d+_buffer", name) is not None),
    ("taps, fill and decap", lambda name, cell: re.match(r"(TAPCELL|FILLER|DECAP)", cell) is not None),
    ("repair buffers", lambda name, cell: cell.startswith("BUF")),
    ("other logic", lambda name, cell: True),
]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"power report: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: power_report.py INSTANCES_TSV REPORT_JSON LIMITS_TOML")
    table_path, report_path, limits_path = sys.argv[1:]

    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        signoff_mw = figures["power_mw"]
        with open(limits_path, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
        lines = open(table_path).read().splitlines()
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")

    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table_path} has no instance table header")

    # SUMS
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    leakage = defaultdict(float)
    macros = defaultdict(int)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leak, total = (float(value) * 1e3 for value in fields[2:6])
            if len(fields) != 6 or abs(internal + switching + leak - total) > 1e-9 + 1e-6 * abs(total):
                raise ValueError
        except (IndexError, ValueError):
            fail(f"unparsed line {number}: {line!r}")
        group = next(label for label, test in GROUPS if test(name, cell))
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        entry[4] += total
        if group == "SRAMs":
            macros[cell] += 1
            leakage["SRAM"] += leak
        else:
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            leakage[FLAVOURS[match.group(1)] if match else "other"] += leak

    # SRAM FIGURES
    # Sign-off adds the specification's figure for each SRAM to its Liberty power.
    added_mw = 0.0
    for cell, count in macros.items():
        if cell not in macro_mw:
            fail(f"no specification figure for the SRAM {cell}")
        added_mw += count * macro_mw[cell]
    table_mw = sum(entry[4] for entry in groups.values())
    if abs(table_mw + added_mw - signoff_mw) > 0.005 * signoff_mw:
        fail(f"instances ({table_mw:.3f} mW) and SRAM figures ({added_mw:.3f} mW) do not add up to sign-off's "
             f"{signoff_mw:.3f} mW")

    # REPORT
    print(f"{'group':22s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}  mW")
    for label, _ in GROUPS:
        count, internal, switching, leak, total = groups[label]
        print(f"{label:22s} {count:8d} {internal:9.3f} {switching:9.3f} {leak:8.3f} {total:8.3f}")
    sram_mw = groups["SRAMs"][4]
    logic_mw = table_mw - sram_mw
    print()
    print(f"leakage by flavour: " + ", ".join(f"{key} {value:.3f}" for key, value in sorted(leakage.items())) + " mW")
    print(f"sign-off power:                           {signoff_mw:8.3f} mW")
    print(f"  SRAMs by their Liberty:                 {sram_mw:8.3f} mW")
    print(f"  SRAMs by the specification's figures:   {added_mw:8.3f} mW (added by sign-off)")
    print(f"  everything but the SRAMs:               {logic_mw:8.3f} mW")
    print(f"block with the SRAMs at the specification's figures: {logic_mw + added_mw:8.3f} mW")


main()
