Buffered ports pass
===================

This run built the block with ``make signoff`` in a clean checkout, with
build/ empty, at commit ``0abb408`` (stages from synthesis to the detailed
route). Its first ECO attempt stopped, and the chain check after the tree
stage failed on the new port buffers; the fixes of commits ``926837b`` (the
chain check) and ``80a8cb3`` (the ECO stage) were pulled into the checkout
and ``make signoff`` was started again, which reran only the stages whose
inputs had changed. Every stage ran at 8 threads and both detailed routes at
12.

It carries the changes that the previous run's sign-off called for:

* a buffer at each input and output pin (sign-off's port buffer check found
  248 ports meeting logic directly, and the hand-off views' clock-to-output
  arcs read up to 44.8 ps early where a driver stood far from its pin),
* clock gates split at a 30 um span whatever their register count (the
  wire, not the gate, set the clock pin slew of the slot description gates),
* at most four cut rows in the grid's via stacks from M5 to M8 (M6.W.2 on
  781 pads of 1.536 um),
* the ECO stage timing new and changed nets on the placement's estimate
  rather than with no wire, and repairing setup to a margin of 10 ps.

Stages
------

Each stage's wall time, from the stage log (``Time:`` lines):

===========  ==========  ===========================================
Stage        Time (s)    Result
===========  ==========  ===========================================
synth        112         89,097 cells
floorplan    13          56.07% of the core before taps
pdn          10
taps         11
scan         9           19,919 flops replaced
place        308
stitch       11          16 chains of 1,244 and 1,245 flops, 6 lockups
repair       339         setup -1.9 ps at SS
cts          846         setup -31.2 ps, hold +4.7 ps, 6,101 hold buffers
grt          1,125       no overflow, setup -4.3 ps, hold -17.9 ps
hold         223         setup -47.5 ps, hold +4.6 ps, 581 buffers
route        4,706       no violation after iteration 10, 43.5 GB
eco          999         repair session (second attempt)
eco_route    4,509       no violation after iteration 13, 44.3 GB
eco_check    214         setup -14.2 ps, hold -2.0 ps, 32 slew pins
final        32
gds          29
===========  ==========  ===========================================

From synthesis to GDS the stages took 13,496 s (3 h 45 min), not counting the
failed first ECO attempt. The own checks and the four final-netlist
simulations followed (the simulations 3,431 s in all), then the hand-off views and sign-off.

What happened
-------------

The tree stage split 226 clock gates over 24 registers or 30 um into 986
more copies. Its worst register clock pin read 69.9 ps at SS on estimated
wires, against the stage's aim of 70 ps. Ordering the chains by leaf took the
links between leaves from 14,182 to 3,179. The chain check after the stage
then failed on all 16 chains. Each ``scan_out`` port was now driven by the
repair stage's output buffer, and the check looked for the chain's qualifying
gate on the port's own net. The check now follows buffers back from the port
(commit ``926837b``), and passed on the same database.

Setup came out of the repair stages met each time and was then lost to hold
repair:

==================================  ============  ==========  ============
Step                                Setup (ps)    Hold (ps)   Hold buffers
==================================  ============  ==========  ============
tree stage, after setup repair      +0.1          n/a         n/a
tree stage, after hold repair       -31.2         +4.7        6,101
global route, after setup repair    -4.3          -17.9       n/a
hold stage                          -47.5         +4.6        581
routed, extracted                   -54.0         -4.5        n/a
==================================  ============  ==========  ============

The worst path after the hold stage runs from ``u_context.slot_q[8]_reg``
through three hold buffers in series (one from the tree stage, two from the
hold stage), placed at the register's output ahead of a slew buffer that
drives both an SRAM address pin of ``u_sram_tcp0`` (which needs about 50 ps
of hold) and the logic to ``u_ingress.s1_keep``. The buffers delay the setup
path as much as the SRAM's hold path. OpenROAD's hold repair does not make a
setup miss by default, yet here it did, at both stages. The cause has not
been found.

The detailed route took 73 minutes at 12 threads, 43.5 GB at its peak. Its
initial route left 39,612 violations and the tenth iteration none:

===========  ======  =====  =====  ===  ===  ===  ===  ===  ==  ==
Iteration    0       1      2      3    4    5    6    7    8   9
===========  ======  =====  =====  ===  ===  ===  ===  ===  ==  ==
Violations   39,612  6,555  4,725  433  204  195  181  145  76  13
===========  ======  =====  =====  ===  ===  ===  ===  ===  ==  ==

The first ECO attempt set the placement's estimate as the source inside an
incremental global route, and ``repair_timing`` stopped on GRT-0703 (no
segment connects to the pin position) in its first pass. The stage now
repairs before any global route and routes the whole block globally after
the repair (commit ``80a8cb3``). Its repair took setup from -54.0 to
+10.1 ps on its own view, slew misses from 401 to 0 (94 buffers), and hold
from -18.7 to +5.0 ps with 153 hold buffers, 541 cells new or changed in
all.

