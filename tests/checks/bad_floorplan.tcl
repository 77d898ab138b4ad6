# Bad input for the floorplan check

# Turn one state macro so that its pins face the west edge
read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_sram_rec0.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "Bad input: [$inst getName] turned to R0"
    }
}
write_db $::env(BAD_ODB)
