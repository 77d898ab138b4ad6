#!/bin/bash
# Bad-input tests of the clock tree and hold buffer checks

# Each check must fail, naming the fault, on a copy of the database after
# the clock tree stage that breaks its rule.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/flow}
odb=${ODB:-$build/cts.odb}
out=build/checks/clock
openroad="openroad -no_init -exit -threads ${NUM_THREADS:-4}"
mkdir -p "$out"
if [ ! -f "$odb" ]; then
    echo "checks: $odb is missing, run make cts first"
    exit 1
fi

failures=0
declare -A expected=(
    [hold_buffers]="hold buffer area"
    [clock_tree]="insertion delay"
)
for check in hold_buffers clock_tree; do
    echo "checks: $check on a bad input"
    bad=$out/bad_$check.odb
    if ! ODB=$odb BAD_ODB=$bad $openroad tests/checks/bad_$check.tcl > "$out/bad_$check.log" 2>&1; then
        echo "checks: could not make the bad input for $check, see $out/bad_$check.log"
        failures=$((failures + 1))
        continue
    fi
    if ODB=$bad CORNER=slow $openroad scripts/check_$check.tcl > "$out/check_$check.log" 2>&1; then
        echo "checks: check_$check passed a bad input"
        failures=$((failures + 1))
    elif grep -q "${expected[$check]}" "$out/check_$check.log"; then
        grep -F "${expected[$check]}" "$out/check_$check.log" | head -1
        echo "checks: check_$check failed as it must"
    else
        echo "checks: check_$check failed without naming the fault, see $out/check_$check.log"
        failures=$((failures + 1))
    fi
done
exit $failures
