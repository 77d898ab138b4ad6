# Scan chain check

# Holds the chain file in CHAINS and the stitched database in ODB to the scan
# rules: balance, every scan flop on one chain, refused flops off the chains,
# lockup latches at clock changes.
read_db $::env(ODB)
set block [ord::get_db_block]
set chain_count 16
set balance_limit 1.0
set refused_patterns {*reset_stage1* *reset_stage2* u_test_ctrl.* u_tap.*}
set failures 0

proc fail {message} {
    global failures
    puts "Chains: $message"
    incr failures
}

# Read the chain file
set chains {}
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
    set fields [split $line]
    switch -- [lindex $fields 0] {
        scan_enable {
            set scan_enable_name [lindex $fields 1]
        }
        chain {
            set chain [lindex $fields 1]
            set entries($chain) {}
            set declared($chain) -1
            lappend chains $chain
        }
        scan_in {
            set scan_in($chain) [lindex $fields 1]
        }
        scan_out {
            set scan_out($chain) [lindex $fields 1]
        }
        cell {
            lappend entries($chain) [list cell [lindex $fields 1] [lindex $fields 2]]
        }
        lockup {
            lappend entries($chain) [list lockup [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
        }
        tail {
            set tail($chain) [lindex $fields 1]
        }
        length {
            set declared($chain) [lindex $fields 1]
        }
    }
}
close $channel

if {[llength $chains] != $chain_count} {
    fail "[llength $chains] chains, not $chain_count"
}

# Check lengths and balance
set lengths {}
set owner {}
foreach chain $chains {
    set count 0
    foreach entry $entries($chain) {
        if {[lindex $entry 0] eq "cell"} {
            incr count
            set name [lindex $entry 1]
            if {[dict exists $owner $name]} {
                fail "$name is on chain [dict get $owner $name] and chain $chain"
            }
            dict set owner $name $chain
        }
    }
    if {$count != $declared($chain)} {
        fail "chain $chain lists $count cells but declares length $declared($chain)"
    }
    lappend lengths $count
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / max($shortest, 1)}]
puts [format "Chains: %d chains, %d to %d flops, spread %.2f%%" [llength $chains] $shortest $longest $spread]
if {$spread > $balance_limit} {
    fail [format "longest chain (%d) is %.2f%% longer than the shortest (%d), over %.1f%%" $longest $spread $shortest $balance_limit]
}

# Check clock changes and chain ends
set lockup_total 0
foreach chain $chains {
    set previous ""
    set latched 0
    foreach entry $entries($chain) {
        if {[lindex $entry 0] eq "lockup"} {
            set latched 1
            incr lockup_total
            continue
        }
        set domain [lindex $entry 2]
        if {$previous ne "" && $domain ne $previous && !$latched} {
            fail "chain $chain passes from $previous to $domain at [lindex $entry 1] with no lockup latch"
        }
        if {$previous ne "" && $domain eq $previous && $latched} {
            fail "chain $chain has a lockup latch before [lindex $entry 1] without a clock change"
        }
        set previous $domain
        set latched 0
        set last [lindex $entry 1]
    }
    if {[string match *sync_stage1* $last]} {
        fail "chain $chain ends on the synchronizer first stage $last"
    }
}
puts "Chains: $lockup_total lockup latches"

# Nets reached from a net through buffers, which repair and hold repair put
# on chain links after stitching
proc buffer_is {master} {
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc buffered_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![buffer_is [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
    return $nets
}

# Check every flop against the database. The scan enable may reach a flop
# through the buffers that the global route stage puts on its net.
set scan_enable_nets [dict create]
set scan_enable_net [$block findNet $scan_enable_name]
if {$scan_enable_net eq "NULL"} {
    fail "no net $scan_enable_name"
} else {
    foreach net [buffered_nets $scan_enable_net] {
        dict set scan_enable_nets [$net getName] 1
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set refused 0
    foreach pattern $refused_patterns {
        if {[string match $pattern $name]} {
            set refused 1
        }
    }
    if {$refused && [dict exists $owner $name]} {
        fail "refused flop $name is on chain [dict get $owner $name]"
    }
    if {[string match SDFH* $master] && !$refused} {
        incr scan_flops
        if {![dict exists $owner $name]} {
            fail "scan flop $name is on no chain"
        }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || ![dict exists $scan_enable_nets [$enable getName]]} {
            fail "scan flop $name has its scan enable off $scan_enable_name"
        }
    }
}
dict for {name chain} $owner {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        fail "chain $chain holds $name, which is not a scan flop in the database"
    }
}
puts "Chains: $scan_flops scan flops in the database, [dict size $owner] on chains"

# Next cell on a chain: the one scan input or lockup latch input on a net
proc chain_load {net} {
    set loads {}
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The clock port behind a clock net, through buffers, inverters and gates
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] || [string match DLL* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Walk each chain in the database from its scan_in port
foreach bterm [$block getBTerms] {
    set ports([$bterm getName]) $bterm
}
foreach chain $chains {
    if {![info exists ports($scan_in($chain))] || ![info exists ports($scan_out($chain))]} {
        fail "chain $chain has no port $scan_in($chain) or $scan_out($chain)"
        continue
    }
    set net [$ports($scan_in($chain)) getNet]
    set position 0
    set previous_clock ""
    foreach entry $entries($chain) {
        set loads [chain_load $net]
        if {[llength $loads] != 1} {
            fail "chain $chain: net [$net getName] feeds [llength $loads] scan inputs before [lindex $entry 1]"
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[$inst getName] ne [lindex $entry 1]} {
            fail "chain $chain: position $position is [$inst getName] in the database, [lindex $entry 1] in the file"
            break
        }
        if {[lindex $entry 0] eq "lockup"} {
            if {[clock_root [[$inst findITerm CLK] getNet]] ne [clock_root $previous_clock]} {
                fail "chain $chain: lockup latch [$inst getName] is not on the clock of the flop before it"
            }
            set net [[$inst findITerm Q] getNet]
        } else {
            set previous_clock [[$inst findITerm CLK] getNet]
            set net [[$inst findITerm QN] getNet]
            incr position
        }
        if {$net eq "NULL"} {
            fail "chain $chain: [$inst getName] drives no net"
            break
        }
    }
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getName] ne $tail($chain)} {
        fail "chain $chain ends on net [$net getName], the file gives $tail($chain)"
    }

    # The tail must reach scan_out through the qualifying gate, which may
    # stand behind the repair stage's buffers at the port
    set out_net [$ports($scan_out($chain)) getNet]
    set walking 1
    while {$walking} {
        set walking 0
        foreach iterm [$out_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [buffer_is [[[$iterm getInst] getMaster] getName]]} {
                set out_net [[[$iterm getInst] findITerm A] getNet]
                set walking 1
                break
            }
        }
    }
    set reaches 0
    foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set tail_nets [buffered_nets $net]
        foreach input [[$iterm getInst] getITerms] {
            if {[$input getIoType] eq "INPUT" && [lsearch -exact $tail_nets [$input getNet]] >= 0} {
                set reaches 1
            }
        }
    }
    if {!$reaches} {
        fail "chain $chain: tail [$net getName] does not drive the gate in front of $scan_out($chain)"
    }
}

if {$failures > 0} {
    error "$failures scan chain rule violations"
}
puts "Chains: PASS"
