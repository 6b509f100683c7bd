#!/usr/bin/env python3
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import cordic  # noqa: E402

BUILD = ROOT / "build" / "unit_c" / "cordic"
COUNT = 60000


def operations(rng):
    special = [(0, 0), (-32768, 0), (0, -32768), (-32768, -32768), (32767, 32767), (-1, 0), (0, 1), (-32768, 32767)]
    for x, y in special:
        yield cordic.VECTORING, x, y, 0
    for angle in (0, 16384, -16384, -32768, 16383, -16385, 8192, 1, -1):
        yield cordic.ROTATION, 0, angle, 0
    for noise in (1, 2, 15, 16, 17, 255, 256, 4095, 65535):
        mantissa, exponent = cordic.normalize(noise)
        yield cordic.LINEAR, mantissa, 0, exponent
    while True:
        kind = rng.randrange(3)
        if kind == cordic.VECTORING:
            scale = rng.choice([0, 0, 0, 4, 10, 14])
            yield kind, rng.randint(-32768, 32767) >> scale, rng.randint(-32768, 32767) >> scale, 0
        elif kind == cordic.ROTATION:
            yield kind, 0, rng.randint(-32768, 32767), 0
        else:
            mantissa, exponent = cordic.normalize(rng.randint(1, 65535) >> rng.randrange(16) or 1)
            yield kind, mantissa, 0, exponent


def expected(mode, x, y, exponent):
    if mode == cordic.VECTORING:
        return cordic.vector(x, y) & 0xFFFF
    if mode == cordic.ROTATION:
        cos, sin = cordic.rotate(y)
        return ((sin & 0xFFF) << 12) | (cos & 0xFFF)
    return cordic.linear(x, exponent)


def main():
    rng = random.Random(7)
    BUILD.mkdir(parents=True, exist_ok=True)
    lines = []
    for _, (mode, x, y, exponent) in zip(range(COUNT), operations(rng)):
        word = (mode << 60) | ((x & 0xFFFF) << 44) | ((y & 0xFFFF) << 28) | (exponent << 24)
        word |= expected(mode, x, y, exponent)
        lines.append(f"{word:016x}")
    (BUILD / "cordic_vectors.hex").write_text("\n".join(lines) + "\n")

    sources = [ROOT / "sim/ICGx1_ASAP7_75t_R.sv", ROOT / "rtl/clock_gate.sv",
               ROOT / "rtl/eq_cordic.sv", ROOT / "tests/unit/cordic/cordic_tb.sv"]
    subprocess.run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", "8", "--top-module", "cordic_tb", f"+define+VECTOR_DIR=\"{BUILD}\"",
                    "--Mdir", str(BUILD / "obj"), "-o", "cordic_tb"] + [str(s) for s in sources],
                   check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(BUILD / "obj" / "cordic_tb")], capture_output=True, text=True)
    print(result.stdout.strip())
    return 0 if "PASS" in result.stdout else 1


if __name__ == "__main__":
    sys.exit(main())
