#!/bin/bash
# Bad-input tests of the chain check

# The chain check must fail, naming the fault, on copies of the chain file
# with one chain 2% longer than the others, a refused flop on a chain and a
# lockup latch missing at a clock change.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/flow}
odb=${ODB:-$build/stitch.odb}
chains=${CHAINS:-$build/chains.txt}
out=build/checks/chains
openroad="openroad -no_init -exit -threads ${NUM_THREADS:-4}"
mkdir -p "$out"
failures=0

for file in "$odb" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "checks: $file is missing, run the stitch stage first"
        exit 1
    fi
done

# Lengthen chain 0 by 2%, taking two flops from the end of each of the next chains
length=$(awk '$1 == "chain" { chain = $2 } $1 == "length" && chain == 0 { print $2 }' "$chains")
moved=$(( 2 * ((length + 99) / 100) ))
awk -v moved="$moved" '
    FNR == NR {
        if ($1 == "chain") { chain = $2 }
        if ($1 == "cell") { cells[chain, count[chain]++] = $0 }
        next
    }
    $1 == "chain" {
        chain = $2
        seen = 0
        take = (chain > 0 && 2 * chain <= moved) ? 2 : 0
    }
    $1 == "cell" && chain > 0 { seen++; if (seen > count[chain] - take) { next } }
    $1 == "tail" && chain == 0 {
        for (donor = 1; 2 * donor <= moved; donor++) {
            print cells[donor, count[donor] - 2]
            print cells[donor, count[donor] - 1]
        }
    }
    $1 == "length" && chain == 0 { $2 += moved; $4 += moved }
    $1 == "length" && take > 0 { $2 -= take; $4 -= take }
    { print }
' "$chains" "$chains" > "$out/long_chain.txt"

# Put the key-clear flag at the head of chain 2
awk '$1 == "chain" { chain = $2 }
     $1 == "length" && chain == 2 { $2 += 1; $4 += 1 }
     { print }
     $1 == "scan_out" && chain == 2 { print "cell u_test_ctrl.kc_flag_reg clk inverting" }' "$chains" \
    > "$out/refused_flop.txt"

# Drop the first lockup latch
awk '$1 == "lockup" && !dropped { dropped = 1; next } { print }' "$chains" > "$out/missing_lockup.txt"

declare -A expected=(
    [long_chain]="% longer than the shortest"
    [refused_flop]="refused flop u_test_ctrl.kc_flag_reg is on chain 2"
    [missing_lockup]="with no lockup latch"
)
for case in long_chain refused_flop missing_lockup; do
    echo "checks: check_chains on $case"
    if cmp -s "$chains" "$out/$case.txt"; then
        echo "checks: could not make the bad input for $case"
        failures=$((failures + 1))
        continue
    fi
    if ODB=$odb CHAINS=$out/$case.txt $openroad scripts/check_chains.tcl > "$out/$case.log" 2>&1; then
        echo "checks: check_chains passed a bad input ($case)"
        failures=$((failures + 1))
    elif grep -qF "${expected[$case]}" "$out/$case.log"; then
        grep -F "${expected[$case]}" "$out/$case.log" | head -1
        echo "checks: check_chains failed as it must"
    else
        echo "checks: check_chains failed without naming the fault, see $out/$case.log"
        failures=$((failures + 1))
    fi
done
# Move one scan flop's scan enable onto a net of its own
echo "checks: check_chains on scan_enable_off"
cat > "$out/scan_enable_off.tcl" <<EOT
read_db $odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[string match SDFH* [[\$inst getMaster] getName]]} {
        set iterm [\$inst findITerm SE]
        \$iterm disconnect
        \$iterm connect [odb::dbNet_create \$block bad_scan_enable]
        puts "moved the scan enable of [\$inst getName]"
        break
    }
}
write_db $out/scan_enable_off.odb
EOT
if ! $openroad "$out/scan_enable_off.tcl" > "$out/scan_enable_off_make.log" 2>&1; then
    echo "checks: could not make the bad input for scan_enable_off"
    failures=$((failures + 1))
elif ODB=$out/scan_enable_off.odb CHAINS=$chains $openroad scripts/check_chains.tcl > "$out/scan_enable_off.log" 2>&1; then
    echo "checks: check_chains passed a bad input (scan_enable_off)"
    failures=$((failures + 1))
elif grep -qF "has its scan enable off" "$out/scan_enable_off.log"; then
    grep -F "has its scan enable off" "$out/scan_enable_off.log" | head -1
    echo "checks: check_chains failed as it must"
else
    echo "checks: check_chains failed without naming the fault, see $out/scan_enable_off.log"
    failures=$((failures + 1))
fi
exit $failures
