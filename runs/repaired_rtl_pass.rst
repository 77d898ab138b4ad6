Repaired RTL pass
=================

This run is one ``make -k -j4 signoff`` of commit ``f27cf4e``, the first
layout of the repaired RTL (the ingress distance at full width, the
cutter's order behind a diversion, the TAP's asynchronous test reset, the
ring side's clear at test-mode exit, the alert and reset counts on ``out_``,
the scan output gate on the qualified scan enable) and of the shift
constraints and hold repairs that time ``scan_en``. It started at 14:20 UTC
in a clean checkout whose build folder was empty, at the Makefile's pinned
thread counts (8, and 12 for the detailed routes). When the flow had
reached the GDS and sign-off had begun, the checkout moved to commit
``c62d765``, which differs from ``f27cf4e`` only in documents, the run
records, a new report (``make scan-en-timing``) and the pending file, none
of them an input of a flow stage; the sign-off command had read the pending
file at its start, so its rows are those of ``f27cf4e``.

Stages
------

================  ==========  ================================================
Stage             Time (s)    Result
================  ==========  ================================================
synth             124         88,980 cells
floorplan         13          cells 14,450 um2, 56.07% before taps
pdn, taps, scan   24          19,922 flops replaced, 28 kept off the chains
                              (the TAP's flops, with their asynchronous
                              reset, have no scan twin and stay plain)
place             246
stitch            9           16 chains of 1,245 and 1,246 flops, 3 lockup
                              latches; chain check passes
repair            285
cts               996         setup -12.7 ps, hold +2.1 ps, and +2.1 ps with
                              the scan enable free and the shift crossings
                              timed
grt               1,174       setup -22.5 ps, hold -8.0 ps, no overflow
hold              183         setup -23.4 ps, hold +5.0 ps in both views
route             3,235       no violation after iteration 7 (38,914 after
                              the first), 43.5 GB at its peak
eco               1,051       before: setup -24.1 ps, hold -5.5 ps, 410 pins
                              over slew, hold -17.6 ps with the scan enable
                              free and the shift crossings timed; 2,062
                              cells new or changed, 3,576 nets rerouted
eco_route         3,243       no violation, 44.4 GB at its peak
eco_split_plan    143         setup -8.3 ps, hold +4.2 ps, no pin over slew,
                              so no split
eco_split         16          nothing to split, no route
eco_check         251         after 46 threshold voltage swaps setup
                              +1.5 ps, hold +4.2 ps in both views
eco_swaps, final  41
and gds
================  ==========  ================================================

The stages took 11,034 s (3 h 4 min) from synthesis to GDS, 1 h 48 min of
it in the two detailed routes: since no net was left over the slew limit,
the load split and its third route did not run.

Own checks, simulations, views and scan enable timing
-----------------------------------------------------

The own checks passed on the final database (0 of 6 failed): starting
utilization 56.40%, 16 chains of 1,245 and 1,246 flops with 3 lockup
latches and all 19,922 scan flops on them, hold buffers 2.28% of cell area
(3,908, 399.1 of 17,481.3 um2), SLVT 2.1% (2,229 of 108,362 instances),
and the clock tree on extracted wires: ``clk`` 341.1 to 398.5 ps with
57.5 ps of skew at SS (mean 366.6 ps), 210.6 to 254.4 ps with 43.8 ps at
FF (mean 230.4 ps); ``ring_clk`` 394.4 to 399.0 ps at SS (mean 396.5 ps),
226.5 to 230.8 ps at FF; ``tap_tck`` 100.0 to 119.5 ps at SS, 60.6 to
70.3 ps at FF.

All simulations passed: scan shift on the final netlist 884 ``tap_tck`` and
1,769 ``clk`` cycles with no mismatch on the 16 chains (exit by TEST_CTRL
37 ``tap_tck`` and 74 ``clk`` cycles); BIST with good memories done and
pass in 24,430 ``clk`` cycles; BIST with a stuck bit done, fail, macro 5,
address 200 in 16,630; key clear 3,240, all 1,970 key flops zero at entry,
re-entry and capture, exit by ``tap_trst_n`` 19 ``tap_tck`` and 38 ``clk``
cycles; four-state reset 1,179 ``clk`` cycles on the RTL and on the final
netlist, no unknown control output in 1,140 samples; the test-mode exit
simulation of the RTL, 3,585 ``clk`` cycles, with every read answered
right after both forced ring-side states.

``make views`` wrote every view, and ``make check-views`` passed: of 1,991
setup, 1,988 hold and 738 clock-to-output arcs at each corner the largest
clock-to-output difference was -0.91 ps at SS and -0.85 ps at FF
(``ring_out_data[24]``), setup and hold within 0.01 ps, and the 1,386 LEF
pins lie on the edges of their port groups.

``make scan-en-timing`` (run by hand on the final database and the views'
extraction, at the report's version of commit ``638de87``, which skips the
path through the scan output gate to a ``scan_out`` port):

======  ==========  =========  ================================================
Corner  Lead (ns)   Lag (ns)   Worst pins
======  ==========  =========  ================================================
SS      2.81        0.30       setup ``u_ingress.table_seq_end[0][17]_reg``;
                               hold into ``ring_clk`` +44 ps at
                               ``u_ring_node.ring_out_data[19]_reg``
