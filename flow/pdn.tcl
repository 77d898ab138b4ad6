# Power grid

source flow/platform.tcl
set build $::env(BUILD_DIR)

read_views slow
read_db $build/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Bump straps. The bumps sit on one 50 um grid at (25 + 50 i, 25 + 50 j) um
# on the die, VDD and VSS alternating. Under every bump column and row run a
# VDD strap 4 um before the bump's centre and a VSS strap 4 um after it, so
# that a 16 um pad covers a strap of each rail and feeds its own.
set bump_pitch 50.0
set strap_width 1.6
set strap_step 8.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_box [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set first_strap [expr {$bump_pitch / 2 - $strap_step / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
    -pitch $bump_pitch -offset [expr {$first_strap - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
    -pitch $bump_pitch -offset [expr {$first_strap - $core_x}] -starts_with POWER

# Vias; the cut pitches hold the deck's spacing on V6 to V8, which pdngen's
# default arrays break above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins on M4, reached from the M5 straps
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build/pdn.odb
