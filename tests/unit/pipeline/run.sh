#!/bin/sh
# Build and run the pipeline unit testbench
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/pipeline"
mkdir -p "$work"

echo "generating cases"
python3 "$here/gen_pipeline_cases.py" "$work" --seed "${SEED:-1}"

echo "building with verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pipeline -Mdir "$work/obj" -o tb_pipeline \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/tai_clock_gate.sv" \
  "$root/rtl/models/fakeram_256x128.sv" \
  "$root/rtl/models/fakeram_256x64.sv" \
  "$root/rtl/tai_sram_256x128.sv" \
  "$root/rtl/tai_sram_256x64.sv" \
  "$root/rtl/tai_ingress.sv" \
  "$root/rtl/tai_session.sv" \
  "$root/rtl/tai_tcp_tracker.sv" \
  "$root/rtl/tai_record_tracker.sv" \
  "$root/rtl/tai_cutter.sv" \
  "$root/rtl/tai_pipeline.sv" \
  "$here/tb_pipeline.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

echo "running"
"$work/obj/tb_pipeline" +cases="$work" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"
