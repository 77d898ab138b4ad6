#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${CI_JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, keep its log and count the result
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# Accept a sign-off run only with its own verdict line and exit code
signoff_step() {
    local out=$1
    shift
    signoff run signoff/grossular_tai.toml "$@" -j "$jobs" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" || return 1
    return "$status"
}

# Check the model and the generated cases
step model_self_test python3 model/tai_model.py --self-test
step cases_reproduced bash -c 'python3 tests/cases/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# Run the unit testbenches
step unit_crypto tests/unit/crypto/run.sh
step unit_backend tests/unit/backend/run.sh
step unit_infra tests/unit/infra/run.sh
step unit_pipeline tests/unit/pipeline/run.sh

# Run the sign-off command on the sources
mkdir -p build/signoff
step signoff_function signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants

# Run the flow through global placement with its own checks
step flow_to_placement make ci-flow NUM_THREADS="$jobs"
step signoff_early signoff_step build/signoff/ci_early --early build/flow/place.odb
step scan_chains make stitch NUM_THREADS="$jobs"

# Show that every own check fails on its bad input
step own_checks_fail tests/checks/run.sh
step chain_check_fails tests/checks/bad_chains.sh

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
