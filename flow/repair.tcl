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
# which meet their tree's first buffer, and scan_en, held by case analysis
# here, which the global route stage buffers.
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R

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
