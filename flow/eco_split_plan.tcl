# ECO stage: the plan of the load split on the routed block
#
# After the ECO stage's route, a net whose far loads stay over the slew
# limit is one that a faster driver cannot mend: the slew comes from the
# resistance of a long wire. In run Delay cell pass one such net remained,
# a BUFx24 SL that drove 45 loads over 63 um; its 10 farthest loads read
# 320.9 to 326.9 ps of slew against 320, and the 12 setup misses of that
# run all ran through it (100.6 ps of wire delay, then 107 ps in the
# OA211x2 behind it). This session reads the block on extracted wires and
# plans, for each net with a pin over the slew limit, one buffer that
# drives the cluster of loads far from the driver, placed part of the way
# from the driver to that cluster; flow/eco_split.tcl puts
# the buffers in and routes the changed nets. Extraction re-encodes the
# wires of the database that it reads, so this session writes no database
# (flow/eco_check.tcl says why).

source flow/session.tcl
source flow/eco_common.tcl
source flow/eco_rules.tcl
source flow/eco_vt.tcl
open_session $build/eco.odb
set block [ord::get_db_block]
extract_both_corners $build/eco_split.spef
slack_summary "routed, before the load split"

proc dbu_um {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# Centre of a pin of an instance, in um
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [dbu_um $x] [dbu_um $y]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nets of the pins over the slew limit
set nets [dict create]
foreach name [vt_slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "slew violator $name is not an instance pin; the split handles no port"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
}

set plan [open $build/eco_split.txt.tmp w]
set planned 0
dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        puts "ECO: net $name has a port or no driving instance pin; not split"
        continue
    }
    if {[llength $loads] < 2} {
        puts "ECO: net $name has one load; not split"
        continue
    }
    # Two clusters of loads: one held at the driver, one that starts at the
    # load farthest from it and moves to the centre of its loads
    set origin [iterm_xy $driver]
    set far $origin
    foreach iterm $loads {
        set xy [iterm_xy $iterm]
        if {[distance $xy $origin] > [distance $far $origin]} {
            set far $xy
        }
    }
    set members {}
    for {set pass 0} {$pass < 20} {incr pass} {
        set next {}
        set sx 0.0
        set sy 0.0
        foreach iterm $loads {
            set xy [iterm_xy $iterm]
            if {[distance $xy $far] < [distance $xy $origin]} {
                lappend next $iterm
                set sx [expr {$sx + [lindex $xy 0]}]
                set sy [expr {$sy + [lindex $xy 1]}]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        set far [list [expr {$sx / [llength $next]}] [expr {$sy / [llength $next]}]]
        if {$next eq $members} {
            break
        }
        set members $next
    }
    set spread [distance $far $origin]
    if {[llength $members] == 0 || [llength $members] == [llength $loads] || $spread < $eco_split_min_distance} {
        puts [format "ECO: net %s, %d loads, no far cluster (%d far loads, centre %.1f um from the driver); not split" \
            $name [llength $loads] [llength $members] $spread]
        continue
    }
    # The buffer stands part of the way from the driver to the far centre,
    # so that the driver's wire and the buffer's wire share the length
    set at [list \
        [expr {[lindex $origin 0] + $eco_split_position * ([lindex $far 0] - [lindex $origin 0])}] \
        [expr {[lindex $origin 1] + $eco_split_position * ([lindex $far 1] - [lindex $origin 1])}]]
    set pins {}
    foreach iterm $members {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    # One Tcl list a line, so that escaped names read back unchanged
    puts $plan [list $name $eco_split_buffer [format %.3f [lindex $at 0]] [format %.3f [lindex $at 1]] $pins]
    puts [format "ECO: net %s, driver %s at (%.1f, %.1f): %d of %d loads, centred at (%.1f, %.1f) %.1f um away, split off to a buffer at (%.1f, %.1f)" \
        $name [$driver getName] {*}$origin [llength $members] [llength $loads] {*}$far $spread {*}$at]
    incr planned
}
close $plan
file rename -force $build/eco_split.txt.tmp $build/eco_split.txt
puts "ECO: $planned of [dict size $nets] nets over the slew limit planned for a load split"
