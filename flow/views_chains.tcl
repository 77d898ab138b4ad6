# Scan chain definitions of the final layout

# Walks each chain of the stitch stage's chain file through the final
# database and writes what it finds, so that the hand-off file also covers the
# buffers and inverters that later stages put on the chain links
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
read_db $build/final.odb
set block [ord::get_db_block]

proc netlist_name {name} {
    return [string map {\\ {}} $name]
}

# Cells a chain link may pass, and whether each inverts
proc link_sense {master} {
    if {[string match BUF* $master] || [string match HB* $master]} {
        return 0
    }
    if {[string match INV* $master]} {
        return 1
    }
    return ""
}

# The scan cell inputs that a net reaches through buffers and inverters,
# each with the inversions and the cells on the way
proc next_cell {net} {
    set found {}
    set queue [list [list $net 0 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversion cells
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend found [list $iterm $inversion $cells]
            } elseif {[set sense [link_sense $master]] ne ""} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$inversion ^ $sense}] [expr {$cells + 1}]]
                }
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, and the port edge that reaches it
proc clock_source {iterm} {
    set inversion 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[set sense [link_sense $master]] ne ""} {
            set inversion [expr {$inversion ^ $sense}]
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master [$driver getName]"
        }
    }
    if {$net eq "NULL"} {
        error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
    }
    return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversion ? "fall" : "rise"}]]
}

# Read the stitch stage's chains
set chain_file $build/chains.txt
if {![file exists $chain_file]} {
    error "$chain_file is missing"
}
set chains {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    set fields [split $line]
    switch -- [lindex $fields 0] {
        chain {
            set chain [lindex $fields 1]
            lappend chains $chain
            set listed($chain) {}
        }
        scan_in {
            set scan_in($chain) [lindex $fields 1]
        }
        scan_out {
            set scan_out($chain) [lindex $fields 1]
        }
        cell - lockup {
            lappend listed($chain) [netlist_name [lindex $fields 1]]
        }
    }
}
close $channel
if {[llength $chains] != 16} {
    error "$chain_file holds [llength $chains] chains, not 16"
}

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "the block has no scan_en port"
}

set link_cells 0
set out [open $views/grossular_tai.chains.part w]
puts $out "# Scan chains of grossular_tai, written by flow/views_chains.tcl from the final database"
puts $out "scan_enable scan_en high"
set errors 0
set total 0
foreach chain $chains {
    set in_port [$block findBTerm $scan_in($chain)]
    set out_port [$block findBTerm $scan_out($chain)]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "chain $chain: no port $scan_in($chain) or $scan_out($chain)"
    }

    # Walk from scan_in to the last cell
    set entries {}
    set walked {}
    set length 0
    set net [$in_port getNet]
    set inversion 0
    while 1 {
        set loads [next_cell $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "chain $chain: net [$net getName] reaches [llength $loads] scan inputs"
        }
        lassign [lindex $loads 0] iterm link_inversion cells
        incr link_cells $cells
        set inversion [expr {$inversion ^ $link_inversion}]
        set inst [$iterm getInst]
        set name [netlist_name [$inst getName]]
        lappend walked $name
        lassign [clock_source [$inst findITerm CLK]] clock edge
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend entries "lockup $name $clock low $inversion"
            set net [$inst findITerm Q]
        } else {
            incr length
            lappend entries "cell $length $name $clock $edge $inversion"
            # QN gives the complement of the captured value
            set inversion [expr {$inversion ^ 1}]
            set net [$inst findITerm QN]
        }
        set net [$net getNet]
        if {$net eq "NULL"} {
            error "chain $chain: $name drives no net"
        }
    }

    # The last link reaches scan_out through the gate with the qualified
    # enable, behind the repair stage's buffers at the port
    set gate ""
    set port_net [$out_port getNet]
    while {$gate eq ""} {
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set driver_master [[$driver getMaster] getName]
        if {[string match BUF* $driver_master] || [string match HB* $driver_master]} {
            set port_net [[$driver findITerm A] getNet]
        } else {
            set gate $driver
        }
    }
    if {$gate eq ""} {
        error "chain $chain: $scan_out($chain) has no driver"
    }
    set gate_master [[$gate getMaster] getName]
    if {![string match AND* $gate_master]} {
        error "chain $chain: $scan_out($chain) is driven by $gate_master, not an AND gate"
    }
    set reached 0
    set queue [list [list $net 0]]
    while {[llength $queue] > 0 && !$reached} {
        set queue [lassign $queue item]
        lassign $item link link_inversion
        foreach iterm [$link getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {$inst eq $gate} {
                set reached 1
                set inversion [expr {$inversion ^ $link_inversion}]
            } elseif {[set sense [link_sense [[$inst getMaster] getName]]] ne ""} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$link_inversion ^ $sense}]]
            }
        }
    }
    if {!$reached} {
        error "chain $chain: the last cell does not reach the gate in front of $scan_out($chain)"
    }

    # The walk must find the stitched order
    if {$walked ne $listed($chain)} {
        set position 0
        while {[lindex $walked $position] eq [lindex $listed($chain) $position]} {
            incr position
        }
        puts "Views: chain $chain departs from $chain_file at position $position:\
            [lindex $walked $position] in the database, [lindex $listed($chain) $position] in the file"
        incr errors
    }

    puts $out "chain $chain"
    puts $out "scan_in [netlist_name $scan_in($chain)]"
    puts $out "scan_out [netlist_name $scan_out($chain)]"
    puts $out "length $length"
    puts $out "inversion $inversion"
    puts $out [join $entries \n]
    puts $out "end"
    incr total $length
    puts "Views: chain $chain, $length cells, [expr {[llength $entries] - $length}] lockup latches, inversion $inversion"
}
close $out
if {$errors > 0} {
    error "$errors chains depart from $chain_file"
}
file rename -force $views/grossular_tai.chains.part $views/grossular_tai.chains
puts "Views: grossular_tai.chains written, 16 chains of $total cells, $link_cells buffers and inverters on the links"
