Port reference pass
===================

This run is one ``make -k -j4 signoff`` of commit ``689a814`` from an empty
build folder, started at 03:42 UTC in a clean checkout at the Makefile's
pinned thread counts (8, and 12 for the detailed routes). Its RTL is that of
run Repaired RTL pass; its flow differs in two ways:

* the repair stage gives every port but the clocks a buffer at its pin,
  with ``insert_buffer`` where ``buffer_ports`` leaves a port out;
* every hold repair and hold figure of the clock tree, hold and ECO stages
  and of the threshold voltage swaps times each input delay from the
  register clock pin of its clock that arrives first, and each output delay
  against the one that arrives last, at SS and FF (the hold view).

The machine of this run was slower than that of run Repaired RTL pass: each
stage took 1.6 to 2.2 times as long (synthesis 202 s against 124, the first
detailed route 7,031 s against 3,235). The session that started the run
ended during the load split's route; in the next session, on the same
build folder, the ECO stage's recipe was taken up again at its load split
(the ECO route had written ``eco.odb``, and the split plan its list), with
the Makefile's commands and settings, and ``make -k -j4 signoff`` then went
on from the ECO stage's database, rebuilding nothing before it since no
stage input had changed.

Stages
------

================  ==========  ================================================
Stage             Time (s)    Result
================  ==========  ================================================
synth             202         88,980 cells, as in run Repaired RTL pass
floorplan         24          cells 14,450 um2, 56.07% before taps
pdn, taps, scan   59          19,922 flops replaced, 28 kept off the chains
place             534
stitch            15          16 chains of 1,245 and 1,246 flops, 4 lockup
                              latches; chain check passes
repair            532         369 output and 997 input buffers by
                              ``buffer_ports``, then 17 by ``insert_buffer``:
                              ``scan_en`` and the 16 ``scan_out`` ports
cts               1,974       setup -18.0 ps, hold +2.9 ps, and +0.8 ps in
                              the hold view
grt               2,026       setup -36.6 ps, hold -14.6 ps, no overflow
hold              364         340 hold buffers; setup -36.6 ps, hold
                              +5.0 ps, and +5.0 ps in the hold view
route             7,031       no violation after the last iteration (38,910
                              after the first), 43.4 GB at its peak
eco               1,792       before: setup -43.8 ps, hold -7.5 ps, 449 pins
                              over slew, hold -38.7 ps in the hold view;
                              setup repair to -27.6 ps, hold repair (25
                              buffers) to +8.0 ps in the hold view; 2,138
                              cells new or changed, 3,762 nets rerouted
eco_route         6,784       no violation after the last iteration (39,915
                              after the first), 44.3 GB at its peak
eco_split_plan    254         setup -43.9 ps, hold +1.2 ps, 9 pins over the
                              slew limit on 3 nets, each planned for a load
                              split
eco_split         7,093       3 buffers (BUFx4f, SLVT); no violation after
                              the last iteration
eco_check         623         after the ECO: setup -42.4 ps, hold +3.9 ps, no
                              pin over slew, hold -4.2 ps in the hold view;
                              after 58 threshold voltage swaps: setup
                              -25.4 ps, hold +3.9 ps, hold -1.7 ps in the
                              hold view
eco_swaps, final  62
and gds
================  ==========  ================================================

The load split (its route again from the start) and the stages after it ran in the second session. The
setup figures of these stages take each port delay from the SDC's own
reference pin, which with SS and FF loaded is a register that arrives
41 ps after the mean at SS (406.6 ps against 365.5 ps); sign-off's pin at
SS arrives at 390.8 ps, so the flow reads setup on input paths up to 16 ps
worse than sign-off does.

Own checks, simulations, views and scan enable timing
-----------------------------------------------------

The own checks passed on the final database (0 of 6 failed): starting
utilization 56.40%, 16 chains of 1,245 and 1,246 flops with 4 lockup
latches and all 19,922 scan flops on them, hold buffers 2.58% of cell area
(4,409, 451.1 of 17,508.7 um2), SLVT 1.8% (1,923 of 108,633 instances),
and the clock tree on extracted wires: ``clk`` 332.0 to 401.9 ps with
69.9 ps of skew at SS (mean 365.5 ps), 212.0 to 261.5 ps with 49.5 ps at
FF (mean 231.5 ps); ``ring_clk`` 393.8 to 398.3 ps at SS, 226.5 to
231.4 ps at FF; ``tap_tck`` 94.8 to 116.9 ps at SS, 57.6 to 68.7 ps at FF.

All simulations passed on the final netlist: scan shift 884 ``tap_tck`` and
1,769 ``clk`` cycles with no mismatch on the 16 chains; BIST with good
memories done and pass in 24,430 ``clk`` cycles; BIST with a stuck bit
done, fail, macro 5, address 200 in 16,630; key clear 3,240, all 1,970 key
flops zero at re-entry and capture; four-state reset 1,179 ``clk`` cycles
on the RTL and on the final netlist, no unknown control output in 1,140
samples; and the test-mode exit simulation of the RTL.

``make views`` wrote every view, and ``make check-views`` passed: of 1,991
setup, 1,988 hold and 738 clock-to-output arcs at each corner the largest
clock-to-output difference was -0.92 ps at SS and -0.88 ps at FF
(``ring_out_data[22]``), setup and hold within 0.01 ps, and the 1,386 LEF
pins lie on the edges of their port groups.

``make scan-en-timing`` on the final database and the views' extraction:

