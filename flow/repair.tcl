# Electrical and timing repair after placement

source flow/platform.tcl
set build $::env(BUILD_DIR)

read_views {slow fast}
read_db $build/stitch.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# A buffer at each output's pin. An output driven from deep inside the block
# puts its whole wire on the driver's output, which the timing model of the
# hand-off views cannot show: in run Paired north row pass 342 of the models'
# clock-to-output arcs read up to 44.8 ps earlier than the block's own timing.
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R

# And a buffer at each input's pin: sign-off wants a buffer or pad at each
# port that switches, and in run Leaf-ordered chains pass 248 ports met logic
# directly (ctx_valid, in_tdata and more). buffer_ports leaves out the clocks,
# which meet their tree's first buffer.
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R

# Then every port that still meets anything but one buffer gets one by
# insert_buffer, whatever the mode constraints hold constant. buffer_ports
# leaves such ports out: in run Repaired RTL pass scan_en, whose net now
# reaches the scan output gate's AND3 cells, and the 16 scan_out ports,
# which those cells drive and which the functional constraints hold at 0
# through scan_en, reached sign-off with no buffer. The clocks meet their
# tree's root buffer; a port on no cell, or on a tie cell, does not switch.
proc port_needs_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return 0
    }
    if {[llength $iterms] > 1} {
        return 1
    }
    set iterm [lindex $iterms 0]
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
        return 0
    }
    set buffer_pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
    return [expr {![string match BUF* [$master getName]] || [[$iterm getMTerm] getName] ne $buffer_pin}]
}

proc buffer_remaining_ports {block cell skip} {
    set added {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $skip || ![port_needs_buffer $bterm]} {
            continue
        }
        if {[$bterm getIoType] ni {INPUT OUTPUT}} {
            error "port $name ([$bterm getIoType]) meets logic and is neither input nor output"
        }
        # At the port's pin, as buffer_ports places its buffers, and named,
        # since insert_buffer crashes (signal 11) making a name itself
        set box [$bterm getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        regsub -all {[^A-Za-z0-9_]+} $name _ stem
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location $location \
            -buffer_name port_buffer_[string trimright $stem _] -net_name port_net_[string trimright $stem _]
        if {[port_needs_buffer $bterm]} {
            error "port $name still meets logic after insert_buffer"
        }
        lappend added $name
    }
    return $added
}
set added [buffer_remaining_ports [ord::get_db_block] BUFx4f_ASAP7_75t_R {clk ring_clk tap_tck}]
puts "Ports: [llength $added] ports buffered after buffer_ports: [join $added { }]"

# Slew, capacitance and fanout, then setup, at both corners
repair_design
repair_timing -setup -repair_tns 100

# Legalize the new and resized cells. Wire repair can leave a buffer over the
# middle of a macro, so let cells travel up to 100 um to a free site.
detailed_placement -max_displacement {2000 400}
check_placement -verbose

report_worst_slack -max
report_tns
write_db $build/repair.odb
