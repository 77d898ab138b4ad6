Load split pass
===============

This run takes the layout of run Delay cell pass through the ECO stage's new
load split, then to GDS and through sign-off:

* the stages from synthesis to the ECO stage's detailed route are those of
  run Delay cell pass (files of commit ``c396916``). That run's ECO route
  had been followed by its swaps, so the route was run again from the same
  ``eco_groute.odb`` in a folder of its own, at the same 12 threads: it
  repeated the first run's log, count for count (39,249 violations after
  the first pass, 6,567, 4,892, 292, 17, 10, 10, then none after iteration
  7; 1,020,621 um of wire), in 3,069 s;
* the load split (commits ``4fe52d2``, ``768c0bb`` and ``a62f06a``), the
  extraction with its swaps, and the swaps' session then ran by hand with
  the commands of ``make eco``, at 8 threads and the route's 12;
* the stage key of the ECO stage was written for commit ``0cd0b4b`` once
  its steps had run, and ``make -k -j4 signoff`` ran in a clean checkout of
  commit ``0cd0b4b`` whose build folder held these databases: it ran the
  final stage, the GDS, the sign-off command (8 jobs, recorded), the own
  checks, the final-netlist simulations, the views with their check, and
  the layout picture.

Stages
------

===============  ==========  ================================================
Stage            Time (s)    Result
===============  ==========  ================================================
eco_route        3,069       the second run of run Delay cell pass's ECO
                             route (its first: 2,805 s), no violation after
                             iteration 7
eco_split_plan   154         routed and extracted: setup -54.5 ps, hold
                             +5.9 ps, 11 pins over slew on 2 nets; a split
                             planned for both
eco_split        3,527       2 BUFx4f SL added; no violation after
                             iteration 7, 44.8 GB at its peak (12 threads)
eco_check        332         setup -19.7 ps, hold +4.8 ps, no pin over
                             slew; after 271 threshold voltage swaps setup
                             +2.3 ps, hold +4.8 ps; hold -41.5 ps with the
                             scan enable free and the shift crossings timed
eco_swaps        5           271 swaps written (212 to SL, 48 to R, 11 to L)
final            20
gds              21
===============  ==========  ================================================

The first attempt of ``eco_split`` routed the split nets alone inside the
routed block. It stopped with DRT-1231 (no access point on the scan enable
pin of ``u_pipeline.u_session.g_flag_group[3].live_q[43]_reg``, on a net
that it had not touched), having read 42.4 GB at 40% of its first pass, and
wrote no database. Commit ``a62f06a`` routes the whole block again from its
guides instead, as the ECO stage's route does; the table gives that attempt.
An earlier plan, at commit ``4fe52d2``, put each buffer at the centre of its
far loads; commit ``768c0bb`` puts it half way from the driver, and only that
plan was built.

Load split
----------

The plan read two nets over the slew limit on the routed block:

* ``net33821``, driven by the ECO repair's BUFx24 SL ``wire33821`` at
  (25.4, 124.6) um: 12 of its 45 loads, centred 74.1 um away at (77.8,
  102.9), went to ``eco_split_2``, planned at (51.6, 113.8) and legalized
  at (51.6, 113.1). This is the net through which all 12 setup misses of
  run Delay cell pass ran, with its 10 farthest loads at 320.9 to
  326.9 ps of slew against 320.
* ``_013780_``, the output of ``u_pipeline.u_cutter.main_entry[85]_reg``
  at (118.7, 143.0): its one far load, 107.0 um away, went to
  ``eco_split_1``, planned at (171.9, 142.7) and legalized at (147.3,
  142.3), 24.6 um west of its plan. In run Delay cell pass a swap of the
  flip-flop had met this net's limit.

The whole block's detailed route from its guides then read:

=========  ==========  ===========  ==========
Iteration  Violations  Time (min)   Peak (GB)
=========  ==========  ===========  ==========
0          39,667      16.9         42.0
1          6,314       17.4         44.8
2          4,584       11.6         44.8
3          270         6.4          44.8
4          5           1.0          44.8
5          4           0.1          44.8
6          4           0.1          44.8
7          0           1.1          44.8
=========  ==========  ===========  ==========

On the new extraction no pin is over the slew limit, and setup read
-19.7 ps before the swaps (-54.5 ps on the route before the split, both
without swaps). After the swaps setup met at +2.3 ps and hold at +4.8 ps on
the functional view.

The flow's hold view with the scan enable free and the crossings between
``ring_clk`` and ``clk`` timed read -41.5 ps, as in run Delay cell pass
(-44.0 ps), and its hold round found 6 cells on paths under 2 ps of which
none could go slower. A session with the shift mode's constraints alone on the
same extracted wires, both corners loaded, then showed the two paths: ``u_csr_sync.core_ack_reg`` into ``u_ack_sync.sync_stage1_reg``,
-41.5 ps at SS and -19.4 ps at FF, and ``core_error_reg`` into
``ring_rsp_error_reg``, -19.3 ps and -6.2 ps. ``ring_clk`` reaches these
registers about 50 ps after ``clk`` reaches the launching ones (at FF 257.7
against 207.5 ps), and no hold repair before the route timed these
crossings: every stage repairs hold on the functional constraints, where
they are false. Commit ``3ad9f8f`` makes the ECO stage's repair time them
(below); it came after this run's sign-off had started.

