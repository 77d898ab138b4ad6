# Clock tree settings and the procedures that move the macros' clock pins

# Tree on M5 and above, with LVT buffers as the flops are
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# The clock gates' clock pins form the builder's macro tree, whose leaves
# otherwise take up to 50 pins within 50 um: a leaf of 45 gates in the key
# pair's channel gave its gates 200 to 450 ps of input slew and 150 ps more
# delay than the rest, the late leaves of run Paired north row pass
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 20
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_macro_levels 2
set clock_gate_limit 24
set clock_gate_group 16
# Since the gates drive their registers directly, the span is the wire of
# the gate's own net: at 60 um, 23 register clock pins of gates under 24
# registers read over 60 ps at TT in run Leaf-ordered chains pass, where
# the wire, not the gate, sets the edge
set clock_gate_span 30
set clock_gate_master ICGx2_ASAP7_75t_L

# Hold repair: delay cells allowed, a margin for the extracted wires, and at
# most this share of new buffers among the instances
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
set hold_buffer_percent 20

# Let hold repair choose among every buffer that is not dont-use. OpenROAD
# otherwise picks its hold buffer from a pruned list of the least leaky
# threshold voltage alone, which leaves out the delay cells (LVT only): all
# 6,144 hold buffers of run Two-site padding pass were BUFx2 RVT, about 15 ps
# a cell at FF. The key ports' hold chains of four to five of them, with their
# input buffers, packed the 14 x 11 um box at the key ports to 65% after the
# hold stage (3,049 signal pins; run Release pass 59% and 2,816), and that
# run's detailed route stalled there. With pruning off OpenROAD takes the
# buffer with the most hold delay per area, HB4xp67. The setting holds for
# the rest of the session, so it is made just before the hold repair, which
# is each stage's last repair.
proc allow_hold_delay_cells {} {
    global hold_cells
    unset_dont_use $hold_cells
    set_opt_config -disable_buffer_pruning true
}

# Hold the delay cells fixed through a setup repair, which is not to remove
# or resize a hold buffer. The delay cells are dont-use outside hold repair.
proc fix_hold_delay_cells {fixed} {
    global hold_cells
    set cells [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_L"]
    if {$fixed} {
        set_dont_touch $cells
    } else {
        unset_dont_touch $cells
    }
    return [llength $cells]
}

# Port references for hold. The SDC's at_mean_arrival references each port
# delay to one register clock pin, the one whose arrival lies nearest the
# registers' mean in the session that reads it. Sign-off reads the SDC in a
# session of its own for each mode and corner, and its pick is not the
# flow's: on the final layout of run Repaired RTL pass it took a register
# that the fast corner clocks 17 ps before the registers' mean, and hold
# missed by 4.4 ps at FF on 10 input paths where the ECO stage, which times
# the ports from its own pick, read +4.2 ps. Since the pin cannot be known
# before sign-off, the hold view references every input delay to the
# register clock pin of the port's clock that arrives first, and every
# output delay to the one that arrives last: no pin that sign-off can take
# makes the ports' hold harder. read_tree_sdc records the SDC's port delays
# as it reads them; port_hold_view 1 issues them again with those
# references, and 0 with the SDC's own.
namespace eval ::port_reference {
    variable calls {}
    variable recording 0
    variable bounds {}
}

proc ::port_reference::record {kind command op} {
    variable calls
    variable recording
    if {!$recording} {
        return
    }
    set args [lrange $command 1 end]
    if {[llength $args] != 10} {
        error "port delay call with [llength $args] arguments, expected 10: $command"
    }
    if {[lindex $args 4] ne "NULL"} {
        lappend calls [list $kind $args]
    }
}

# Read an SDC after the tree is built, recording its referenced port delays
proc read_tree_sdc {path} {
    source /opt/signoff/sdc.tcl
    if {![info exists ::port_reference::traced]} {
        trace add execution ::clock_arrival::set_delay enter {::port_reference::record input}
        trace add execution ::sta::set_output_delay_cmd enter {::port_reference::record output}
        set ::port_reference::traced 1
    }
    set ::port_reference::calls {}
    set ::port_reference::bounds {}
    set ::port_reference::recording 1
    read_sdc $path
    set ::port_reference::recording 0
    set inputs 0
    set outputs 0
    foreach call $::port_reference::calls {
        if {[lindex $call 0] eq "input"} { incr inputs } else { incr outputs }
    }
    if {$inputs == 0 || $outputs == 0} {
        error "read_tree_sdc: $path set $inputs referenced input delays and $outputs output delays; expected both after the tree"
    }
    puts "Ports: $inputs input and $outputs output delay settings with a reference pin recorded"
}

# The register clock pins of a clock that arrive first and last at every
# loaded corner, each chosen to be the nearest to that end at its worst
# corner, among the pins that at_mean_arrival ranks (rising, not inverted)
proc ::port_reference::extremes {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        error "port references: clock $clock has no propagated arrivals"
    }
    set times {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            dict set times $pin [dict get $rising $name]
        }
    }
    set low {}
    set high {}
    dict for {pin corners} $times {
        dict for {corner time} $corners {
            if {![dict exists $low $corner] || $time < [dict get $low $corner]} { dict set low $corner $time }
            if {![dict exists $high $corner] || $time > [dict get $high $corner]} { dict set high $corner $time }
        }
    }
    set first ""
    set last ""
    dict for {pin corners} $times {
        set early 0
        set late 0
        dict for {corner time} $corners {
            set early [expr {max($early, $time - [dict get $low $corner])}]
            set late [expr {max($late, [dict get $high $corner] - $time)}]
        }
        if {$first eq "" || $early < [lindex $first 0]} { set first [list $early $pin] }
        if {$last eq "" || $late < [lindex $last 0]} { set last [list $late $pin] }
    }
    set report {}
    foreach {label choice} [list first $first last $last] {
        set pin [lindex $choice 1]
        set at {}
        dict for {corner time} [dict get $times $pin] {
            lappend at [format "%s %.1f ps (mean %.1f)" $corner \
                [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]]
        }
        lappend report "$label [sta::get_full_name $pin] [join $at {, }]"
    }
    puts "Ports: $name references for hold: [join $report {; }]"
    return [list [lindex $first 1] [lindex $last 1]]
}

