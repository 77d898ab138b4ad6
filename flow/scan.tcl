# Scan flop replacement

source flow/platform.tcl
source flow/scan_rules.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/taps.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the qualified scan enable, the net on the clock gates' test enables
set enable_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
        lappend enable_nets $net
    }
}
if {[llength $enable_nets] != 1} {
    error "expected one scan enable net on the clock gates, found [llength $enable_nets]"
}
set scan_enable [lindex $enable_nets 0]
puts "Scan: enable net [$scan_enable getName]"

# Rebuild a flop as its scan twin under the same name; OpenDB swaps only
# masters with the same pins, and the twin adds SI and SE.
proc replace_flop {inst twin scan_enable} {
    global block
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
}

# Swap each plain flop for its scan twin, except those kept off the chains
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    if {[scan_exempt [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    replace_flop $inst [$db findMaster $twin] $scan_enable
    incr swapped
}

# Report the flops kept off the chains by name
puts "Scan: $swapped flops replaced, [llength $kept] kept off the chains"
set report [open $build/reports/scan_exempt.txt w]
foreach name [lsort $kept] {
    puts $report $name
}
close $report

global_connect
write_db $build/scan.odb
