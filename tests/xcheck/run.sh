#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/unit_d/xcheck
mkdir -p $out
iverilog -g2012 -s xcheck_tb -o $out/sim.vvp \
  rtl/eq_pkg.sv $(ls rtl/*.sv | grep -v eq_pkg.sv) sim/*.sv \
  tests/xcheck/ICGx1_ASAP7_75t_R.sv tests/xcheck/xcheck_tb.sv
vvp -n $out/sim.vvp | tee $out/sim.log
grep -q '^PASS xcheck' $out/sim.log
