#!/usr/bin/env python3
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit_b" / "ingest_late"


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = ["rtl/eq_pkg.sv", "rtl/clock_gate.sv", "sim/ICGx1_ASAP7_75t_R.sv", "rtl/eq_ingest.sv", "rtl/eq_resync.sv",
               "tests/unit/ingest/late_tb.sv"]
    # Icarus warns about every constant select in an always_comb, so its messages are printed only for a failed build
    build = subprocess.run(["iverilog", "-g2012", "-s", "late_tb", "-o", str(BUILD / "sim.vvp")]
                           + [str(ROOT / s) for s in sources], capture_output=True, text=True)
    (BUILD / "compile.log").write_text(build.stderr)
    if build.returncode != 0:
        print(build.stderr.strip())
        return 1
    result = subprocess.run(["vvp", "-n", str(BUILD / "sim.vvp")], capture_output=True, text=True, timeout=120)
    print(result.stdout.strip())
    return 0 if result.returncode == 0 and "PASS" in result.stdout.split() else 1


if __name__ == "__main__":
    sys.exit(main())
