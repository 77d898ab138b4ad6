# Clock tree, then setup and hold repair against the built tree

source flow/platform.tcl
source flow/clock_rules.tcl
source flow/scan_order.tcl
set build $::env(BUILD_DIR)

read_views {slow fast}
read_db $build/repair.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is routed on M5 and above: the platform's clock estimate is for a
# much more resistive layer, which makes the builder buffer far too often.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Take the macros' clock pins off the tree. The builder would put all ten on
# one tree of their own, clocked well before the registers that they talk
# to; they go on the register tree's nearest leaves afterwards.
set macro_clock_pins [macro_clock_iterms $block]
set clock_net [[lindex $macro_clock_pins 0] getNet]
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "Clock: [llength $macro_clock_pins] macro clock pins taken off [$clock_net getName]"

# Split the large clock gates before the tree is built
puts "Clock: [clone_clock_gates $block]"
detailed_placement -max_displacement {2000 400}

# A tree for the clock ports' nets alone: the gates drive their registers
repair_clock_inverters
set root_nets [clock_port_nets]
puts "Clock: tree roots $root_nets"
clock_tree_synthesis \
    -clk_nets $root_nets \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_gate_cluster_size \
    -macro_clustering_max_diameter $clock_gate_cluster_diameter \
    -repair_clock_nets

puts "Clock: [strengthen_branch_buffers $block]"
puts "Clock: [recentre_clock_branches $block]"
detailed_placement -max_displacement {2000 400}

# Hang each macro on the ungated register tree, level with its nearest leaf
set leaves [ungated_leaf_nets $block $clock_net]
puts "Clock: [llength $leaves] ungated leaf nets"
set index 0
foreach iterm $macro_clock_pins {
    puts "Clock: [hang_macro_clock $iterm $leaves $index]"
    incr index
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_tree_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock: [buffer_slow_gate_clocks $block]"
puts "Clock: [size_clock_gates $block]"
puts "Clock: [buffer_slow_gate_clocks $block]"
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# Balance the gated branches against the clock's mean, twice, the second
# time for what the first left
foreach pass {1 2} {
    puts "Clock: [balance_clock_gates $block $clock_delay_guess]"
    estimate_parasitics -placement
}

# Delay the ring clock to the core clock's mean. The tester drives both in
# shift, where their crossings are timed together.
puts "Clock: [balance_clock_root $block ring_clk [clock_mean clk] $clock_delay_guess]"

# Each chain's flops regrouped by leaf, so that its links need no hold delay
puts "Scan: [order_chains_by_leaf $block $build/chains.txt 16]"
estimate_parasitics -placement
puts "Clock: [buffer_slow_gate_clocks $block]"

detailed_placement -max_displacement {2000 400}
write_db $build/cts_tree.odb
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance first: the enables of the gate copies made above and
# the nets that the chains' new order changed have not been repaired yet.
# Then setup, then hold at both corners. Hold is repaired with the scan
# enable free and the crossings between ring_clk and clk timed, as in shift,
# so that the chains' shift paths and the scan enable's paths are repaired as
# well as the functional ones; the delay cells are allowed for hold alone.
repair_design
repair_timing -setup -repair_tns 100
set_dont_use $dont_use_cells
allow_hold_delay_cells
shift_hold_view 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
shift_hold_view 0
set_dont_use $dont_use_cells
set_dont_use $hold_cells

# Pad the hold and input buffers by two sites each side while they are
# legalized. At the key ports on the north edge (66 pins in 14 um over the
# key pair's channel) the input buffers, their hold chains and the key write
# gates packed a 14 x 11 um box to 82% of its area, and the detailed route
# of run Stopped clean pass stalled there at about 1,900 violations. One
# site of padding took the box to 76%, and the route of run One-site
# padding pass still held 1,208 violations there after iteration 8. At 68%
# in run Release pass that box routed.
set padded [get_cells {hold* input*}]
set_placement_padding -instances $padded -left 2 -right 2
puts "Clock: [llength $padded] hold and input buffers padded by two sites each side"
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "Timing: cts, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
shift_hold_view 1
puts [format "Timing: cts, hold WNS %.1f ps in the hold view (scan enable free, shift crossings timed, ports from the first and last registers)" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
shift_hold_view 0
write_db $build/cts.odb