The detailed route of the ECO stage, from the new global routes with every
signal wire destroyed, reached no violation after iteration 13 (70 minutes,
44.3 GB at its peak). On its extraction the block read:

========================  ==========  =========  ==========
Layout                    Setup (ps)  Hold (ps)  Slew pins
========================  ==========  =========  ==========
routed, before the ECO    -54.0       -4.5       401
ECO repair, its own view  +10.1       +5.0       0
after the ECO route       -14.2       -2.0       32
========================  ==========  =========  ==========

The ECO closed most of the gap, against -49.4 ps, +3.1 ps and 35 pins after
the ECO of run Leaf-ordered chains pass, but the new route of every net still
moved setup by 24 ps and hold by 7 ps from the repair's view. The margin of
10 ps was too small for that. The 153 hold buffers came after the setup
repair, and at the tree and hold stages hold repair had cost setup, as
above.

Own checks and simulations
--------------------------

The own checks passed on the final database: starting utilization 56.37% of
the core with taps after placement (target 56%, within 0.5 points), 16
chains of 1,244 and 1,245 flops with 6 lockup latches, hold buffers 2.89% of
cell area (6,854), SLVT 1.3% of instances (1,473 of 109,496), and the clock
tree at both corners:

==========  =================================  =================================
Clock       SS: insertion, skew (ps)           FF: insertion, skew (ps)
==========  =================================  =================================
clk         341.9 to 410.6, 68.6               210.9 to 264.3, 53.3
ring_clk    398.5 to 404.2, 5.7                229.0 to 234.5, 5.5
tap_tck     97.6 to 105.8, 8.2                 60.0 to 65.8, 5.8
==========  =================================  =================================

All four simulations on the final netlist passed:

===================  ===================================================  =========================  ========
Simulation           Result                                               Cycles                     Time (s)
===================  ===================================================  =========================  ========
scan shift           16 chains, no mismatch                               883 tap_tck, 1,767 clk     816
BIST, good memories  done, pass                                           1,221 tap_tck, 24,430 clk  905
BIST, stuck bit      done, fail in macro 5 at address 200                 831 tap_tck, 16,630 clk    611
key clear            1,970 key flops zero at entry, re-entry and capture  1,389 tap_tck, 3,241 clk   1,027
four-state reset     no unknown control output in 1,140 samples           59 tap_tck, 1,179 clk      72
===================  ===================================================  =========================  ========

Sign-off
--------

The sign-off command ran on the final layout in the checkout, without
``--record`` and at 7 jobs, while the views were built (``build/signoff/
parallel``); the recorded run of ``make signoff``'s last step followed. There
is no lock folder beside the checkout, so its lock item reads N/A there.
Results read from the first run:

==============  ========================================================
Check           Result
==============  ========================================================
passed          size, design, structure, bench, coverage, equiv, rtl,
                gatesim, mutants, placement, grid, macros, power,
                parasitics, corners, lvs, routing
drc             the deck's rules pass in the 124 windows drawn (M6.W.2
                is gone with four cut rows), so the pending row fails as
                stale and is removed
crossings       2 unlisted crossings from the ring side of u_csr_sync to
                scan_out in func, capture and bist; the entry for chains
                that end in ring_clk's domain named u_ring_node only. With
                it widened (commit ``600a7a1``) the check passes (run with
                ``--only crossings``)
electrical      21 of 25: 32 pins over 320 ps of slew at SS in each mode,
                worst 364.4 ps; every port has its buffer
slack           77 of 84: setup -14.2 ps at SS on 23 endpoints in func,
                capture and bist, worst u_tcp_tracker.s3_valid_reg to
                u_cutter.flags4[2]_reg; hold -2.0 ps at FF on one endpoint
                in every mode, u_alert.tag_q[73]_reg to
                u_inject.g_record[0].lanes_q[113]_reg
not finished    clocks, ir, sdc, constrained, exceptions, when this record
                was written
==============  ========================================================

``make check-views`` on the views of this layout fails on 195
clock-to-output arcs (139 at SS, 56 at FF) that read more than 10 ps earlier
in the models than in the block, up to 26.9 ps at SS (``out_tdata[166]``);
run Paired north row pass had 342 over, up to 44.8 ps, before the outputs had
a buffer at their pins. Setup and hold arcs agree within 0.01 ps, and every
LEF pin lies on its edge.

Not run or not checked
----------------------

* The stage times of one uninterrupted ``make signoff``: this run was
  resumed twice, and the first ECO attempt's 999 s and the failed chain
  check are not in the table.
* The cause of setup lost to hold repair at the tree and hold stages.
* Synthesis at the same stage key gave a netlist that differs from run
  Leaf-ordered chains pass's in the names of two nets only (swapped), so
  a rerun is not byte for byte the same before placement.
