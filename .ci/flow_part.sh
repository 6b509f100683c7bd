#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export TERM=${TERM:-xterm}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BUILD=${BUILD:-$PWD/build/flow_ci}
start=$(date +%s)

make place

# CHECKS ON THE PLACED DESIGN, side by side
# Each check writes its own log; every one must end with status 0, and a failed one shows its log's end.
checks=$BUILD/checks
mkdir -p $checks
declare -A jobs
run_check() {
    local name=$1; shift
    "$@" > $checks/$name.log 2>&1 &
    jobs[$name]=$!
}
run_check vt_mix make vt-mix
for mode in func signoff_func shift; do
    run_check placed_$mode env CHECK_MODE=$mode CHECK_ODB=$BUILD/placed.odb CHECK_LOG_DIR=$checks \
        openroad -exit -no_init -threads 4 scripts/check_placed.tcl
done
# Floorplan and scan targets, and the check's three bad cases
run_check check_floorplan make check-floorplan
run_check check_floorplan_bad make check-floorplan-bad
# Sign-off early: a failed early run exits non-zero, and nothing short of PARTIAL is accepted.
run_check early signoff run signoff/sapodilla_eq.toml --early $BUILD/placed.odb

failed=0
for name in vt_mix placed_func placed_signoff_func placed_shift check_floorplan check_floorplan_bad early; do
    if wait ${jobs[$name]}; then
        echo "$name: passed ($(tail -n 1 $checks/$name.log))"
    else
        echo "$name: FAILED"; grep -m 20 FAIL $checks/$name.log || true; tail -n 5 $checks/$name.log; failed=1
    fi
done
grep -q "SIGNOFF PARTIAL" $checks/early.log || { echo "early: no SIGNOFF PARTIAL"; failed=1; }
[ $failed -eq 0 ]

echo "flow part took $(( ($(date +%s) - start) / 60 )) minutes"
