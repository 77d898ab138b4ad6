#!/usr/bin/env bash
# Infrastructure unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/infra
mkdir -p "$build"
cd "$root"

rtl=rtl
failures=0

# Lint the units on their own
for unit in tai_clock_gate tai_sync tai_reset_sync tai_sram_256x128 tai_sram_256x64 tai_sram_256x256 \
            tai_sram_64x256 tai_mbist tai_tap tai_test_ctrl tai_csr tai_csr_sync tai_ring_node; do
  echo "lint $unit"
  if ! verilator --lint-only -Wall --top-module "$unit" -y "$rtl" -y "$rtl/models" -y tests/models "$rtl/$unit.sv"; then
    echo "FAIL lint $unit"
    failures=$((failures + 1))
  fi
done

# Build one testbench
build_bench() {
  local bench=$1
  shift
  echo "build $bench"
  verilator --binary --timing -Wall -Wno-INITIALDLY -Wno-UNUSEDSIGNAL -j 4 --top-module "$bench" \
    -Mdir "$build/$bench" "tests/unit/infra/$bench.sv" "$@" > "$build/$bench.build.log" 2>&1 || {
    cat "$build/$bench.build.log"
    echo "FAIL build $bench"
    return 1
  }
}

# Run one testbench and require its PASS line
run_bench() {
  local bench=$1
  local label=$2
  shift 2
  local log=$build/$bench.$label.log
  echo "run  $bench $label $*"
  if ! timeout 300 "$build/$bench/V$bench" "$@" > "$log" 2>&1; then
    echo "FAIL $bench $label: simulator exit status"
    failures=$((failures + 1))
  elif grep -q "^FAIL" "$log" || ! grep -q "^PASS $bench" "$log"; then
    grep "^FAIL" "$log" || true
    echo "FAIL $bench $label"
    failures=$((failures + 1))
  else
    grep -E "^PASS|^BIST" "$log"
  fi
}

sram="$rtl/tai_sram_256x128.sv $rtl/tai_sram_256x64.sv $rtl/tai_sram_256x256.sv $rtl/tai_sram_64x256.sv $rtl/models/*.sv"

build_bench tb_clock_gate "$rtl/tai_clock_gate.sv" tests/models/ICGx1_ASAP7_75t_R.sv || failures=$((failures + 1))
build_bench tb_mbist "$rtl/tai_mbist.sv" $sram || failures=$((failures + 1))
build_bench tb_csr "$rtl/tai_csr.sv" || failures=$((failures + 1))
build_bench tb_ring "$rtl/tai_ring_node.sv" "$rtl/tai_csr_sync.sv" "$rtl/tai_csr.sv" "$rtl/tai_sync.sv" \
  "$rtl/tai_reset_sync.sv" || failures=$((failures + 1))
build_bench tb_test "$rtl/tai_tap.sv" "$rtl/tai_test_ctrl.sv" "$rtl/tai_mbist.sv" $sram "$rtl/tai_sync.sv" \
  "$rtl/tai_reset_sync.sv" || failures=$((failures + 1))

run_bench tb_clock_gate plain
run_bench tb_mbist good
run_bench tb_mbist record0 +sram_fault=u_sram_record0:0 +expect_macro=0 +expect_address=0
run_bench tb_mbist tcp1 +sram_fault=u_sram_tcp1:5 +expect_macro=3 +expect_address=5
run_bench tb_mbist key1 +sram_fault=u_sram_key1:200 +expect_macro=5 +expect_address=200
run_bench tb_mbist inject1 +sram_fault=u_sram_inject1:63 +expect_macro=9 +expect_address=63
run_bench tb_csr plain
run_bench tb_ring plain
run_bench tb_test good
run_bench tb_test ivh1 "+sram_fault=g_key[3].u_sram:77" +expect_macro=7 +expect_address=77

if [ "$failures" -ne 0 ]; then
  echo "FAIL infrastructure unit tests: $failures failures"
  exit 1
fi
echo "PASS infrastructure unit tests"
