# Settings of the ECO stage that came after run Release pass's route stage
#
# They stand in a file of their own so that the tree, global route, hold and
# route stages, whose inputs include flow/clock_rules.tcl, keep their keys.

# Hold margin of the ECO stage's repair, in ps, in place of the 15 ps that
# flow/clock_rules.tcl gives: 15 ps put 6,921 endpoints of the routed block
# of run Release pass under it, and the repair stopped at its buffer cap
# (RSZ-0060) after 2,324 buffers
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
