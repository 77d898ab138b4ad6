#!/bin/bash
# Reset simulations of the RTL and the stitched netlist

source "$(dirname "$0")/netlist_sim.sh"

require_tools
require_files tests/netlist/reset_x_tb.sv tests/netlist/test_exit_tb.sv rtl/*.sv rtl/models/*.sv tests/models/ICGx1_ASAP7_75t_R.sv

# RTL, with the behavioural clock gate in place of the cell
echo "sim: four-state reset on the RTL"
iverilog -g2012 -o "$SIM_DIR/reset_x_rtl.vvp" -s reset_x_tb tests/netlist/reset_x_tb.sv \
    rtl/*.sv rtl/models/*.sv tests/models/ICGx1_ASAP7_75t_R.sv > "$SIM_DIR/reset_x_rtl.vvp.log" 2>&1 \
    || { head -20 "$SIM_DIR/reset_x_rtl.vvp.log"; fail "RTL compile failed"; }
run_bench "$SIM_DIR/reset_x_rtl.vvp" "$SIM_DIR/reset_x_rtl.log" || fail "four-state reset failed on the RTL"

# Test-mode exit on the RTL, which forces the ring side as a scan load leaves it
echo "sim: test-mode exit on the RTL"
iverilog -g2012 -o "$SIM_DIR/test_exit_rtl.vvp" -s test_exit_tb -I tests/netlist tests/netlist/test_exit_tb.sv \
    rtl/*.sv rtl/models/*.sv tests/models/ICGx1_ASAP7_75t_R.sv > "$SIM_DIR/test_exit_rtl.vvp.log" 2>&1 \
    || { head -20 "$SIM_DIR/test_exit_rtl.vvp.log"; fail "RTL compile failed"; }
run_bench "$SIM_DIR/test_exit_rtl.vvp" "$SIM_DIR/test_exit_rtl.log" || fail "test-mode exit failed on the RTL"

# Netlist
echo "sim: four-state reset on $NETLIST"
require_files "$NETLIST"
build_netlist "$NETLIST" "$SIM_DIR/netlist.v"
compile_netlist_bench tests/netlist/reset_x_tb.sv "$SIM_DIR/reset_x.vvp"
run_bench "$SIM_DIR/reset_x.vvp" "$SIM_DIR/reset_x.log" || fail "four-state reset failed on the netlist"
echo "PASS"
