#!/bin/bash
# Own checks on the final database

# Runs every check, prints its summary and counts the failures, so that one
# failing check does not hide the others
set -u
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/flow}
odb=$build/final.odb
openroad="openroad -no_init -exit -threads ${NUM_THREADS:-4}"
out=build/checks/final
mkdir -p "$out"
[ -f "$odb" ] || { echo "checks: $odb is missing"; exit 1; }

failures=0
run_check() {
    local name=$1
    shift
    echo "checks: $name"
    if env "$@" > "$out/$name.log" 2>&1; then
        grep -E '^(Chains|Hold buffers|SLVT|Clock tree|Utilization):' "$out/$name.log"
    else
        grep -E '^(Chains|Hold buffers|SLVT|Clock tree|Utilization):|Error' "$out/$name.log"
        echo "checks: $name FAILED"
        failures=$((failures + 1))
    fi
}
run_check utilization ODB="$build/place.odb" $openroad scripts/check_utilization.tcl
run_check chains ODB="$odb" CHAINS="$build/chains.txt" $openroad scripts/check_chains.tcl
run_check hold_buffers ODB="$odb" $openroad scripts/check_hold_buffers.tcl
run_check slvt ODB="$odb" $openroad scripts/check_slvt.tcl
run_check clock_tree_slow ODB="$odb" CORNER=slow $openroad scripts/check_clock_tree.tcl
run_check clock_tree_fast ODB="$odb" CORNER=fast $openroad scripts/check_clock_tree.tcl
echo "checks: $failures of 6 failed"
exit $failures
