#!/bin/bash
# Scan shift simulation of the stitched netlist

source "$(dirname "$0")/netlist_sim.sh"

echo "sim: scan shift on $NETLIST with $CHAINS"
require_tools
require_files "$NETLIST" "$CHAINS"
build_netlist "$NETLIST" "$SIM_DIR/netlist.v"
compile_netlist_bench tests/netlist/scan_shift_tb.sv "$SIM_DIR/scan_shift.vvp"
run_bench "$SIM_DIR/scan_shift.vvp" "$SIM_DIR/scan_shift.log" "+chains=$CHAINS" || fail "scan shift failed"
echo "PASS"
