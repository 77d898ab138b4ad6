#!/usr/bin/env bash
# Back-end unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/backend"
out="$root/build/backend"
seed="${SEED:-1}"
mkdir -p "$out"

echo "backend: writing cases (seed $seed)"
python3 "$here/backend_cases.py" --out "$out/cases" --seed "$seed"

echo "backend: building the bench"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module backend_tb -Mdir "$out/obj" -o backend_tb \
    "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
    "$root/rtl/tai_clock_gate.sv" \
    "$root/rtl/tai_context.sv" \
    "$root/rtl/tai_verdict.sv" \
    "$root/rtl/tai_inject.sv" \
    "$root/rtl/tai_egress.sv" \
    "$here/backend_sram.sv" \
    "$here/backend_alert_stub.sv" \
    "$here/backend_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

echo "backend: running"
"$out/obj/backend_tb" +cases="$out/cases" +verilator+seed+"$seed"
