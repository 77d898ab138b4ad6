# Procedures of the ECO stage's sessions

# Extract the routed wires, one rule set for both corners
proc extract_both_corners {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc slack_summary {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts [format "Timing: %s, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
        $label $setup $hold $slew $capacitance]
    return [list $setup $hold $slew $capacitance]
}


# Destroy the wire of every signal net, keeping the global routes, so that
# the detailed router routes the whole block from its guides. Routing
# changed nets inside the routed block outgrew the machine: the router read
# 22.3 GB at 10% and 41.5 GB at 20% of its first pass (20.8 GB at 10% at 6
# threads), against 14.8 and 26.8 GB in the route stage, and the kernel
# stopped it at 49 GB (run Leaf-ordered chains pass); in the load split of
# run Load split pass it read 42.4 GB at 40% and stopped with DRT-1231, a
# pin without access point on a net that was not touched. A route from the
# guides avoids both.
proc destroy_signal_wires {block} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: wires of $destroyed signal nets destroyed, the global routes kept"
}
