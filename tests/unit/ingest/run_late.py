#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder, the build goes next to it")
    rtl = parser.parse_args().rtl.absolute()
    build_dir = rtl.parent / "build" / "unit_b" / "ingest_late"
    build_dir.mkdir(parents=True, exist_ok=True)
    sources = [rtl / "eq_pkg.sv", rtl / "clock_gate.sv", ROOT / "sim/ICGx1_ASAP7_75t_R.sv", rtl / "eq_ingest.sv",
               rtl / "eq_resync.sv", ROOT / "tests/unit/ingest/late_tb.sv"]
    # Icarus warns about every constant select in an always_comb, so its messages are printed only for a failed build
    build = subprocess.run(["iverilog", "-g2012", "-s", "late_tb", "-o", str(build_dir / "sim.vvp")]
                           + [str(s) for s in sources], capture_output=True, text=True)
    (build_dir / "compile.log").write_text(build.stderr)
    if build.returncode != 0:
        print(build.stderr.strip())
        return 1
    result = subprocess.run(["vvp", "-n", str(build_dir / "sim.vvp")], capture_output=True, text=True, timeout=120)
    print(result.stdout.strip())
    return 0 if result.returncode == 0 and "PASS" in result.stdout.split() else 1


if __name__ == "__main__":
    sys.exit(main())
