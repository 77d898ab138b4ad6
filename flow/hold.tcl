# Hold repair against the global routes' parasitics
#
# The clock tree stage repairs hold on estimated wires; the global route
# stage repairs setup against the global routes. This stage repairs hold
# against the global routes too, at both corners, before detailed routing,
# so that the routed block does not depend on the ECO stage for hold.

source flow/session.tcl
open_session $build/grt.odb
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

proc slack_summary {label} {
    puts [format "Timing: %s, setup WNS %.1f ps, hold WNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

estimate_parasitics -global_routing
slack_summary "global route, before hold repair"

# Hold with the scan enable free and the crossings between ring_clk and clk
# timed, as in the clock tree stage, so that the chains' shift paths and the
# scan enable's paths are repaired with the functional ones; the delay cells
# are allowed here alone
global_route -start_incremental
allow_hold_delay_cells
shift_hold_view 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
shift_hold_view 0
set_dont_use $hold_cells

# Pad the hold and input buffers as in the clock tree stage
set_placement_padding -instances [get_cells {hold* input*}] -left 2 -right 2
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
slack_summary "hold"
shift_hold_view 1
slack_summary "hold, in the hold view (scan enable free, shift crossings timed, ports from the first and last registers)"
shift_hold_view 0
write_db $build/hold.odb
