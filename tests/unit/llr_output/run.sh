#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit_d/llr_output
mkdir -p $out
iverilog -g2012 -o $out/sim.vvp \
  rtl/clock_gate.sv rtl/eq_llr_output.sv \
  sim/ICGx1_ASAP7_75t_R.sv tests/unit/llr_output/llr_output_tb.sv
vvp -n $out/sim.vvp | tee $out/sim.log
grep -q '^PASS llr_output' $out/sim.log