======  ==========  =========  ================================================
Corner  Lead (ns)   Lag (ns)   Worst pins
======  ==========  =========  ================================================
SS      2.62        0.17       setup into ``clk`` at
                               ``u_ingress.g_entry[0].u_gate.u_icg_copy2/SE``;
                               hold into ``ring_clk`` +155 ps at
                               ``u_ring_node.ring_out_data[2]_reg/SE``
FF      1.77        0.11       setup into ``clk`` at the same pin; hold into
                               ``ring_clk`` +119 ps at
                               ``u_ring_node.ring_out_data[2]_reg/SE``
======  ==========  =========  ================================================

``scan_en`` meets setup and hold into every scan enable and clock gate test
enable pin at both corners.

Sign-off
--------

The sign-off command (version 1.6d) ran at 8 jobs from the GDS onwards,
beside the simulations and the views, from 13:50 UTC. When this record was
last written it had been running for 4 h 50 min and had judged these
checks; exceptions, clocks, constrained, sdc, routing and goals had not
reported, so its verdict line is not known.

==============  ========================================================
Check           Result
==============  ========================================================
passed          lock, size, structure, design, bench (17 of 17),
                coverage, grid, equiv, lvs, rtl (7 of 7), crossings
                (14 of 14), gatesim (24 of 24), drc, mutants (the four
                control survivors 91, 97, 108 and 110), placement,
                power, parasitics, corners, macros, ir
electrical      25 of 25: every port has its buffer
slack           93 of 96: setup at SS misses by 9.6 ps in func, capture
                and BIST, one endpoint in each (``vrd_alert[5]`` into
                ``u_verdict.main_desc_q[5]_reg``); shift's setup at SS
                +789 ps; hold met in every mode: worst +7.3 ps at SS,
                +10.3 ps at TT, +3.9 ps at FF (shift and the other modes
                alike at FF)
N/A             rebuilt, frozen, antenna
==============  ========================================================

Sign-off references the port delays at SS to
``u_pipeline.u_session.g_flag_group[3].live_q[13]_reg`` (390.8 ps, 25 ps
after the register mean) and at FF to
``u_pipeline.u_ingress.g_entry[2].data_q[82]_reg``. The hold misses of run
Repaired RTL pass's layout on input paths are not there on this one; the
arrival of sign-off's FF pin was not read.

Port buffers
------------

On the repair stage's database ``buffer_ports`` inserted no buffer at
``scan_en`` nor at the 16 ``scan_out`` ports, the 17 ports that sign-off's
electrical check found unbuffered on run Repaired RTL pass. The same
command on a small netlist (an input held at 0 by case analysis, and an
AND gate on it driving an output) left out both the input and the output:
``buffer_ports`` skips a port whose net the constraints hold constant. The
repair stage's own ``insert_buffer`` then buffered exactly these 17 ports,
each at its pin.

Port references for hold
------------------------

The stages name the bounding registers of each clock in their logs. On the
routed, extracted block (ECO stage) ``clk``'s first register clock pin,
``u_context.rec_seq_q[23]_reg``, arrives at 217.5 ps at FF against a mean of
231.7 ps (331.5 ps against 365.6 ps at SS), and its last,
``u_pipeline.u_session.g_desc[309].desc_q[2]_reg``, at 260.7 ps
(391.8 ps at SS). In the earlier stages, on estimated wires, the first pin
was 16 to 18 ps before the mean at FF and 20 ps before it at SS.

The hold view read -38.7 ps on the routed block before the ECO, against
+5.0 ps at the hold stage on the global routes: the extracted wires moved
the clock arrivals, and with them which register arrives first and how
early. The ECO stage's hold repair mended it with 25 buffers and 4 resized
cells, to +8.0 ps in the hold view.

Setup
-----

Sign-off's one miss is setup at SS on an input path, ``vrd_alert[5]`` into
``u_verdict.main_desc_q[5]_reg``, by 9.6 ps in func, capture and BIST (1 of
43,564 endpoints). Sign-off references the port's delay at SS to
``u_pipeline.u_session.g_flag_group[3].live_q[13]_reg``, whose clock
arrives at 390.8 ps, 25 ps after the register mean; the data then pass
three HB4 delay cells that the hold repairs put there, 305 ps of the
path's 394 ps: ``hold30136`` 85.5 ps, ``hold30137`` 142.3 ps (it drives
10.4 fF with a 161 ps edge) and ``hold30138`` 77.5 ps. The setup repairs and
the threshold voltage swaps leave the delay cells as they are, so the ECO
stage's setup repair stopped at -27.6 ps on this path and the swaps at
-25.4 ps in the flow's view (under its later reference pin).

Hold on this endpoint leaves room: in the flow's view at FF +40.5 ps, and
+12.5 ps in the hold view. Commit ``375a298`` adds a last ECO step that
swaps each delay cell on a path still missing setup one flavour faster where
hold through it in the hold view keeps the swaps' guard (10 ps), and writes
the result to a database of its own, which the final stage reads. On this
run's swapped block, with the ECO check's extracted wires, the step swapped
the three cells to SLVT: setup WNS +0.7 ps in the flow's view, hold +3.9 ps
as before, and in the hold view -1.7 ps with 4 endpoints under 0 before
and after (``u_verdict.main_desc_q[6]`` the worst; sign-off's hold at FF is
+3.9 ps). Run through the final stage, the GDS and sign-off, that is the
next layout; it had not been judged when this record was written.
