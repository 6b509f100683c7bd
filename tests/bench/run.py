#!/usr/bin/env python3
"""Top-level bench runs that neither sign-off configuration holds, since each takes at most twelve."""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUNS = ("lost_cut_dmrs_end", "lost_cut_config", "lost_cut_loop", "lost_cut_dmrs_inflight")
MODELS = ("sim/fakeram7_128x64.sv", "sim/fakeram_256x128.sv", "sim/ICGx1_ASAP7_75t_R.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder, the build goes next to it")
    parser.add_argument("--run", action="append", help="a run of the bench, by default every run listed here")
    args = parser.parse_args()
    rtl = args.rtl.absolute()
    build = rtl.parent / "build" / "bench_extra"
    build.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design_resync.json").read_text())
    sources = [ROOT / name for name in MODELS]
    sources += [rtl / pathlib.Path(name).name for name in design["files"]]
    sources += [ROOT / name for name in design["bench"]["files"]]
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--timescale", design["bench"]["timescale"], "--top-module", design["bench"]["top"],
                    "--Mdir", str(build / "obj"), "-o", "bench"] + [str(source) for source in sources],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    passed = True
    for run in args.run or RUNS:
        result = subprocess.run([str(build / "obj" / "bench"), f"+test={run}", f"+period_ns={period}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=600)
        lines = result.stdout.strip().splitlines()
        verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "no verdict")
        print(f"{run}: {verdict}")
        if verdict != "BENCH PASS" or result.returncode != 0:
            for line in lines[:6]:
                print(f"  {line}")
            passed = False
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
