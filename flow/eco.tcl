# Timing ECO on the routed database

source flow/session.tcl
open_session $build/route.odb
set block [ord::get_db_block]

source flow/eco_common.tcl
source flow/eco_rules.tcl

extract_both_corners $build/eco_before.spef
lassign [slack_summary "routed, before the ECO"] setup hold slew capacitance
shift_hold_view 1
set hold_free [sta::time_sta_ui [sta::worst_slack_cmd min]]
shift_hold_view 0
puts [format "Timing: routed, before the ECO, hold WNS %.1f ps in the hold view (scan enable free, shift crossings timed, ports from the first and last registers)" $hold_free]
if {$setup >= 0 && $hold >= 0 && $hold_free >= 0 && $slew == 0 && $capacitance == 0} {
    puts "ECO: nothing to repair"
    write_db $build/eco_groute.odb
    exit
}

# Note every cell's place and master, to find what the repair touches
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Give the repairs a source of parasitics for the nets that they create or
# change, then put the extracted wires back on every other net. Without a
# source OpenROAD times a new net with no wire at all (EST-0027): in run
# Leaf-ordered chains pass a clone that the ECO placed 30 um from its driver
# read met and came out at -49.4 ps, and 35 pins of new wire buffers broke the
# slew limit after the new route. The source is the placement's estimate.
# With the global routes as the source, repair_timing crashed (signal 11) in
# its first pass on that run's routed database, and with the placement's
# estimate inside an incremental global route it stopped on GRT-0703, so the
# block is routed globally only after the repair.
estimate_parasitics -placement
read_spef -corner slow $build/eco_before.spef
read_spef -corner fast $build/eco_before.spef
slack_summary "routed, extracted again over the placement's estimate"

# Slew and capacitance, setup, then hold with the scan enable free as in the
# earlier stages and the shift crossings timed; the repairs time the extracted wires, and each new or
# changed net on the placement's estimate. Each is repaired to a margin, since
# the route that follows gives every net new wires, not only the changed ones.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
puts "ECO: [fix_hold_delay_cells 1] delay cells held through the setup repair"
# Without threshold voltage swaps, as in the global route stage, where the
# swaps crash the repair once delay cells are in the database; the ECO
# stage's own swaps follow the route (flow/eco_vt.tcl)
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_vt_swap
fix_hold_delay_cells 0
allow_hold_delay_cells
# The crossings between ring_clk and clk are timed for hold as in shift,
# where the tester drives both clocks. Left out of this repair, two of them
# read -41.5 ps at SS and -19.4 ps at FF in shift on the routed block of run
# Load split pass (u_csr_sync.core_ack_reg into u_ack_sync.sync_stage1_reg,
# and core_error_reg into ring_rsp_error_reg, ring_clk arriving about 50 ps
# after clk there), which the threshold voltage swaps after the route could
# not mend.
shift_hold_view 1
# Should the repair reach its buffer cap (RSZ-0060), the buffers that it
# inserted stay, and the stage goes on with the misses that are left
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "ECO: hold repair stopped at its buffer cap: $message"
}
shift_hold_view 0
set_dont_use $hold_cells

# Keep unchanged cells where they are while the new and resized ones are
# legalized. A resized cell keeps its name, so it is told by its master: in
# run Leaf-ordered chains pass 16 resized cells were locked with the rest and
# left overlapping their neighbours (DPL-0033). Should the legalizer still
# leave an overlap, every cell is freed and legalized again; the nets of every
# moved cell are routed again below.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[info exists before($name)] && $before($name) eq $now && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    puts "ECO: legalizing with the unchanged cells locked left overlaps ($message); legalizing with every cell free"
    detailed_placement -max_displacement {2000 400}
    check_placement -verbose
}

# Drop the wires of every net on a new, moved or resized cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[info exists before($name)] && $before($name) eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells new or changed, [dict size $touched] nets rerouted"
global_connect

# Route the whole block globally again for the detailed route session, which
# routes every signal net from these global routes
pin_access
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $build/reports/congestion_eco.rpt

# The detailed route and the extraction follow in sessions of their own
# (flow/eco_route.tcl, flow/eco_check.tcl): in one session with this one's
# timing and parasitics the router grew past the machine's memory (49 GB)
write_db $build/eco_groute.odb
