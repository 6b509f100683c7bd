#!/usr/bin/env python3
import csv
import sys

HEADER = ["endpoint", "slack_ps", "arrival_ps", "required_ps", "startpoint",
          "launch_clock_net", "capture_clock_net", "cells", "masters"]
FRACTIONS = [("min", 0.0), ("p1", 0.01), ("p5", 0.05), ("p50", 0.5), ("p95", 0.95), ("max", 1.0)]
THRESHOLDS = [0, 5, 10, 15, 20]


def load(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != HEADER:
            sys.exit(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(round(fraction * (len(ordered) - 1)))]


def kind(endpoint):
    pin = endpoint.rpartition("/")[2]
    return pin if pin in ("D", "SI") else "SRAM"


def distribution(label, entries):
    if not entries:
        print(f"{label:22s} {0:6d}")
        return
    shifts = [entry["shift"] for entry in entries]
    arrival = percentile([entry["arrival_shift"] for entry in entries], 0.5)
    required = percentile([entry["required_shift"] for entry in entries], 0.5)
    print(f"{label:22s} {len(entries):6d} " + " ".join(f"{percentile(shifts, f):7.2f}" for _, f in FRACTIONS)
          + f" {arrival:7.2f} {required:7.2f}")


if len(sys.argv) not in (3, 4):
    sys.exit("usage: hold_compare.py TREE_CSV FINAL_CSV [UNREPAIRED_CSV]")
estimated = load(sys.argv[1])
routed = load(sys.argv[2])

# MATCHING
counts = {"timed in both": 0, "same cells and masters": 0, "same cells, other masters": 0,
          "other cells": 0, "untimed in either": 0, "missing in routed": 0}
matched = []
for endpoint, early in estimated.items():
    late = routed.get(endpoint)
    if late is None:
        counts["missing in routed"] += 1
        continue
    if early["slack_ps"] == "" or late["slack_ps"] == "":
        counts["untimed in either"] += 1
        continue
    counts["timed in both"] += 1
    if early["cells"] != late["cells"]:
        counts["other cells"] += 1
        continue
    if early["masters"] != late["masters"]:
        counts["same cells, other masters"] += 1
        continue
    counts["same cells and masters"] += 1
    same_leaf = early["launch_clock_net"] != "" and early["launch_clock_net"] == early["capture_clock_net"]
    matched.append({
        "endpoint": endpoint,
        "kind": kind(endpoint),
        "same_leaf": same_leaf,
        "leaf_kept": (early["launch_clock_net"], early["capture_clock_net"])
        == (late["launch_clock_net"], late["capture_clock_net"]),
        "estimated": float(early["slack_ps"]),
        "routed": float(late["slack_ps"]),
        "shift": float(late["slack_ps"]) - float(early["slack_ps"]),
        "arrival_shift": float(late["arrival_ps"]) - float(early["arrival_ps"]),
        "required_shift": float(late["required_ps"]) - float(early["required_ps"]),
    })

print(f"endpoints: estimated {len(estimated)}, routed {len(routed)}")
for key, value in counts.items():
    print(f"  {key}: {value}")
print(f"  matched with the same clock nets at both ends in both runs: {sum(e['leaf_kept'] for e in matched)}")
print()

# SHIFT DISTRIBUTION
classes = [
    ("SI, same leaf", lambda e: e["kind"] == "SI" and e["same_leaf"]),
    ("SI, other leaf or port", lambda e: e["kind"] == "SI" and not e["same_leaf"]),
    ("SI, all", lambda e: e["kind"] == "SI"),
    ("D", lambda e: e["kind"] == "D"),
    ("SRAM", lambda e: e["kind"] == "SRAM"),
    ("D + SRAM", lambda e: e["kind"] != "SI"),
    ("all", lambda e: True),
]
header = (f"{'class':22s} {'count':>6s} " + " ".join(f"{label:>7s}" for label, _ in FRACTIONS)
          + f" {'arr p50':>7s} {'req p50':>7s}")
print("routed minus estimated hold slack (ps), matched endpoints")
print(header)
for label, test in classes:
    distribution(label, [e for e in matched if test(e)])
print()

# Long paths carry large slack and large shifts, so the shift near the margin is shown by slack band
print("the same by estimated slack band (ps)")
print(header)
bands = [(-1e9, 20), (20, 30), (30, 50), (50, 100), (100, 1e9)]
for label, test in [classes[0], classes[1], classes[5]]:
    for low, high in bands:
        band = f"{'' if low < -1e8 else int(low)}..{'' if high > 1e8 else int(high)}"
        distribution(f"{label} {band}", [e for e in matched if test(e) and low <= e["estimated"] < high])
print()


# MARGINS
# Observed: every matched endpoint at or above the margin keeps routed slack >= 0, and an endpoint below it
# is taken as buffered up to it. Shift: a path repaired to exactly the margin survives the worst shift seen.
def observed_margin(entries, allowed):
    failing = sorted((e["estimated"] for e in entries if e["routed"] < 0), reverse=True)
    return None if len(failing) <= allowed else failing[allowed] + 0.01


for label, test in [classes[0], classes[1], classes[5], classes[6]]:
    group = [e for e in matched if test(e)]
    shifts = [e["shift"] for e in group]
    near = [e["shift"] for e in group if e["estimated"] < 50]
    allowed = int(0.001 * len(group))
    margins = [observed_margin(group, 0), observed_margin(group, allowed)]
    text = ["none needed" if m is None else f"{m:.2f}" for m in margins]
    print(f"{label}: {len(group)} matched, {sum(e['routed'] < 0 for e in group)} with routed slack < 0")
    print(f"  observed margin: all {text[0]}, all but the worst {allowed}: {text[1]}")
    print(f"  shift margin, every endpoint:      worst {-min(shifts):6.2f}, 0.1% {-percentile(shifts, 0.001):6.2f}")
    if near:
        print(f"  shift margin, estimated < 50 ps:   worst {-min(near):6.2f}, 0.1% {-percentile(near, 0.001):6.2f}"
              f" ({len(near)} endpoints)")
    for e in sorted(group, key=lambda e: e["shift"])[:3]:
        print(f"    {e['endpoint']}: estimated {e['estimated']:.2f}, routed {e['routed']:.2f},"
              f" arrival {e['arrival_shift']:+.2f}, required {e['required_shift']:+.2f}")
print()

# ROUTED VIOLATIONS, EVERY ENDPOINT
negative = sorted(((float(row["slack_ps"]), endpoint) for endpoint, row in routed.items()
                   if row["slack_ps"] != "" and float(row["slack_ps"]) < 0))
print(f"routed endpoints with hold slack < 0: {len(negative)}")
for slack, endpoint in negative[:5]:
    print(f"  {endpoint}: routed {slack:.2f}, estimated {estimated[endpoint]['slack_ps']}")
print()

# TREE-STAGE COUNTS
def threshold_counts(title, rows):
    print(title)
    print(f"{'class':22s} {'timed':>6s} " + " ".join(f"{'<' + str(t):>6s}" for t in THRESHOLDS))
    for label, test in [
            ("SI, same leaf", lambda e, r: kind(e) == "SI" and r["launch_clock_net"] == r["capture_clock_net"] != ""),
            ("SI, other leaf or port", lambda e, r: kind(e) == "SI" and not r["launch_clock_net"] == r["capture_clock_net"] != ""),
            ("SI", lambda e, r: kind(e) == "SI"), ("D", lambda e, r: kind(e) == "D"),
            ("SRAM", lambda e, r: kind(e) == "SRAM"), ("all", lambda e, r: True)]:
        slacks = [float(row["slack_ps"]) for endpoint, row in rows.items() if row["slack_ps"] != "" and test(endpoint, row)]
        print(f"{label:22s} {len(slacks):6d} " + " ".join(f"{sum(s < t for s in slacks):6d}" for t in THRESHOLDS))
    print()


threshold_counts("tree-stage endpoints with estimated hold slack below the threshold, after the tree-stage repair",
                 estimated)
if len(sys.argv) == 4:
    threshold_counts("the same with the holdN buffers removed again", load(sys.argv[3]))
