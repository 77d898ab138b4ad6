# Utilization check

# Cells, taps and macros over the core, from the database in ODB
if {![info exists block]} {
    read_db $::env(ODB)
    set block [ord::get_db_block]
}
set target 56.0
set tolerance 0.5

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization: %.2f%% (%.0f of %.0f um2), target %.1f%%" $utilization $used $core_area $target]
if {abs($utilization - $target) > $tolerance} {
    error [format "utilization %.2f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
}
