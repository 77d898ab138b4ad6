# Scan chain stitching

source flow/platform.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Flops that never go on a chain. The test control feeds the qualified scan
# enable, so a shifted value in any of its flops could end the shift.
set refused_patterns {*reset_stage1* *reset_stage2* u_test_ctrl.* u_tap.*}

proc refused {name} {
    global refused_patterns
    foreach pattern $refused_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_root {net} {
    global clock_roots
    set start [$net getName]
    if {[info exists clock_roots($start)]} {
        return $clock_roots($start)
    }
    set root ""
    while {$root eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master [$inst getName]"
        }
    }
    set clock_roots($start) $root
    return $root
}

# Find the qualified scan enable, the net on the clock gates' test enables
set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [lsearch -exact $enable_nets [$net getName]] < 0} {
            lappend enable_nets [$net getName]
        }
    }
}
if {[llength $enable_nets] != 1} {
    error "expected one scan enable net on the clock gates, found [llength $enable_nets]"
}
set scan_enable [$block findNet [lindex $enable_nets 0]]
puts "Stitch: qualified scan enable [$scan_enable getName]"

# Collect the scan flops with their place and clock
set flops {}
set refused_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master]} {
        if {[refused $name]} {
            error "$name is a scan flop but must stay off the chains"
        }
        lassign [$inst getLocation] x y
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        lappend flops [list $name $x $y $domain]
    } elseif {[string match DFF* $master] && [refused $name]} {
        incr refused_count
    }
}
set flop_count [llength $flops]
puts "Stitch: $flop_count scan flops, $refused_count refused flops kept plain"

# Cut the die into vertical stripes of equal flop count
set flops [lsort -integer -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set band [expr {round(5.0 * $dbu)}]
set start 0
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
    set size [expr {$base + ($c < $extra ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # Snake up the west half of the stripe and down the east half, so that
    # the chain starts and ends at the south edge near the scan pins
    set half [expr {$size / 2}]
    set order {}
    foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {up down} {
        set keyed {}
        foreach flop $part {
            set row [expr {[lindex $flop 2] / $band}]
            set x [lindex $flop 1]
            if {$row % 2} {
                set x [expr {-$x}]
            }
            if {$direction eq "down"} {
                set row [expr {-$row}]
                set x [expr {-$x}]
            }
            lappend keyed [list $row $x $flop]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }

    # Keep each clock's flops together, the core clock first, so that a
    # chain changes clock at most once
    set core {}
    set other {}
    foreach flop $order {
        if {[lindex $flop 3] eq "clk"} {
            lappend core $flop
        } else {
            lappend other $flop
        }
    }
    set order [concat $core $other]

    # Never end on a synchronizer's first stage, since it samples another clock
    if {[string match *sync_stage1* [lindex $order end 0]]} {
        set domain [lindex $order end 3]
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
            set flop [lindex $order $k]
            if {![string match *sync_stage1* [lindex $flop 0]] && [lindex $flop 3] eq $domain} {
                set order [concat [lreplace $order $k $k] [list $flop]]
                break
            }
        }
    }
    lappend chains $order
}

# Connect a pin to a net, leaving any earlier net
proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Give a cell output a net if it has none
proc output_net {inst pin name} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Map the scan ports by index
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> side index]} {
        set port($side,$index) $bterm
    }
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set chain_file [open $build/chains.txt w]
puts $chain_file "scan_enable [$scan_enable getName]"
set lockup_total 0
set enable_fixes 0

for {set c 0} {$c < $chain_count} {incr c} {
    set order [lindex $chains $c]
    set in_net [$port(in,$c) getNet]
    set out_net [$port(out,$c) getNet]

    # Find the gate that drives scan_out from scan_in
    set gate_pin ""
    set driver [driver_of $out_net]
    if {$driver ne ""} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$in_net getName]} {
                set gate_pin $iterm
            }
        }
    }
    if {$gate_pin eq ""} {
        error "no gate between scan_in\[$c\] and scan_out\[$c\]"
    }

    puts $chain_file "chain $c"
    puts $chain_file "scan_in [$port(in,$c) getName]"
    puts $chain_file "scan_out [$port(out,$c) getName]"

    # Link each flop's scan input to the previous output
    set previous $in_net
    set previous_inst ""
    set previous_domain ""
    set lockups 0
    set position 0
    foreach flop $order {
        lassign $flop name x y domain
        set inst [$block findInst $name]

        # Hold the data for half a cycle of the launching clock where the
        # chain changes clock, so the capturing flop cannot race it
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch_name scan_lockup_${c}_$lockups
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $previous
            lassign [$previous_inst getLocation] px py
            $latch setOrient [$previous_inst getOrient]
            $latch setLocation [expr {($px + $x) / 2}] $py
            $latch setPlacementStatus PLACED
            puts $chain_file "lockup $latch_name $previous_domain $domain"
            incr lockups
        }

        attach [$inst findITerm SI] $previous
        if {[[$inst findITerm SE] getNet] eq "NULL" || [[[$inst findITerm SE] getNet] getName] ne [$scan_enable getName]} {
            attach [$inst findITerm SE] $scan_enable
            incr enable_fixes
        }
        puts $chain_file "cell $name $domain inverting"
        set previous [output_net $inst QN scan_chain_${c}_[incr position]]
        set previous_inst $inst
        set previous_domain $domain
    }

    # The tail replaces scan_in at the gate in front of scan_out
    attach $gate_pin $previous
    puts $chain_file "tail [$previous getName]"
    puts $chain_file "length [llength $order] inversions [llength $order] lockups $lockups"
    puts $chain_file "end"
    incr lockup_total $lockups
    puts "Stitch: chain $c, [llength $order] flops, $lockups lockup latches, tail [$previous getName]"
}
close $chain_file
puts "Stitch: $lockup_total lockup latches, $enable_fixes scan enables moved to [$scan_enable getName]"

# Legalize the lockup latches
detailed_placement
check_placement -verbose

write_db $build/stitch.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/stitch.v
