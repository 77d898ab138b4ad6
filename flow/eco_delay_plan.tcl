# ECO stage, last step: the delay cells of the hold repairs on paths that
# still miss setup
#
# The threshold-voltage swaps of flow/eco_check.tcl leave the delay cells
# (HB*) alone. Here, on the swapped block with the ECO check's extracted
# wires (a swap changes no wire), each delay cell on a path that misses
# setup goes one flavour faster where hold through it, in the hold view,
# keeps the swaps' hold guard. The swaps are written into the database in a
# session of their own (flow/eco_delay_write.tcl), as in
# flow/eco_swaps.tcl.

source flow/session.tcl
source flow/eco_common.tcl
source flow/eco_rules.tcl
source flow/eco_vt.tcl
open_session $build/eco.odb
read_spef -corner slow $build/eco_after.spef
read_spef -corner fast $build/eco_after.spef
set block [ord::get_db_block]

# A delay cell of the hold repairs, in any flavour, on no clock net
proc delay_cell {inst} {
    if {![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Delay cells on the data part of each path that misses setup
proc delay_cells_on_failing_paths {} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path_end points] {
            set inst [vt_pin_inst [get_property $point pin]]
            if {$inst ne "" && [delay_cell $inst]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

# Hold WNS and the endpoints under 0 in the hold view
proc hold_view_figures {label} {
    shift_hold_view 1
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set misses [sta::endpoint_violation_count min]
    shift_hold_view 0
    puts [format "Timing: %s, hold WNS %.1f ps and %d endpoints under 0 in the hold view (scan enable free, shift crossings timed, ports from the first and last registers)" $label $hold $misses]
}

lassign [slack_summary "routed, after the threshold-voltage swaps"] setup
hold_view_figures "routed, after the threshold-voltage swaps"

set vt_swaps 0
set before [dict create]
for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
    set insts [delay_cells_on_failing_paths]
    if {[llength $insts] == 0} {
        break
    }
    shift_hold_view 1
    set chosen {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set next [vt_next $master 1]
        set guard [vt_pin_slack $inst slack_min]
        if {$next ne "" && $guard >= $eco_vt_hold_guard} {
            lappend chosen [list $inst $next]
        } else {
            puts [format "ECO: delay round %d, %s (%s) stays, hold through it %.1f ps in the hold view" \
                $round [$inst getName] $master $guard]
        }
    }
    shift_hold_view 0
    if {[llength $chosen] == 0} {
        puts "ECO: delay round $round, [llength $insts] delay cells on failing paths, none can go faster"
        break
    }
    foreach pair $chosen {
        set name [[lindex $pair 0] getName]
        if {![dict exists $before $name]} {
            dict set before $name [[[lindex $pair 0] getMaster] getName]
        }
        vt_swap {*}$pair
    }
    slack_summary "delay round $round, [llength $chosen] of [llength $insts] delay cells on failing paths one flavour faster"
}
hold_view_figures "routed, after $vt_swaps delay cell swaps"

set swaps [open $build/eco_delay_swaps.txt.tmp w]
dict for {name master} $before {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        puts $swaps "$name $now"
    }
}
close $swaps
file rename -force $build/eco_delay_swaps.txt.tmp $build/eco_delay_swaps.txt
puts "ECO: $vt_swaps delay cell swaps planned"
