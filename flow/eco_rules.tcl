# Settings of the ECO stage, apart from flow/clock_rules.tcl so that a change
# here reruns only the ECO stage

# Margins of the ECO stage's repair on the routed block. The block is routed
# again after the repair, and every net gets new wires: in run Buffered ports
# pass the ECO's own view read +10.1 ps of setup slack (margin 10 ps), no slew
# miss and no hold miss, and the routed block then read -14.2 ps of setup,
# -2.0 ps of hold and 32 pins over the slew limit (worst 364.4 ps). The
# setup margin covers the 24.3 ps that the new route cost, and the slew and
# capacitance margins (in percent) the 14% by which the worst pin went over.
set eco_setup_margin 30
set eco_slew_margin 20
set eco_cap_margin 20

# Hold margin, in ps: 15 ps put 6,921 endpoints of the routed block of run
# Release pass under it, and the repair stopped at its buffer cap (RSZ-0060)
# after 2,324 buffers; 8 ps met the 627 endpoints under it with 610 buffers
set eco_hold_margin 8

# Threshold-voltage swaps after the ECO stage's route (flow/eco_vt.tcl): at
# most this many rounds of each kind, a swap to a faster flavour only where
# hold through the cell keeps this guard, and one to a slower flavour only
# where setup does, in ps
set eco_vt_rounds 8
set eco_vt_hold_guard 10
set eco_vt_setup_guard 20

# Hold target of the swaps to a slower flavour, in ps: sign-off read the one
# shift-mode crossing of run Release pass 0.2 ps short at FF, on a path that
# the ECO stage's functional view did not time
set eco_vt_hold_target 2

# Load split after the ECO stage's route (flow/eco_split_plan.tcl): the
# buffer that takes a net's far loads, and the least distance, in um, from
# the driver to the centre of those loads for a split
set eco_split_buffer BUFx4f_ASAP7_75t_SL
set eco_split_min_distance 20
# Where the buffer stands, as a fraction of the way from the driver to the
# centre of the far loads: at the middle, each of the two wires has half the
# length, and the delay of an unbuffered wire grows with the square of its
# length
set eco_split_position 0.5
