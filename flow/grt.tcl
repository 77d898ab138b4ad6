# Global route, then repair against the routed wires

source flow/session.tcl
open_session $build/cts.odb

# Buffer the qualified scan enable. The functional constraints, which the
# stages read, hold scan_en at 0 by case analysis, so no earlier slew repair
# sees its net of about 21,000 pins.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {2000 400}
puts "Route: scan enable buffered, [llength [[[ord::get_db_block] findNet test_en] getITerms]] pins left on its first net"

# Route with congestion allowed, so that a congested block still reaches the
# detailed router; the final congestion report in the log gives the overflow,
# which the runs record, and the congestion map is kept
pin_access
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair setup against the global routes' parasitics, then route what moved.
# Hold is repaired against the same parasitics in the hold stage that
# follows (flow/hold.tcl), which can be restarted on its own.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
# The repair runs without its threshold voltage swaps: with delay cells in
# the database (runs HB hold trial and Delay cell pass) repair_timing -setup
# crashed with signal 11 while it set up its moves, with the delay cells
# held or not, and without the swaps it ran
puts "Route: [fix_hold_delay_cells 1] delay cells held through the setup repair"
repair_timing -setup -repair_tns 100 -skip_vt_swap
fix_hold_delay_cells 0
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "Timing: grt, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $build/grt.odb
