#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export TERM=${TERM:-xterm}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BUILD=${BUILD:-$PWD/build/flow_ci}
start=$(date +%s)

make place
make vt-mix

# PLACED DESIGN
checks=$BUILD/checks
mkdir -p $checks
for mode in func signoff_func shift; do
    CHECK_MODE=$mode CHECK_ODB=$BUILD/placed.odb CHECK_LOG_DIR=$checks \
        openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/check_placed.tcl > $checks/placed_$mode.log 2>&1 \
        || { grep FAIL $checks/placed_$mode.log | head -20; tail -5 $checks/placed_$mode.log; exit 1; }
    tail -1 $checks/placed_$mode.log
done

# FLOORPLAN AND SCAN TARGETS
make check-floorplan
make check-floorplan-bad

# SIGN-OFF EARLY
# A failed early run exits non-zero, and nothing short of PARTIAL is accepted.
signoff run signoff/sapodilla_eq.toml --early $BUILD/placed.odb | tee $checks/early.log
grep -q "SIGNOFF PARTIAL" $checks/early.log

echo "flow part took $(( ($(date +%s) - start) / 60 )) minutes"
