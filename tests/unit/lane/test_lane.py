import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.fixed import to_signed, to_unsigned  # noqa: E402
from model.lane import lane_re  # noqa: E402

BUILD = ROOT / "build" / "unit_a" / "lane"
RTL = [ROOT / "rtl" / "clock_gate.sv", ROOT / "rtl" / "eq_mrc_lane.sv"]
BENCH = [ROOT / "sim" / "ICGx1_ASAP7_75t_R.sv", Path(__file__).parent / "tb_eq_mrc_lane.sv"]
EST_EDGE = 2
LEAD_EDGE = 5
OUT_EDGE = 7


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | to_unsigned(value, width)
    return word


def random_case(rng):
    corner = rng.random()
    if corner < 0.1:
        level = rng.choice([-2048, 2047])
        y = [level] * 4
        est = [rng.choice([-2048, 2047]) for _ in range(4)] + [65535]
        entry = (rng.choice([-2048, 2047]), rng.choice([-2048, 2047]), 4095)
    elif corner < 0.15:
        y = [-2048] * 4
        est = [-2048] * 4 + [rng.randrange(1 << 16)]
        entry = (-2048, -2048, 4095)
    else:
        y = [rng.randrange(-2048, 2048) for _ in range(4)]
        est = [rng.randrange(-2048, 2048) for _ in range(4)] + [rng.randrange(1 << 16)]
        entry = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(4096))
    return tuple(y), tuple(est), entry


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    count = 4000
    cycles = count * 2 + 16
    rows = [dict(valid=0, tag=0, y=(0,) * 4, entry=(0, 0, 0), est=None) for _ in range(cycles)]
    expected = []

    # STIMULUS
    cycle = 0
    for index in range(count):
        cycle += 1 if rng.random() < 0.7 else rng.randrange(1, 4)
        y, est, entry = random_case(rng)
        tag = rng.randrange(1 << 16)
        rows[cycle].update(valid=1, tag=tag, y=y, entry=entry)
        rows[cycle + EST_EDGE]["est"] = est
        expected.append((cycle, tag, lane_re(y, est, entry)))
    rows = rows[:cycle + OUT_EDGE + 2]

    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "vectors.hex", "w") as handle:
        for row in rows:
            est = row["est"] or tuple(rng.randrange(1 << 12) for _ in range(4)) + (rng.randrange(1 << 16),)
            word = pack([(row["valid"], 1), (row["tag"], 16)]
                        + [(value, 12) for value in reversed(row["y"])]
                        + [(row["entry"][2], 12), (row["entry"][1], 12), (row["entry"][0], 12)]
                        + [(est[4], 16)] + [(value, 12) for value in reversed(est[:4])])
            handle.write(f"{word:042x}\n")

    # BUILD AND RUN
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-O2",
                    "--top-module", "tb_eq_mrc_lane", "-Mdir", str(BUILD / "obj")]
                   + [str(path) for path in RTL + BENCH],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([str(BUILD / "obj" / "Vtb_eq_mrc_lane"), f"+vectors={BUILD / 'vectors.hex'}",
                    f"+results={BUILD / 'results.txt'}", f"+rows={len(rows)}"],
                   check=True, stdout=subprocess.DEVNULL)

    # COMPARE
    leads = []
    outputs = []
    for line in open(BUILD / "results.txt"):
        fields = line.split()
        if fields[0] == "lead":
            leads.append((int(fields[1]), int(fields[2], 16)))
        else:
            outputs.append((int(fields[1]), int(fields[2], 16),
                            to_signed(int(fields[3], 16), 18), to_signed(int(fields[4], 16), 18),
                            int(fields[5], 16)))
    errors = 0
    if len(outputs) != len(expected) or len(leads) != len(expected):
        print(f"count mismatch: {len(outputs)} outputs, {len(leads)} leads, {len(expected)} expected")
        errors += 1
    for (cycle, tag, result), lead, output in zip(expected, leads, outputs):
        want = (cycle + OUT_EDGE - 1, tag) + result
        if output != want or lead != (cycle + LEAD_EDGE - 1, tag):
            errors += 1
            if errors < 10:
                print(f"mismatch: want {want} got {output}, lead {lead}")
    print(f"lane: {len(expected)} REs, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
