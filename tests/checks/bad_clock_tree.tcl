# Bad input for the clock tree check

# Put twelve delay cells in front of one register's clock pin
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set victim [$block findInst u_csr.scratch\[0\]_reg]
if {$victim eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set victim $inst
            break
        }
    }
}
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set i 0} {$i < 12} {incr i} {
    set delay [odb::dbInst_create $block $master bad_clock_delay_$i]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block bad_clock_net_$i]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "Bad input: twelve delay cells before [$victim getName]/CLK"
write_db $::env(BAD_ODB)
