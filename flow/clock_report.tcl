# Clock tree report of one mode at one corner

source flow/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD_DIR)/cts.odb"}]

read_views $corner
read_db $odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tag "$mode at $corner"

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Latency of each register and macro clock pin, by clock
set macros [::clock_arrival::macros]
set all [::clock_arrival::latencies]
set registers [::clock_arrival::latencies $macros]
if {[dict size $registers] == 0} {
    error "no register clock pins found in $odb"
}
set means {}
dict for {clock pins} $registers {
    set values {}
    dict for {pin corners} $pins {
        lappend values [ps [lindex [dict values $corners] 0]]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    puts [format "Clocks: %s, %s registers, %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $tag $clock [llength $values] [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
    set macro_values {}
    dict for {pin corners} [dict get $all $clock] {
        if {[[[$pin instance] cell] name] in $macros} {
            lappend macro_values [ps [lindex [dict values $corners] 0]]
        }
    }
    if {[llength $macro_values] > 0} {
        set macro_values [lsort -real $macro_values]
        puts [format "Clocks: %s, %s macros, %d pins, insertion %.1f to %.1f ps, %.1f to %.1f ps from the register mean" \
            $tag $clock [llength $macro_values] [lindex $macro_values 0] [lindex $macro_values end] \
            [expr {[lindex $macro_values 0] - $mean}] [expr {[lindex $macro_values end] - $mean}]]
    }
}

# Registers on the paths of clk's data ports, against the mean arrival
set clock_ports [get_ports {clk ring_clk tap_tck rst_n ring_rst_n tap_trst_n}]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[lsearch -exact $clock_ports $port] < 0} {
        lappend inputs $port
    }
}
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    foreach name {CLK clk} {
        dict set port_pins [get_full_name $inst]/$name 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
        dict set port_pins [get_full_name $start] 1
    }
}
dict for {clock pins} $registers {
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin corners} $pins {
        if {![dict exists $port_pins [get_full_name $pin]]} {
            continue
        }
        incr count
        set off [expr {[ps [lindex [dict values $corners] 0]] - [dict get $means $clock]}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_pin [get_full_name $pin]
        }
    }
    if {$count > 0} {
        puts [format "Clocks: %s, %s port registers, %d pins, farthest %+.1f ps from the mean at %s" \
            $tag $clock $count $worst $worst_pin]
    }
}

# Clock pin slew of every register
set worst_slew 0.0
set worst_pin ""
set over 0
dict for {clock pins} $all {
    dict for {pin corners} $pins {
        set slew [ps [sta::time_ui_sta [get_property [get_pins [get_full_name $pin]] slew_max]]]
        if {$slew > 60.0} {
            incr over
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "Clocks: %s, clock pin slew at most %.1f ps at %s, %d pins over 60 ps" $tag $worst_slew $worst_pin $over]

# Worst slacks, and the clock pairs that shift times together
puts [format "Clocks: %s, setup WNS %.1f ps, hold WNS %.1f ps" $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {from to} {ring_clk clk clk ring_clk} {
    set path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]]
    if {[llength $path] > 0} {
        puts [format "Clocks: %s, hold from %s to %s %.1f ps at %s" $tag $from $to \
            [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
}
set worst ""
foreach port [get_ports scan_out*] {
    set path [find_timing_paths -path_delay min -to $port]
    if {[llength $path] == 0} {
        continue
    }
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port]]
    }
}
if {$worst ne ""} {
    puts [format "Clocks: %s, scan_out hold %.1f ps at %s" $tag {*}$worst]
}

# The scan enable's paths into each clock, where the mode leaves scan_en free
foreach clock {clk ring_clk} {
    foreach {side check} {max setup min hold} {
        set path [find_timing_paths -path_delay $side -from [get_ports scan_en] -to [get_clocks $clock]]
        if {[llength $path] > 0} {
            puts [format "Clocks: %s, scan_en %s into %s %.1f ps at %s" $tag $check $clock \
                [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
        }
    }
}
