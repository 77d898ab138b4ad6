# ECO stage: detailed route of the repaired block, in a session of its own so
# that the router has the memory that the route stage has

source flow/platform.tcl
source flow/eco_common.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/eco_groute.odb
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Every signal wire is destroyed and the block routed again from the global
# routes, as in the route stage (flow/eco_common.tcl says why)
destroy_signal_wires $block
detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter $::env(DRT_ITERATIONS) \
    -verbose 1
puts "Route: ECO detailed route left [detailed_route_num_drvs] violations"
write_db $build/eco.odb
