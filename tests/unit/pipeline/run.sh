#!/bin/sh
# Build and run the pipeline unit testbench over a few seeds
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="${WORK:-$root/build/pipeline}"
seeds="${SEEDS:-1 2 3 4}"
mkdir -p "$work"

echo "building with verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pipeline -Mdir "$work/obj" -o tb_pipeline \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/tai_clock_gate.sv" \
  "$root/rtl/models/tai_sram_model.sv" \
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

failed=0
for seed in $seeds; do
  echo "seed $seed: generating cases"
  mkdir -p "$work/seed$seed"
  python3 "$here/gen_pipeline_cases.py" "$work/seed$seed" --seed "$seed"
  echo "seed $seed: running"
  "$work/obj/tb_pipeline" +cases="$work/seed$seed" > "$work/seed$seed/run.log" 2>&1 || true
  grep -v "^- " "$work/seed$seed/run.log"
  if ! grep -q "^PASS" "$work/seed$seed/run.log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "pipeline unit test FAILED"
  exit 1
fi
echo "pipeline unit test passed"
