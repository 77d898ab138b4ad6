# Hold buffer area check

# Hold buffers are the repair's instances named hold<N>; their area must stay
# under 8% of the cell area (fill and taps aside)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 8.0

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}

# A database without a clock tree has had no hold repair to judge
if {!$clock_buffers} {
    error "no clock tree buffers in $::env(ODB): hold repair has not run"
}
if {$cell_area == 0.0} {
    error "no cells in $::env(ODB)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "Hold buffers: %d instances, %.1f um2 of %.1f um2 cell area, %.2f%%, limit %.0f%%" \
    $hold_count $hold_area $cell_area $share $limit]
if {$share > $limit} {
    error [format "hold buffer area %.2f%% is over %.0f%%" $share $limit]
}
