#!/bin/bash
# Memory BIST simulation of the stitched netlist

source "$(dirname "$0")/netlist_sim.sh"

# The fault run names one macro instance and a decimal word address
fault=${BIST_FAULT:-u_sram_key1:200}

echo "sim: BIST on $NETLIST"
require_tools
require_files "$NETLIST"
build_netlist "$NETLIST" "$SIM_DIR/netlist.v"
compile_netlist_bench tests/netlist/bist_tb.sv "$SIM_DIR/bist.vvp"

echo "sim: BIST on good memories"
run_bench "$SIM_DIR/bist.vvp" "$SIM_DIR/bist_good.log" +expect=pass || fail "BIST failed on good memories"

echo "sim: BIST with a stuck bit at $fault"
run_bench "$SIM_DIR/bist.vvp" "$SIM_DIR/bist_fault.log" "+sram_fault=$fault" "+expect=$fault" \
    || fail "BIST did not name the fault at $fault"
echo "PASS"
