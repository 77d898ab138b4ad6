# Hold repair against the global routes' parasitics
#
# The clock tree stage repairs hold on estimated wires; the global route
# stage repairs setup against the global routes. This stage repairs hold
# against the global routes too, at both corners, before detailed routing,
# so that the routed block does not depend on the ECO stage for hold.

source flow/platform.tcl
source flow/clock_rules.tcl
set build $::env(BUILD_DIR)

read_views {slow fast}
read_db $build/grt.odb
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.20

proc slack_summary {label} {
    puts [format "Timing: %s, setup WNS %.1f ps, hold WNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

estimate_parasitics -global_routing
slack_summary "global route, before hold repair"

# Hold with the scan enable free, as in the clock tree stage, so that the
# chains' shift paths are repaired with the functional ones; the delay cells
# are allowed here alone
global_route -start_incremental
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
slack_summary "hold"
write_db $build/hold.odb