proc port_hold_view {on} {
    upvar #0 ::port_reference::calls calls ::port_reference::bounds bounds
    if {![llength $calls]} {
        error "port_hold_view: no port delays recorded; read the SDC with read_tree_sdc"
    }
    if {$on && ![dict size $bounds]} {
        foreach call $calls {
            set clock [lindex $call 1 2]
            if {![dict exists $bounds $clock]} {
                dict set bounds $clock [::port_reference::extremes [sta::get_name $clock]]
            }
        }
    }
    foreach call $calls {
        lassign $call kind args
        if {$on} {
            lassign [dict get $bounds [lindex $args 2]] first last
            lset args 4 [expr {$kind eq "input" ? $first : $last}]
        }
        if {$kind eq "input"} {
            ::clock_arrival::set_delay {*}$args
        } else {
            ::sta::set_output_delay_cmd {*}$args
        }
    }
}

# Hold as the shift mode times it, on top of the functional constraints that
# the stages read. In shift the tester drives clk and ring_clk from one scan
# clock and scan_en is free (the specification's Clocks and modes). On 1
# scan_en's case analysis and the hold false paths between the two clocks
# are lifted, so that hold repair also sees the crossings and scan_en's paths
# into both clocks' registers; on 0 they are set again. Left out of every
# repair, scan_en into ring_clk's registers read -75.5 ps on the routed block
# of run Second release pass, and -86.6 ps at SS on the routed block of the
# layout from commit 44da965.
#
# Setup through the qualified scan enable (net test_en) is dropped meanwhile.
# At the functional 1 GHz, with scan_en's 400 ps input delay and the 1 ns
# bound between the clocks, it read down to -24.5 ps on 35 of the 42 ring_clk
# scan enable pins that missed hold at SS in the hold stage's database of that
# layout, and hold repair leaves a miss alone where its buffer would break
# setup. Shift times that setup at 10 ns.
#
# The view also moves the port delays to the bounding references below.
proc shift_hold_view {on} {
    port_hold_view $on
    if {$on} {
        unset_case_analysis [get_ports scan_en]
        foreach {from to} {ring_clk clk clk ring_clk} {
            unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
        }
        set_false_path -setup -through [get_nets test_en]
    } else {
        unset_path_exceptions -setup -through [get_nets test_en]
        foreach {from to} {ring_clk clk clk ring_clk} {
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
        set_case_analysis 0 [get_ports scan_en]
    }
}

# The clock pins of every macro, all on one net before the tree is built
proc macro_clock_iterms {block} {
    set found {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "macro [$inst getName] has no connected clk pin"
        }
        lappend found $iterm
        lappend nets [[$iterm getNet] getName]
    }
    if {[llength $found] == 0} {
        error "no macro clock pins found"
    }
    if {[llength [lsort -unique $nets]] != 1} {
        error "macro clock pins on more than one net: [lsort -unique $nets]"
    }
    return $found
}

