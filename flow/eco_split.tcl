# ECO stage: the load split of flow/eco_split_plan.tcl, put into the routed
# database and routed
#
# Each planned buffer is added beside the centre of its loads, which move
# from the old net to the buffer's output. The new buffers alone are
# legalized (every other cell is locked meanwhile), the split nets are
# routed globally inside the block's global routes, and the whole block is
# routed in detail again from its guides, as in the ECO stage's route. The
# session reads no parasitics, so that the wires are written as the router
# left them.

source flow/platform.tcl
source flow/eco_common.tcl
source flow/eco_rules.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/eco.odb
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

set plan [open $build/eco_split.txt]
set lines {}
foreach line [split [read $plan] \n] {
    if {$line ne ""} {
        lappend lines $line
    }
}
close $plan
if {[llength $lines] == 0} {
    puts "ECO: no net to split; the routed database stays as it is"
    exit
}

proc um_dbu {value} {
    return [expr {round($value * [$::block getDbUnitsPerMicron])}]
}

global_route -start_incremental
set placed {}
set split_nets {}
set index 0
foreach line $lines {
    if {[llength $line] != 5} {
        error "split plan line '$line' does not have five fields"
    }
    lassign $line net_name master_name x y pins
    set net [$block findNet $net_name]
    set master [$db findMaster $master_name]
    if {$net eq "NULL" || $master eq "NULL"} {
        error "split plan line '$line': no such net or master"
    }
    incr index
    set name eco_split_$index
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        error "an instance or net named $name is already in the block"
    }
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach pin $pins {
        lassign $pin inst_name mterm_name
        set load [$block findInst $inst_name]
        if {$load eq "NULL"} {
            error "split plan: no instance $inst_name"
        }
        set iterm [$load findITerm $mterm_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "split plan: $inst_name/$mterm_name is not a pin of $net_name"
        }
        $iterm disconnect
        $iterm connect $new_net
    }
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend input $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend output $iterm
        }
    }
    if {[llength $input] != 1 || [llength $output] != 1} {
        error "$master_name is not a buffer with one input and one output"
    }
    $input connect $net
    $output connect $new_net
    $inst setLocation [um_dbu $x] [um_dbu $y]
    $inst setPlacementStatus PLACED
    lappend placed $inst
    lappend split_nets $net $new_net
    puts "ECO: $name ($master_name) drives [llength $pins] loads of $net_name from ($x, $y)"
}
global_connect

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $placed {
    lassign [$inst getLocation] x y
    puts [format "ECO: %s legalized at (%.3f, %.3f)" [$inst getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# Route the split nets globally, inside the global routes of the block,
# then the whole block in detail from its guides (flow/eco_common.tcl says
# why not the split nets alone)
foreach net $split_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_split.rpt
destroy_signal_wires $block
detailed_route \
    -output_drc $build/reports/eco_split_drc.rpt \
    -droute_end_iter $::env(DRT_ITERATIONS) \
    -verbose 1
set markers [detailed_route_num_drvs]
puts "Route: load split route left $markers violations"
write_db $build/eco.odb
