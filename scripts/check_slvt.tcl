# SLVT share check

# Share of logic instances in the SLVT flavour, from the database in ODB
read_db $::env(ODB)
set block [ord::get_db_block]
set limit 28.0

set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$logic} {
    error "no logic instances in $::env(ODB)"
}
set share [expr {100.0 * $slvt / $logic}]
puts [format "SLVT: %d of %d instances, %.1f%%, limit %.0f%%" $slvt $logic $share $limit]
if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %.0f%%" $share $limit]
}
