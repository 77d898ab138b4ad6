# Routing stage session

source flow/platform.tcl
source flow/clock_rules.tcl
set build $::env(BUILD_DIR)

# Share of each layer's tracks kept from the global router
set layer_adjustments {M2 0.35 M3-M7 0.20}

# Open a database with the clock tree built, at SS and FF
proc open_session {odb} {
    global platform_dir dont_use_cells hold_cells signal_layers clock_layers layer_adjustments
    read_views {slow fast}
    read_db $odb
    set ::clock_tree_built 1
    read_tree_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_dont_use $hold_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
