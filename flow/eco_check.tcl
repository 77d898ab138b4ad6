# ECO stage: the routed block's timing after the ECO, on extracted wires,
# then threshold-voltage swaps for the misses that the route left
# (flow/eco_vt.tcl), which move no cell and no wire

source flow/session.tcl
source flow/eco_common.tcl
source flow/eco_rules.tcl
source flow/eco_vt.tcl
open_session $build/eco.odb
set block [ord::get_db_block]
extract_both_corners $build/eco_after.spef
lassign [slack_summary "routed, after the ECO"] setup hold slew capacitance
# Hold with the scan enable free and the crossings between ring_clk and clk
# timed as in shift
proc hold_free {label} {
    shift_hold_view 1
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    shift_hold_view 0
    puts [format "Timing: %s, hold WNS %.1f ps in the hold view (scan enable free, shift crossings timed, ports from the first and last registers)" $label $hold]
    return $hold
}
set hold_free [hold_free "routed, after the ECO"]

set vt_swaps 0
foreach inst [$block getInsts] {
    set ::vt_before([$inst getName]) [[$inst getMaster] getName]
}
if {$setup < 0 || $hold < $eco_vt_hold_target || $hold_free < $eco_vt_hold_target || $slew > 0} {
    vt_repair_setup $eco_vt_rounds $eco_vt_hold_guard
    vt_repair_hold $eco_vt_rounds $eco_vt_setup_guard $eco_vt_hold_target
    vt_repair_slew $eco_vt_rounds $eco_vt_hold_guard
    slack_summary "routed, after $vt_swaps threshold-voltage swaps"
    hold_free "routed, after the swaps"
}
puts "ECO: $vt_swaps threshold-voltage swaps"

# The swaps go into the database in a session of their own
# (flow/eco_swaps.tcl): extraction re-encodes the wires of the database
# that it reads, and in run Release pass the database written from this
# session, after extraction, streamed to a GDS with 15 wire pieces missing
# and 31,211 V1 enclosures and 3,300 M2 and M3 corner spacings broken
set swaps [open $build/eco_swaps.txt.tmp w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists ::vt_before($name)] && $::vt_before($name) ne $master} {
        puts $swaps "$name $master"
    }
}
close $swaps
file rename -force $build/eco_swaps.txt.tmp $build/eco_swaps.txt