proc is_clock_buffer {master} {
    return [expr {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]}]
}

# The nets of the tree below a root net that no clock gate separates from it,
# keeping those that reach a register's clock pin
proc ungated_leaf_nets {block root} {
    set leaves {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_clock_buffer $master]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    if {[llength $leaves] == 0} {
        error "no ungated leaf below [$root getName]"
    }
    return $leaves
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        # A macro's pin: the middle of its pin shapes
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            return [list $x $y]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The leaf whose driver lies nearest the pin
proc nearest_leaf {iterm leaves} {
    lassign [iterm_xy $iterm] px py
    set best ""
    set best_distance 0
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} {
                continue
            }
            lassign [iterm_xy $driver] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Give a macro's clock pin a buffer of its own beside the pin, fed from the
# tree some levels above the nearest leaf. The macro's own buffer and its
# large clock pin add about two buffer stages, and a macro clocked a little
# ahead of the registers eases the 50 ps hold time of its inputs.
proc hang_macro_clock {iterm leaves index} {
    global block clock_macro_buffer clock_macro_levels
    set leaf [nearest_leaf $iterm $leaves]
    set parent $leaf
    for {set level 0} {$level < $clock_macro_levels} {incr level} {
        set driver [net_driver $parent]
        if {$driver eq "" || ![is_clock_buffer [[$driver getMaster] getName]]} {
            break
        }
        set parent [[$driver findITerm A] getNet]
    }
    set master [[ord::get_db] findMaster $clock_macro_buffer]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [iterm_xy $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return "[[$iterm getInst] getName] on [$parent getName] beside [$leaf getName]"
}

# Halve a group of sinks across its longer side until each part spans at
# most clock_gate_span (half-perimeter). Registers strung along a die edge
# otherwise share one copy, whose wire to the far ones makes a slow clock edge.
proc split_wide_group {sinks} {
    global clock_gate_span
    return [bisect_by_place $sinks [llength $sinks] [expr {$clock_gate_span * [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Split every clock gate with more sinks than clock_gate_limit into copies of
# about clock_gate_group sinks each, grouped by place, each copy a stronger
# gate on its own output net beside its group. One gate of several hundred
# sinks sits at the root of a deep subtree, and its enable lost the whole
# subtree's delay.
proc clone_clock_gates {block} {
    global clock_gate_limit clock_gate_group clock_gate_master clock_gate_span
    set copies 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lassign [iterm_xy $iterm] x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set count [llength $sinks]
        if {$count <= $clock_gate_limit && [llength [split_wide_group $sinks]] == 1} {
            continue
        }
        incr gates

        # Cut the sinks into strips by x, then each strip into groups by y
        set groups [expr {int(ceil(double($count) / $clock_gate_group))}]
        set strips [expr {int(ceil(sqrt($groups)))}]
        set strip_size [expr {int(ceil(double($count) / $strips))}]
        set sinks [lsort -integer -index 1 $sinks]
        set clusters {}
        for {set start 0} {$start < $count} {incr start $strip_size} {
            set strip [lsort -integer -index 2 [lrange $sinks $start [expr {$start + $strip_size - 1}]]]
            set parts [expr {int(ceil(double([llength $strip]) / $clock_gate_group))}]
            set part_size [expr {int(ceil(double([llength $strip]) / $parts))}]
            for {set first 0} {$first < [llength $strip]} {incr first $part_size} {
                foreach cluster [split_wide_group [lrange $strip $first [expr {$first + $part_size - 1}]]] {
                    lappend clusters $cluster
                }
            }
        }

        # Keep the first group on the gate, give each other group a copy
        set master [[ord::get_db] findMaster $clock_gate_master]
        $inst swapMaster $master
        set index 0
        foreach cluster $clusters {
            set sum_x 0
            set sum_y 0
            foreach sink $cluster {
                incr sum_x [lindex $sink 1]
                incr sum_y [lindex $sink 2]
            }
            set x [expr {$sum_x / [llength $cluster]}]
            set y [expr {$sum_y / [llength $cluster]}]
            if {$index == 0} {
                $inst setLocation $x $y
                incr index
                continue
            }
            set copy [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
            incr copies
        }
    }
    return "$gates clock gates over $clock_gate_limit sinks or $clock_gate_span um split, $copies copies added"
}

# Balancing after the tree: the buffer of the delay lines, its delay at SS
# for a first guess, and the offset from the target left alone, in ps
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_guess 20.0
set clock_balance_tolerance 10.0

# Latency of a pin at the slow corner in ps, midway between early and late
proc pin_latency {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach {clock corners} $times {
        if {[dict exists $corners slow]} {
            return [expr {[dict get $corners slow] * 1e12}]
        }
        return [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Register clock latencies at the slow corner, {name {clock ps}}, macros aside
proc register_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set value [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
            dict set found [get_full_name $pin] [list $clock [expr {$value * 1e12}]]
        }
    }
    return $found
}

# Register clock pins below a net through clock buffers, stopping at gates
proc register_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_clock_buffer $master]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } elseif {![string match ICG* $master]} {
                lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Put count delay buffers in front of one input pin, beside its instance
proc insert_delay_line {iterm count prefix} {
    global block clock_delay_buffer
    set master [[ord::get_db] findMaster $clock_delay_buffer]
    lassign [iterm_xy $iterm] x y
    for {set step 0} {$step < $count} {incr step} {
        set net [$iterm getNet]
        set name "delay_${prefix}_$::clock_delay_index"
        incr ::clock_delay_index
        set buffer [odb::dbInst_create $block $master clkbuf_$name]
        set output [odb::dbNet_create $block clknet_$name]
        $output setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
set clock_delay_index 0

# Bring each clock gate's registers to their clock's mean arrival: a delay
# line before the gate when they are early. Late gates are left as built and
# counted. They were moved up the tree until run Leaf-ordered chains pass,
# but the tap chosen by its arrival lay far from the gate: on one level-4
# net 47 gates of the context port so moved read 172 fF, and their gates'
# delay rose to 175 ps at FF, which made them later still.
proc balance_clock_gates {block delay} {
    global clock_balance_tolerance
    set latencies [register_latencies]
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks {}
        foreach name [register_sinks [[$inst findITerm GCLK] getNet]] {
            if {[dict exists $latencies $name]} {
                lappend sinks $name
            }
        }
        if {[llength $sinks] > 0} {
            lappend groups [list [$inst findITerm CLK] $sinks]
        }
    }

    # Mean arrival of each clock's registers
    set sums {}
    set counts {}
    dict for {name entry} $latencies {
        lassign $entry clock value
        dict incr counts $clock
        dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $value : $value}]
    }
    set targets {}
    dict for {clock sum} $sums {
        dict set targets $clock [expr {$sum / [dict get $counts $clock]}]
    }

    set delayed 0
    set buffers 0
    set late 0
    set spread {}
    foreach group $groups {
        lassign $group pin sinks
        set clock [lindex [dict get $latencies [lindex $sinks 0]] 0]
        set sum 0.0
        foreach name $sinks {
            set sum [expr {$sum + [lindex [dict get $latencies $name] 1]}]
        }
        set offset [expr {[dict get $targets $clock] - $sum / [llength $sinks]}]
        lappend spread $offset
        if {$offset > $clock_balance_tolerance} {
            set count [expr {int(round($offset / $delay))}]
            if {$count > 0} {
                insert_delay_line $pin $count gate
                incr delayed
                incr buffers $count
            }
        } elseif {$offset < -$clock_balance_tolerance} {
            incr late
        }
    }
    set spread [lsort -real $spread]
    set summary ""
    dict for {clock target} $targets {
        append summary [format "%s mean %.1f ps, " $clock $target]
    }
    return [format "%s%d gates from %+.1f to %+.1f ps short of it, %d delayed by %d buffers, %d late by over %.0f ps left" \
        $summary [llength $groups] [lindex $spread 0] [lindex $spread end] $delayed $buffers $late $clock_balance_tolerance]
}

# Delay a clock at its port until its registers' mean arrival reaches a
# target, first by the guessed buffer delay and then by the measured one
proc balance_clock_root {block clock target delay} {
    set port [$block findBTerm $clock]
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads $iterm
    }
    if {[llength $loads] != 1} {
        error "$clock drives [llength $loads] pins at its port, expected its root buffer"
    }
    set root [lindex $loads 0]
    set before [clock_mean $clock]
    set count [expr {int(round(($target - $before) / $delay))}]
    if {$count <= 0} {
        return [format "%s mean %.1f ps, at or after %.1f ps, no delay line" $clock $before $target]
    }
    insert_delay_line $root $count $clock
    estimate_parasitics -placement
    set after [clock_mean $clock]
    set measured [expr {($after - $before) / $count}]
    set extra [expr {int(round(($target - $after) / $measured))}]
    if {$extra > 0} {
        insert_delay_line $root $extra $clock
        incr count $extra
        estimate_parasitics -placement
        set after [clock_mean $clock]
    }
    return [format "%s mean %.1f ps moved to %.1f ps by %d buffers of %.1f ps, target %.1f ps" \
        $clock $before $after $count $measured $target]
}

proc clock_mean {clock} {
    set sum 0.0
    set count 0
    dict for {name entry} [register_latencies] {
        if {[lindex $entry 0] eq $clock} {
            set sum [expr {$sum + [lindex $entry 1]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers on $clock"
    }
    return [expr {$sum / $count}]
}

# The tree builder drives wide branches with one BUFx8: in run Fourth routed
# pass a level-five BUFx8 drove 19 leaf buffers and a dummy load (74 fF,
# 128 ps slew, 91 ps), and its registers launched 86 ps after the gated
# copies that captured their paths. Give every branch buffer that drives
# more than clock_branch_fanout clock buffers the root buffer's master.
set clock_branch_fanout 8

proc strengthen_branch_buffers {block} {
    global clock_branch_fanout clock_root_buffer
    set strong [[ord::get_db] findMaster $clock_root_buffer]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || $master eq $clock_root_buffer} {
            continue
        }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        set branch 1
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {![is_clock_buffer [[[$iterm getInst] getMaster] getName]]} {
                set branch 0
                break
            }
            incr loads
        }
        if {$branch && $loads > $clock_branch_fanout} {
            $inst swapMaster $strong
            incr swapped
        }
    }
    return "$swapped branch buffers over $clock_branch_fanout clock buffer loads made $clock_root_buffer"
}

# Clock gates drive their registers directly. Every gate or gate copy has at
# most clock_gate_limit registers within clock_gate_span, and the tree builder
# put a root buffer and two branch buffers under each such net, BUFx24 all,
# about 3,000 of them in run Paired north row pass, larger than the flops that
# they clocked and crowded into the densest logic. The tree is now built for
# the clock ports' nets alone, and each gate is sized for its load: the next
# size up while its slowest register clock pin is over clock_gate_slew at SS
# (at TT the same load gives about two thirds of it, under sign-off's 60 ps).
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_gate_slew 70.0

# The nets on the clock ports, the roots of the tree
proc clock_port_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "clock [get_name $clock] has no net on a port"
            }
            lappend nets [[$bterm getNet] getName]
        }
    }
    return [lsort -unique $nets]
}

# Slowest edge at a gate's register clock pins, in ps at the loaded corners
proc clock_gate_slew_at {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc size_clock_gates {block} {
    global clock_gate_sizes clock_gate_slew
    set db [ord::get_db]
    set resized 0
    for {set pass 1} {$pass <= [llength $clock_gate_sizes]} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        set worst 0.0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match ICG* $master]} {
                continue
            }
            set slew [clock_gate_slew_at $inst]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $clock_gate_slew} {
                continue
            }
            set index [lsearch -exact $clock_gate_sizes $master]
            if {$index == [llength $clock_gate_sizes] - 1} {
                continue
            }
            $inst swapMaster [$db findMaster [lindex $clock_gate_sizes [expr {$index + 1}]]]
            incr changed
        }
        incr resized $changed
        if {$changed == 0} {
            break
        }
    }
    set counts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            dict incr counts $master
        }
    }
    return [format "%d gate resizes, worst register clock pin %.1f ps at SS (limit %.1f), gates %s" \
        $resized $worst $clock_gate_slew $counts]
}

