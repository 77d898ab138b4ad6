# Constraint check of one mode on the placed database

source flow/platform.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set stage $::env(STAGE)

read_views slow
read_db $build/$stage.odb

# Fail on any pattern in the SDC that matches nothing. OpenSTA only warns,
# and one unmatched pattern among several is easy to miss.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sta_$command
    proc $command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend flags $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $flags} {
            foreach pattern $patterns {
                if {![llength [sta_COMMAND {*}$flags -quiet $pattern]]} {
                    error "COMMAND: $pattern matches nothing in mode $::mode"
                }
            }
        }
        return [sta_COMMAND {*}$flags $patterns]
    }]
}
read_sdc constraints/$mode.sdc

# Every endpoint constrained, every port timed, no loop. Two findings are
# expected: the resets have a maximum delay instead of an input delay, and
# scan inputs stay open until the chains are stitched.
set report $build/reports/check_setup_$mode.txt
check_setup -verbose > $report
set asynchronous {rst_n ring_rst_n tap_trst_n}
set faults 0
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {![string match "  *" $line]} {
        set finding $line
        continue
    }
    set object [string trim $line]
    if {[string match "*missing set_input_delay*" $finding] && $object in $asynchronous} {
        continue
    }
    if {[string match "*unconstrained endpoints*" $finding] && [string match */SI $object]
        && [[sta::find_pin $object] net] eq "NULL"} {
        continue
    }
    puts "Check: $finding $object"
    incr faults
}
close $channel
if {$faults} {
    error "check_setup found $faults faults in mode $mode"
}
puts "Check: $mode constraints match and cover every endpoint"
