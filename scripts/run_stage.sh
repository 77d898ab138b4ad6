#!/bin/bash
# Run one flow step into its log

# Print the step's summary lines and its wall time, or the end of its log
# when it fails.
name=$1
shift
logs=${BUILD_DIR:-build/flow}/logs
mkdir -p "$logs" "${BUILD_DIR:-build/flow}/reports"
echo "Stage $name"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
    tail -40 "$logs/$name.log"
    echo "Stage $name failed, see $logs/$name.log"
    exit 1
fi
grep -E '^[A-Z][a-z]+: ' "$logs/$name.log" || true
# The stage's wall time, for the run records
echo "Time: $name $(( $(date +%s) - start )) s" | tee -a "$logs/$name.log"
