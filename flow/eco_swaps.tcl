# ECO stage: the threshold-voltage swaps of flow/eco_check.tcl, put into the
# routed database in a session that reads no parasitics, so that the wires
# are written as the router left them

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set swaps [open $build/eco_swaps.txt]
set count 0
foreach line [split [read $swaps] \n] {
    if {$line eq ""} {
        continue
    }
    # Names are read as text, not as a Tcl list, which would drop the
    # backslashes of escaped brackets (u_x.q\[3\]_reg)
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
        error "swap line '$line' is not an instance and a master"
    }
    set inst [$block findInst $name]
    set new [$db findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
        error "swap $line: no such instance or master"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "swap $line: [$old getName] and $master differ in size"
    }
    if {![$inst swapMaster $new]} {
        error "swap $line: swapMaster refused"
    }
    incr count
}
close $swaps
puts "ECO: $count threshold-voltage swaps written into the routed database"
if {$count > 0} {
    write_db $build/eco.odb
}