# Give gates whose clock pin sees a slow edge a buffer of their own. Even with
# the macro tree's clusters at clock_gate_cluster_size, the builder leaves some
# gates on an upper branch of that tree: in the tree stage's trial on run
# Paired north row pass's placement, 27 gates hung on one level-4 net with
# 480 ps of slew at their clock pins. Such a net's gates are cut into groups
# of at most clock_gate_cluster_size within clock_gate_cluster_diameter, and
# each group gets a clock_macro_buffer at its centre fed from that net.
set clock_gate_input_slew 60.0
set clock_gate_group_index 0

proc bisect_by_place {items size span} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $dx + $dy <= $span} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [bisect_by_place [lrange $sorted $half end] $size $span]]
}

proc buffer_slow_gate_clocks {block} {
    global clock_gate_input_slew clock_gate_cluster_size clock_gate_cluster_diameter clock_macro_buffer
    global clock_gate_group_index
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $clock_macro_buffer]
    set slow_nets {}
    set worst 0.0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set slew [get_property [sta_pin $iterm] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_gate_input_slew} {
            dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set buffers 0
    set gates 0
    dict for {name net} $slow_nets {
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [iterm_xy $iterm] x y
            lappend items [list $iterm $x $y]
        }
        foreach group [bisect_by_place $items $clock_gate_cluster_size [expr {$clock_gate_cluster_diameter * $dbu}]] {
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set buffer [odb::dbInst_create $block $master "clkbuf_gate_group_$clock_gate_group_index"]
            set out [odb::dbNet_create $block "clknet_gate_group_$clock_gate_group_index"]
            incr clock_gate_group_index
            $out setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $out
                incr gates
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr buffers
        }
    }
    return [format "gate clock pins up to %.1f ps at SS; %d gates on %d nets over %.1f ps given %d %s" \
        $worst $gates [dict size $slow_nets] $clock_gate_input_slew $buffers $clock_macro_buffer]
}

