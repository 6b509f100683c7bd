import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.demapper import demap, pack_llr  # noqa: E402
from model.fixed import to_unsigned  # noqa: E402

BUILD = ROOT / "build" / "unit_a" / "demapper"
RTL = [ROOT / "rtl" / "clock_gate.sv", ROOT / "rtl" / "eq_demapper.sv"]
BENCH = [ROOT / "sim" / "ICGx1_ASAP7_75t_R.sv", Path(__file__).parent / "tb_eq_demapper.sv"]
OUT_LABEL = 7
NUM_LIMIT = 1 << 21
WEIGHT_CORNERS = [0, 1, 2, 3, 2047, 2048, 2049, 4095, 4096, 4097, (1 << 20) - 1, 1 << 19, (1 << 19) + 1]


def random_case(rng):
    choice = rng.random()
    if choice < 0.1:
        weight = rng.choice(WEIGHT_CORNERS)
    else:
        weight = rng.randrange(1 << rng.randrange(1, 21))
    if choice < 0.3 or rng.random() < 0.2:
        num_i = rng.choice([rng.randrange(-NUM_LIMIT, NUM_LIMIT), -NUM_LIMIT, NUM_LIMIT - 1])
        num_q = rng.randrange(-NUM_LIMIT, NUM_LIMIT)
    else:
        num_i = max(-NUM_LIMIT, min(NUM_LIMIT - 1, rng.randrange(-2600, 2600) * weight // 4096))
        num_q = max(-NUM_LIMIT, min(NUM_LIMIT - 1, rng.randrange(-2600, 2600) * weight // 4096))
    return num_i, num_q, weight


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    rows = [None] * 4
    expected = []
    context = (0, 0)

    # SEGMENTS PER MODULATION AND SCALE
    for modulation in range(4):
        for llr_scale in [0, 1, 17, 40, 63]:
            rows += [context + (None,)] * 12
            context = (modulation, llr_scale)
            for index in range(400):
                case = random_case(rng)
                tag = rng.randrange(1 << 16)
                rows.append((modulation, llr_scale, (tag,) + case))
                expected.append((len(rows) - 1 + OUT_LABEL, tag, pack_llr(demap(*case, modulation, llr_scale))))
                if rng.random() < 0.2:
                    rows.append((modulation, llr_scale, None))
    rows += [context + (None,)] * 12

    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "vectors.hex", "w") as handle:
        for index, row in enumerate(rows):
            if row is None:
                row = (0, 0, None)
            modulation, llr_scale, data = row
            valid = data is not None
            tag, num_i, num_q, weight = data if valid else (0, 0, 0, 0)
            fields = [(1 if index < 4 else 0, 1), (modulation, 2), (llr_scale, 6), (valid, 1), (tag, 16),
                      (num_i, 22), (num_q, 22), (weight, 20)]
            word = 0
            for value, width in fields:
                word = (word << width) | to_unsigned(value, width)
            handle.write(f"{word:023x}\n")

    # BUILD AND RUN
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-O2",
                    "--top-module", "tb_eq_demapper", "-Mdir", str(BUILD / "obj")]
                   + [str(path) for path in RTL + BENCH],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([str(BUILD / "obj" / "Vtb_eq_demapper"), f"+vectors={BUILD / 'vectors.hex'}",
                    f"+results={BUILD / 'results.txt'}", f"+rows={len(rows)}"],
                   check=True, stdout=subprocess.DEVNULL)

    # COMPARE
    outputs = []
    for line in open(BUILD / "results.txt"):
        fields = line.split()
        outputs.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    errors = 0
    if len(outputs) != len(expected):
        print(f"count mismatch: {len(outputs)} outputs, {len(expected)} expected")
        errors += 1
    for want, got in zip(expected, outputs):
        if want != got:
            errors += 1
            if errors < 10:
                print(f"mismatch: want {want[0]} {want[1]:04x} {want[2]:012x} got {got[0]} {got[1]:04x} {got[2]:012x}")
    saturated = sum(1 for _, _, word in expected if any(((word >> (6 * k)) & 63) in (31, 32) for k in range(8)))
    print(f"demapper: {len(expected)} REs, {saturated} with a clamped LLR, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
