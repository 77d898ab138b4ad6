# Bad input for the utilization check

# Add buffers worth three points of the core to the placed design
read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set extra [expr {0.03 * double([$core dx]) * [$core dy]}]
set count [expr {int($extra / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $buffer extra_buffer_$i
}
puts "Bad input: $count buffers added"
write_db $::env(BAD_ODB)