# Bring far branch buffers back to their loads. Where a point of the H-tree
# falls on a macro, the builder's buffer lands well away from the branch that
# it drives: in the tree stage's trial on run Paired north row pass's
# placement, the level-5 buffer over the key pair's channel sat 106 um from
# the centre of its 12 leaf buffers (245 ps of slew at them, 129 ps of delay
# in the leaf below), and the level-4 buffer of the context port's gates 99 um
# from its 33 loads (480 ps). A buffer with at least three loads that stands
# more than clock_recentre_distance from their centre moves to it, twice, so
# that a parent follows its moved children; the legalizer finds the sites.
set clock_recentre_distance 30.0

proc recentre_clock_branches {block} {
    global clock_recentre_distance
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set farthest 0.0
    foreach pass {1 2} {
        foreach inst [$block getInsts] {
            if {![is_clock_buffer [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
                continue
            }
            set count 0
            set sum_x 0
            set sum_y 0
            foreach iterm [$out getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    lassign [iterm_xy $iterm] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count < 3} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            set distance [expr {double(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / $dbu}]
            if {$distance <= $clock_recentre_distance} {
                continue
            }
            set farthest [expr {max($farthest, $distance)}]
            $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    return [format "%d moves of branch buffers over %.0f um from their loads' centre, the farthest %.1f um" \
        $moved $clock_recentre_distance $farthest]
}
