#!/usr/bin/env bash
# Crypto group unit test at every GHASH digit width
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CRYPTO_BUILD:-$root/build/crypto}
seed=${SEED:-1}
digits=${DIGITS:-"16 32 64"}
sources=(
    "$root/rtl/tai_aes_sbox.sv"
    "$root/rtl/tai_aes_key.sv"
    "$root/rtl/tai_aes.sv"
    "$root/rtl/tai_ghash.sv"
    "$root/rtl/tai_alert.sv"
    "$root/tests/unit/crypto/tb_crypto.sv"
)

echo "run.sh: writing vectors to $out"
python3 "$root/tests/unit/crypto/gen_vectors.py" --out "$out" --seed "$seed"

status=0
for digit in $digits; do
    echo "run.sh: building GHASH_DIGIT=$digit"
    verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module tb_crypto -GGHASH_DIGIT="$digit" \
        --Mdir "$out/obj_$digit" -o tb_crypto "${sources[@]}" > "$out/build_$digit.log" 2>&1 || {
        echo "run.sh: build failed, see $out/build_$digit.log"
        status=1
        continue
    }
    echo "run.sh: running GHASH_DIGIT=$digit"
    "$out/obj_$digit/tb_crypto" +vectors="$out" | tee "$out/run_$digit.log"
    if ! grep -q "^PASS tb_crypto" "$out/run_$digit.log"; then
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "run.sh: PASS at GHASH_DIGIT $digits"
else
    echo "run.sh: FAIL"
fi
exit "$status"
