#!/bin/bash
# Bad-input tests of the netlist simulations

# Each simulation must fail, naming the fault, on an input broken on purpose:
# a chain file with a wrong length, a BIST expectation one word off, a key
# flop left out of the clear and an unknown value on a control output. Pass
# one or more of scan, bist, key and reset to run only those.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/flow}
netlist=${NETLIST:-$build/stitch.v}
chains=${CHAINS:-$build/chains.txt}
out=build/checks/netlist
mkdir -p "$out"
cases=${*:-scan bist key reset}
failures=0

for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "checks: $file is missing, run the stitch stage first"
        exit 1
    fi
done

# Run one simulation that must fail with a given message in its log
expect_failure() {
    local name=$1
    local message=$2
    shift 2
    echo "checks: $name on a bad input"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "checks: $name passed a bad input, see $out/$name.log"
        failures=$((failures + 1))
    elif grep -qF "$message" "$out/$name.log"; then
        grep -F "$message" "$out/$name.log" | head -1
        echo "checks: $name failed as it must"
    else
        echo "checks: $name failed without naming the fault, see $out/$name.log"
        failures=$((failures + 1))
    fi
}

for case in $cases; do
    case $case in
    scan)
        # Declare chain 3 one flop longer than it is
        awk '$1 == "chain" { chain = $2 }
             $1 == "length" && chain == 3 { $2 = $2 + 1; $4 = $4 + 1 }
             { print }' "$chains" > "$out/chains_wrong_length.txt"
        expect_failure scan_shift "ERROR: chain 3 shift" \
            env NETLIST="$netlist" CHAINS="$out/chains_wrong_length.txt" SIM_DIR="$out/scan" scripts/sim_scan_shift.sh
        ;;
    bist)
        # Expect the stuck bit one word away from where it is
        expect_failure bist "expected macro 1 address 34" \
            env NETLIST="$netlist" SIM_DIR="$out/bist" bash -c 'source scripts/netlist_sim.sh
                build_netlist "$NETLIST" "$SIM_DIR/netlist.v"
                compile_netlist_bench tests/netlist/bist_tb.sv "$SIM_DIR/bist.vvp"
                run_bench "$SIM_DIR/bist.vvp" "$SIM_DIR/bist.log" +sram_fault=u_sram_rec1:33 +expect=u_sram_rec1:34'
        ;;
    key)
        # Let one key bit hold its value while the key clear runs
        awk -v flop='\\u_context.key_q[255]_reg ' -v clear='\\u_test_ctrl.key_clear_reg ' '
            function pin_net(line, pin) {
                if (match(line, "\\." pin "\\([^)]*\\)")) {
                    return substr(line, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
                }
                return ""
            }
            FNR == NR {
                if (index($0, flop)) { target = 1 }
                if (index($0, clear)) { source = 1 }
                if (target && pin_net($0, "D") != "") { flop_d = pin_net($0, "D") }
                if (target && pin_net($0, "QN") != "") { flop_qn = pin_net($0, "QN") }
                if (source && pin_net($0, "QN") != "") { clear_qn = pin_net($0, "QN") }
                if ($0 ~ /\);$/) { target = 0; source = 0 }
                next
            }
            index($0, flop) { inside = 1 }
            inside && pin_net($0, "D") != "" { sub("\\.D\\([^)]*\\)", ".D(broken_hold_d)") }
            inside && $0 ~ /\);$/ { inside = 0 }
            /^endmodule/ && flop_d != "" && flop_qn != "" && clear_qn != "" {
                print " INVx1_ASAP7_75t_R broken_hold_q (.A(" flop_qn "), .Y(broken_hold_q));"
                print " INVx1_ASAP7_75t_R broken_hold_clear (.A(" clear_qn "), .Y(broken_hold_clear));"
                print " AO22x1_ASAP7_75t_R broken_hold_mux (.A1(broken_hold_clear), .A2(broken_hold_q), .B1(" clear_qn "), .B2(" flop_d "), .Y(broken_hold_d));"
                added = 1
            }
            { print }
            END { if (!added) { exit 1 } }
        ' "$netlist" "$netlist" > "$out/netlist_key_kept.v"
        if [ $? -ne 0 ]; then
            echo "checks: could not break the key clear in a copy of $netlist"
            failures=$((failures + 1))
            continue
        fi
        expect_failure key_clear "u_context.key_q[255]_reg holds 1" \
            env NETLIST="$out/netlist_key_kept.v" CHAINS="$chains" SIM_DIR="$out/key" scripts/sim_key_clear.sh
        ;;
    reset)
        # Drive out_tlast from a flop whose data input is left open
        awk '!done && /\.Y\(out_tlast\)/ { sub(/\.Y\(out_tlast\)/, ".Y(broken_x_cut)"); done = 1 }
             /^endmodule/ && done { print " DFFHQNx1_ASAP7_75t_R broken_x (.CLK(clk), .D(broken_x_open), .QN(out_tlast));" }
             { print }
             END { if (!done) { exit 1 } }' "$netlist" > "$out/netlist_x_tlast.v"
        if [ $? -ne 0 ]; then
            echo "checks: could not find the out_tlast driver in $netlist"
            failures=$((failures + 1))
            continue
        fi
        expect_failure reset_x "unknown at" \
            env NETLIST="$out/netlist_x_tlast.v" SIM_DIR="$out/reset" scripts/sim_reset_x.sh
        ;;
    *)
        echo "checks: no netlist case named $case"
        failures=$((failures + 1))
        ;;
    esac
done
exit $failures
