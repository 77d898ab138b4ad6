# Clock tree settings and the procedures that move the macros' clock pins

# Tree on M5 and above, with LVT buffers as the flops are
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_macro_levels 2
set clock_gate_limit 24
set clock_gate_group 16
set clock_gate_master ICGx2_ASAP7_75t_L

# Hold repair: delay cells allowed, a margin for the extracted wires, and at
# most this share of new buffers among the instances
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
set hold_buffer_percent 20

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

# Split every clock gate with more sinks than clock_gate_limit into copies of
# about clock_gate_group sinks each, grouped by place, each copy a stronger
# gate on its own output net beside its group. One gate of several hundred
# sinks sits at the root of a deep subtree, and its enable lost the whole
# subtree's delay.
proc clone_clock_gates {block} {
    global clock_gate_limit clock_gate_group clock_gate_master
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
        if {$count <= $clock_gate_limit} {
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
                lappend clusters [lrange $strip $first [expr {$first + $part_size - 1}]]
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
    return "$gates clock gates over $clock_gate_limit sinks split, $copies copies added"
}
