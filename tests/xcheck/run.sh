#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/unit_d/xcheck
mkdir -p $out

if ! iverilog -g2012 -s xcheck_tb -o $out/sim.vvp \
  rtl/eq_pkg.sv $(ls rtl/*.sv | grep -v eq_pkg.sv) sim/*.sv tests/xcheck/xcheck_tb.sv 2> $out/compile.log; then
  cat $out/compile.log
  exit 1
fi

# plusargs go to the bench (+no_compute_reset)
timeout 60 vvp -n $out/sim.vvp "$@" | tee $out/sim.log
grep -q '^PASS xcheck' $out/sim.log
