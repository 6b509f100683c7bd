#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit_d/register_port
mkdir -p $out
iverilog -g2012 -o $out/sim.vvp \
  rtl/eq_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/eq_register_port.sv \
  sim/ICGx1_ASAP7_75t_R.sv tests/unit/register_port/register_port_tb.sv
vvp -n $out/sim.vvp | tee $out/sim.log
grep -q '^PASS register_port' $out/sim.log
