# Scan enable lead and lag at the ports, on the final layout at one corner
#
# The shift constraints leave scan_en free and time it from the port to
# every scan enable and clock gate test enable pin of clk and ring_clk,
# setup and hold, against the shift clock. A path's launch time at the port
# is its first point's arrival (the input delay after the reference pin's
# clock arrival), and its slack says how much later (setup) or earlier
# (hold) the change could come there. So, counted from the clock's edge at
# its port:
#   lead = period - (launch + setup slack), the least time from a change of
#          scan_en to the next rising edge
#   lag  = launch - hold slack, the least time from the previous rising
#          edge to a change of scan_en
# The worst register or clock gate pin of each clock sets each figure.

source flow/platform.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$views/grossular_tai_$corner_name.spef"}]
foreach file [list $odb $spef] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

read_views $corner
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Periods, arrivals and slacks come in the SDC's time unit, ps
proc ns {ps} {
    return [expr {$ps / 1000.0}]
}

set out {}
foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set row [list $clock]
    foreach {side check} {max setup min hold} {
        # The worst path into a register or clock gate pin; a path through
        # the scan output gate to a scan_out port is timed by the port
        # budgets instead
        set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] \
            -path_delay $side -group_path_count 100 -endpoint_path_count 1]
        set path ""
        foreach candidate $paths {
            set name [get_full_name [get_property $candidate endpoint]]
            if {[llength [get_ports -quiet $name]] == 0} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            error "no $check path from scan_en into a $clock register: $sdc does not time scan_en"
        }
        set slack [get_property $path slack]
        set points [get_property $path points]
        set first [lindex $points 0]
        if {[get_full_name [get_property $first pin]] ne "scan_en"} {
            error "the $check path into $clock does not start at the scan_en port"
        }
        set launch [get_property $first arrival]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$check eq "setup"} {
            set figure [expr {$period - ($launch + $slack)}]
        } else {
            set figure [expr {$launch - $slack}]
        }
        lappend row $check [ns $figure] $endpoint [ns $slack]
        puts [format "Scan enable: %s, %s into %s, slack %.3f ns at %s, %s %.3f ns" \
            $corner_name $check $clock [ns $slack] $endpoint \
            [dict get {setup lead hold lag} $check] [ns $figure]]
    }
    lappend out $row
}

set lead 0
set lag 0
foreach row $out {
    set lead [expr {max($lead, [lindex $row 2])}]
    set lag [expr {max($lag, [lindex $row 6])}]
}
puts [format "Scan enable: %s, lead %.2f ns, lag %.2f ns, from %s and %s" \
    $corner_name $lead $lag [file tail $odb] [file tail $spef]]
