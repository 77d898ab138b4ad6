# Detailed route

source flow/platform.tcl
source flow/macro_pin_clearance.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/hold.odb
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put the SRAMs' pins on the M4 tracks and keep the M5 tracks off them
puts "Route: [align_macro_pins_y [ord::get_db_block]]"
puts "Route: [align_macro_pins [ord::get_db_block]]"

# Free the M5 tracks along the SRAMs' pin edges: 2.2 um on either side of the
# pins, over each macro and its 2 um keep-out
puts "Route: [clear_macro_pin_edges [ord::get_db_block] 2.2 2.0]"

# The number of search and repair iterations is the make variable
# DRT_ITERATIONS, which is part of the stage key
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter $::env(DRT_ITERATIONS) \
    -drc_report_iter_step 5 \
    -verbose 1
set markers [detailed_route_num_drvs]
puts "Route: detailed route left $markers violations"
write_db $build/route.odb
