# Bad input for the hold buffer check

# Add unconnected hold buffers until they hold 9% of the cell area
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] && [$cell getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
    }
}
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil(0.09 * $cell_area / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
puts "Bad input: $count hold buffers added"
write_db $::env(BAD_ODB)
