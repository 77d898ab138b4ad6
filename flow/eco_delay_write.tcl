# ECO stage, last step: the delay cell swaps of flow/eco_delay_plan.tcl,
# put into a copy of the routed database in a session that reads no
# parasitics, so that the wires are written as the router left them

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set list [open $build/eco_delay_swaps.txt]
foreach line [split [read $list] \n] {
    if {$line eq ""} {
        continue
    }
    # Read as text: a Tcl list would drop the backslashes of escaped names
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
        error "swap line '$line' is not an instance and a master"
    }
    set inst [$block findInst $name]
    set new [$db findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
        error "swap $line: no such instance or master"
    }
    if {![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
        error "swap $line: [$inst getName] is no delay cell"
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
close $list
puts "ECO: $count delay cell swaps written into the routed database"
write_db $build/eco_delay.odb