FF      1.94        0.18       hold into ``ring_clk`` +25 ps at
                               ``u_ring_node.ring_out_data[62]_reg``
======  ==========  =========  ================================================

``scan_en`` meets setup and hold into every scan enable and clock gate test
enable pin at both corners.

Sign-off
--------

The sign-off command (version 1.6d) ran at 8 jobs from the GDS onwards,
beside the simulations and the views, for about 2 h 38 min. The whole
``make -k -j4 signoff``, from the empty build folder to its end, took
20,537 s (5 h 42 min).

==============  ========================================================
Check           Result
==============  ========================================================
passed          lock, size, structure, design, bench, coverage, equiv,
                placement, grid, rtl (7 of 7), lvs, drc, mutants,
                parasitics, corners, power, exceptions, clocks,
                constrained, sdc, ir (worst drop 9.9 mV on VDD and
                11.7 mV on VSS at 116 mW), macros, routing, goals (24
                checks)
crossings       14 of 17: three entries match no crossing, the shift
                entry (lockup latches, ring node and ``scan_en``), the
                ``scan_out`` entry and ``scan_qual``'s static entry, since
                the check holds ``scan_en`` at 0 and ``scan_out`` is now
                gated by it; commit ``b5d8bd1`` removes them, and
                ``signoff run --only crossings`` with that configuration
                then passed on this layout, 14 of 14
verdict         SIGNOFF FAIL: gatesim, crossings, electrical; slack open
                under the old pending row; figures recorded in
                ``runs/signoff.csv``
gatesim         23 of 24: ``ring_tap_bist`` fails on the final netlist
                from every start, at the scan output check, which
                expected ``scan_out`` to equal ``scan_in`` with
                ``scan_en`` high; that holds on the RTL and the synthesis
                netlist, which have no chains, but on the final netlist
                each output is its chain's tail. A testbench defect, not
                the design's; see below
electrical      24 of 25: port_buffers, 17 ports meet logic with no
                buffer between: ``scan_en`` and the 16 ``scan_out``
slack           92 of 96, judged open under the old pending row: hold at
                FF misses by 4.4 ps in every mode (10 of 43,584
                endpoints in func, 19.7 ps in all), on input paths:
                ``ctx_slot[7]`` and ``ctx_slot[8]`` into
                ``u_context.slot_q``, ``in_tdata[11]`` into two ingress
                entries, ``scan_in[2]`` into
                ``u_session.g_wb[0].rec_seq_q[21]_reg``; setup met at
                +1.5 ps at SS (``u_session.wb_fill[2]_reg`` into
                ``s2_rec_seq[2]_reg``), hold +4.9 ps at SS and +2.2 ps at
                TT, shift included
==============  ========================================================

The hold misses are on input ports. Sign-off references every port delay to
one register clock pin, here ``u_session.g_desc[31].desc_q[3]_reg`` at
213.3 ps at FF, 17 ps before the registers' mean there (230.4 ps), while
the capturing registers of ``u_context`` sit behind their clock gate at
250.4 ps. The ECO stage's own view read hold +4.2 ps on the same layout, so
its port reference at FF does not match sign-off's by about 9 ps at these
endpoints; that difference was not taken further in this run.

The port buffer miss has two parts. Synthesis folded the scan output gate
(``scan_in``, now the chain tail, AND the qualified enable, itself
``scan_en`` AND the qualifier) into one AND3 a chain whose third input is
the ``scan_en`` port, so the port net reaches 16 gates beside the buffers
that the global route stage puts on it ("39 pins left on its first net",
21 on run Crossing repair pass). And those AND3 cells drive the
``scan_out`` ports directly: the repair stage's output buffers are missing
there, which they were not on the earlier layouts, whose gate had no
``scan_en`` input. The cause of the second part, whether the repair stage's
port buffering skips an output whose driver the functional constraints
hold constant through ``scan_en``, has not been confirmed.

The testbench's scan output check
---------------------------------

Commit ``638de87`` replaces the check: with ``scan_en`` low, ``scan_out``
must read 0 for 8 cycles; with it high and ``scan_in`` held at all ones,
then all zeros, for 3,000 ``clk`` cycles each, every output must show both
0 and 1, which holds on the RTL and the synthesis netlist (where the output
is ``scan_in``) and on the final netlist (where it is the chain's tail after
at most a chain's length of shifts). On this layout
``signoff run --only bench,gatesim`` with that testbench then failed
``ring_tap_bist`` again on the final netlist, first at the ring monitor
(a flit out of an idle cycle) and, once the ring was left unjudged during
the shift, at the egress monitor (a bad ``out_tkeep``): 6,000 shifts move
scan data through the ring node's and the egress's registers, which drive
the ports. Commit ``81dfc43`` leaves the ring and the egress unjudged from
the shift until the core reset after it, and with it the same run passed,
bench 17 of 17 and gatesim 24 of 24.
The check failed, as it must, on two bad inputs of the RTL: the gate on the
qualifier alone (``scan_out`` 4e06 with ``scan_en`` low), and a gate held
closed (no bit seen at 1 in 6,000 shifts).