Own checks, simulations and views
---------------------------------

The own checks passed on the final database (0 of 6 failed): starting
utilization 56.43%, 16 chains of 1,244 and 1,245 flops with 6 lockup
latches, hold buffers 2.13% of cell area (3,592), SLVT 2.3% (2,496 of
106,378 instances), and the clock tree: ``clk`` 339.8 to 411.3 ps with
71.5 ps of skew at SS, 210.8 to 267.4 ps with 56.7 ps at FF; ``ring_clk``
412.7 to 418.2 ps at SS (mean 415.7 ps, against ``clk``'s 373.7 ps);
``tap_tck`` 18.2 and 12.9 ps of skew.

All four simulations on the final netlist passed: scan shift 883
``tap_tck`` and 1,767 ``clk`` cycles with no mismatch on the 16 chains; BIST
with good memories done and pass in 24,430 ``clk`` cycles; BIST with a stuck
bit done, fail, macro 5, address 200 in 16,630; key clear 3,241, with all
1,970 key flops zero at entry, re-entry and capture; four-state reset 1,179,
no unknown control output in 1,140 samples.

``make views`` wrote every view, and ``make check-views`` passed: of 1,991
setup, 1,988 hold and 782 clock-to-output arcs at each corner, the largest
clock-to-output difference was -0.91 ps at SS and -0.85 ps at FF
(``ring_out_data[42]``), setup and hold within 0.01 ps, and the 1,386 LEF
pins lie on the edges of their port groups. On release 1.0 the same check
failed on ``out_tdata[166]`` at 10.3 ps.

Sign-off
--------

The sign-off command ran recorded, at 8 jobs, for 10,171 s (2 h 50 min),
in a checkout with the lock beside it, whose lock item passed.

==============  ========================================================
Check           Result
==============  ========================================================
passed          lock, size, structure, design, bench, coverage, equiv,
                rtl (7 of 7), grid, placement, crossings, gatesim,
                mutants, lvs, power, drc, parasitics, electrical,
                corners, ir, exceptions, clocks, constrained, sdc,
                macros, routing, goals (27 checks)
slack           81 of 84 items: hold in shift misses at every corner,
                -41.5 ps at SS (2 endpoints, 60.8 ps in all), -27.4 ps
                at TT (3), -19.4 ps at FF (2), worst
                ``u_csr_sync.core_ack_reg`` into
                ``u_ack_sync.sync_stage1_reg``; setup met at +2.3 ps at
                SS in func, capture and bist
                (``u_cutter.main_entry[439]_reg`` into the enable of
                ``u_cutter.u_s5_gate.u_icg_copy20``), hold +13.4 ps at SS
                and +4.8 ps at FF in the other modes
electrical      worst slew 314.7 ps at SS against 320, worst
                capacitance 17.05 fF against 23.04
clocks          ``clk`` port register skew 27.0 ps at SS, 24.1 ps at TT,
                22.6 ps at FF; clock pin slew 56.3 ps at TT
ir              VDD 1.56% (11.0 mV), VSS 1.29% (9.0 mV) at 111.2 mW
verdict         SIGNOFF FAIL: slack
==============  ========================================================

The mutants check passed, with four control mutants surviving that
*Grossular-TAI verification* discusses (the reset value of
``table_short``, ``start_pending_q[1]`` stuck at 0, a constant bit in the
record tracker's install test, ``!s2_install`` stuck at 1 in the TCP
tracker).

The fix
-------

Commit ``3ad9f8f`` makes the ECO stage's hold repair time the crossings
between ``ring_clk`` and ``clk`` as shift does. Its repair session ran on
this run's routed database (``route.odb``) in a folder of its own, at 8
threads, in 1,182 s: before it, hold read -51.0 ps with the scan enable
free and the crossings timed; it changed 2,117 cells (2,090 at commit
``c396916``) and put an HB4xp67 on each of the two paths, which read
+8.2 ps and +17.4 ps at FF on the repair's own view (a first session at 4
threads, 1,431 s). The ECO route, the load split and the swaps after that
repair started once sign-off had ended; they had not ended when this
record was written, and the layout has not been signed off.

Not run or not checked
----------------------

* The stages up to the ECO stage's route were not run again at this
  commit; their times and figures are run Delay cell pass's, and the
  layout was not built by one ``make signoff`` from an empty build folder.
* Whole ``make signoff``: the stages from synthesis to GDS took about
  14,700 s (synthesis about 160 s; the floorplan to the ECO route 10,459 s
  in run Delay cell pass, its clock tree stage counted once; then the load
  split's plan and route, the extraction with its swaps, the swaps' session,
  the final stage and the GDS, 4,059 s), and sign-off 10,171 s beside the
  simulations and the views, so the whole would take about 6 h 55 min, over
  the six hours asked for.
* ``signoff run --release`` was not run: the verdict is SIGNOFF FAIL.
