# Bad input for the SLVT check

# Move every logic cell to its SLVT twin
read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "Bad input: $swapped cells moved to SLVT"
write_db $::env(BAD_ODB)
