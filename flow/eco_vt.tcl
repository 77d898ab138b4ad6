# Threshold-voltage swaps on the routed block
#
# The last misses that the ECO stage's route leaves are mended by swapping
# cells between the L, R and SL flavours of one cell. The flavours of a cell
# share their LEF (size, pins and blockages; only the implant layers differ),
# so a swap moves no cell and leaves every wire valid, and the extracted
# parasitics stay those of the block. Clock gates, the clock tree's cells and
# the hold cells are left as they are, and flip-flops too except as the
# driver of a net over the slew limit (a flip-flop's flavour changes its
# clock pin's load by under 1%, and its clock-to-output on every path that
# starts there, which the hold guard covers).

set vt_order {R L SL}

# Skip a cell that is a latch, clock gate, hold cell or on a clock net, and
# a flip-flop unless flops is 1 (then only its clock pin may be on a clock
# net)
proc vt_swappable {inst {flops 0}} {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master]} {
        return 0
    }
    set flop [expr {[string match SDF* $master] || [string match DFF* $master]}]
    if {$flop && !$flops} {
        return 0
    }
    foreach pattern {DHL* DLL* ICG* HB*} {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    foreach pin [vt_output_pins $inst] {
        if {[sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

# The next flavour of a master in a direction (1 faster, -1 slower), or ""
proc vt_next {master step} {
    global vt_order
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        return ""
    }
    set index [expr {[lsearch -exact $vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return ""
    }
    set next ${base}_ASAP7_75t_[lindex $vt_order $index]
    if {[[ord::get_db] findMaster $next] eq "NULL"} {
        return ""
    }
    return $next
}

# Database instance of a pin, or "" for a port. The database escapes the
# brackets of a name and the timer's full names don't, so the instance is
# found through the timer's own object, not by name.
proc vt_pin_inst {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    return [sta::sta_to_db_inst $cell]
}

# Output pins of an instance
proc vt_output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    return $pins
}

# Worst slack over an instance's output pins (slack_max or slack_min)
proc vt_pin_slack {inst property} {
    set worst 1e30
    foreach pin [vt_output_pins $inst] {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances on the data part of each path whose slack is under the target
# (ps)
proc vt_path_insts {path_delay {target 0}} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
        foreach point [get_property $path_end points] {
            set inst [vt_pin_inst [get_property $point pin]]
            if {$inst ne ""} {
                dict set found [$inst getName] $inst
            }
        }
    }
    set insts {}
    dict for {name inst} $found {
        if {[vt_swappable $inst]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc vt_swap {inst master} {
    global vt_swaps
    replace_cell [$inst getName] $master
    incr vt_swaps
}

# Setup: cells on the paths that miss at SS go one flavour faster where hold
# through them, with the scan enable free, keeps the guard
proc vt_repair_setup {rounds hold_guard} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set insts [vt_path_insts max]
        if {[llength $insts] == 0} {
            return
        }
        shift_hold_view 1
        set chosen {}
        foreach inst $insts {
            set next [vt_next [[$inst getMaster] getName] 1]
            if {$next ne "" && [vt_pin_slack $inst slack_min] >= $hold_guard} {
                lappend chosen [list $inst $next]
            }
        }
        shift_hold_view 0
        if {[llength $chosen] == 0} {
            puts "ECO: setup round $round, [llength $insts] cells on failing paths, none can go faster"
            return
        }
        foreach pair $chosen {
            vt_swap {*}$pair
        }
        slack_summary "setup round $round, [llength $chosen] of [llength $insts] cells on failing paths one flavour faster"
    }
}

# Hold, with the scan enable free and the crossings between ring_clk and clk
# timed as in shift: cells on the paths under the target go one flavour
# slower where setup through them keeps the guard
proc vt_repair_hold {rounds setup_guard target} {
    shift_hold_view 1
    for {set round 1} {$round <= $rounds} {incr round} {
        set insts [vt_path_insts min $target]
        if {[llength $insts] == 0} {
            break
        }
        set chosen {}
        foreach inst $insts {
            set next [vt_next [[$inst getMaster] getName] -1]
            if {$next ne "" && [vt_pin_slack $inst slack_max] >= $setup_guard} {
                lappend chosen [list $inst $next]
            }
        }
        if {[llength $chosen] == 0} {
            puts "ECO: hold round $round, [llength $insts] cells on paths under $target ps, none can go slower"
            break
        }
        foreach pair $chosen {
            vt_swap {*}$pair
        }
        puts "ECO: hold round $round, [llength $chosen] of [llength $insts] cells on paths under $target ps one flavour slower, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps in the hold view (scan enable free, shift crossings timed, ports from the first and last registers)"
    }
    shift_hold_view 0
}

# Pins over the slew limit, from the violator report
proc vt_slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# Slew: the driver of each net with a pin over the limit goes one flavour
# faster where hold through it keeps the guard
proc vt_repair_slew {rounds hold_guard} {
    global block
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [vt_slew_pins]
        if {[llength $pins] == 0} {
            return
        }
        set drivers [dict create]
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set nets [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set nets [get_nets -quiet $name]
            } else {
                error "slew violator $name is no pin or port"
            }
            foreach net $nets {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set inst [vt_pin_inst $driver]
                    if {$inst ne "" && [vt_swappable $inst 1]} {
                        dict set drivers [$inst getName] $inst
                    } else {
                        puts "ECO: slew round $round, driver [get_full_name $driver] of $name cannot be swapped"
                    }
                }
            }
        }
        shift_hold_view 1
        set chosen {}
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            set next [vt_next $master 1]
            set guard [vt_pin_slack $inst slack_min]
            if {$next ne "" && $guard >= $hold_guard} {
                lappend chosen [list $inst $next]
            } else {
                puts [format "ECO: slew round %d, driver %s (%s) stays, hold through it %.1f ps" \
                    $round $name $master $guard]
            }
        }
        shift_hold_view 0
        if {[llength $chosen] == 0} {
            puts "ECO: slew round $round, [llength $pins] pins over the limit, no driver can go faster"
            return
        }
        foreach pair $chosen {
            vt_swap {*}$pair
        }
        slack_summary "slew round $round, [llength $chosen] drivers of [llength $pins] pins over the limit one flavour faster"
    }
}
