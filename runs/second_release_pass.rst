Second release pass
===================

This run is the release run of 1.0, in place of run Release pass. It took
the ECO stage of run Release pass again, in that run's checkout, from the
ECO stage's global route onward, with the ECO stage's files of commit
``85390c5``:

* the stages from synthesis to the detailed route are those of run Release
  pass (files of commit ``5b8d5f4``), and so is the ECO stage's repair and
  global route (``eco_groute.odb``, files of commit ``1579f4d``). The
  repair session's own file (``flow/eco.tcl``) and the one setting that it
  reads from ``flow/eco_rules.tcl`` (the hold margin of 8 ps) are unchanged
  in commit ``85390c5``, so it was not run again;
* the ECO stage's detailed route, its swaps and everything after them ran
  again: the route with the same file, the swaps with the changes of
  commits ``c1cf847``, ``efff5ae``, ``b56d5be`` and ``85390c5``.

The stage key of the ECO stage was written for commit ``85390c5`` once its
four steps had run, and ``make final gds`` followed. The own checks, the
simulations, the views with their check and the sign-off command then ran
side by side from their own targets, with the commands that ``make
signoff`` uses, the sign-off command at 8 jobs and recorded.

It carries these changes against run Release pass:

* the swaps go into the routed database in a session that reads no
  parasitics, so the router's wire patches stay in the GDS;
* hold is read with the crossings between ``ring_clk`` and ``clk`` timed as
  in shift, and mended to a 2 ps target;
* a flip-flop may go one flavour faster as the driver of a net over the
  slew limit;
* the swaps find each instance through the timer (the database escapes the
  brackets of a name, and the stage had skipped every bracketed cell).

Stages
------

===========  ==========  ===========================================
Stage        Time (s)    Result
===========  ==========  ===========================================
eco_route    4,638       no violation after iteration 19, 44.0 GB
eco_check    562         setup +3.1 ps, hold +3.0 ps, no slew pin
eco_swaps    7           102 swaps written into the routed database
final        36
gds          29
===========  ==========  ===========================================

The stages before the ECO route took 9,465 s in run Release pass (synthesis
to the ECO stage's repair, its second attempt), so the layout took 14,737 s
(4 h 6 min) of stage time in all. The first attempt of the swap steps stopped: its hold view
lifted the scan enable's false paths too and read -75.5 ps (below), and its
swap session stopped on the first flip-flop, whose escaped name the list
reader had changed. Both were fixed (commit ``85390c5``) and the two steps
ran again on the unchanged routed database; the table gives the second
attempt.

What happened
-------------

The ECO stage's detailed route repeated run Release pass's: 40,530
violations after its initial pass, none after iteration 19 (73.5 minutes of
routing, 44.0 GB at its peak). On its extraction:

===========================================  ==========  =========  ==========
Layout                                       Setup (ps)  Hold (ps)  Slew pins
===========================================  ==========  =========  ==========
after the ECO route                          -49.2       +0.1       3
  hold with the shift crossings timed        n/a         -0.2       n/a
setup round: 75 cells one flavour faster     +3.1        +0.1       3
hold round: 26 cells one flavour slower      n/a         +2.3       n/a
slew round: one flip-flop L to SL            +3.1        +3.0       0
===========================================  ==========  =========  ==========

The hold with the shift crossings timed read -0.2 ps on
``u_csr_sync.ring_wdata[12]_reg`` to ``acc_wdata[12]_reg`` at FF, the
endpoint and the figure that sign-off's shift mode read on run Release pass.
In the first attempt the crossings were lifted together with the scan
enable's paths into ``ring_clk``'s registers, which read -75.5 ps at
``u_ring_node``'s scan enable pins; no mode times them, since every mode
holds ``scan_en`` constant, so the scan enable stays untimed there. The
three slew pins were on one scan net: ``u_cutter.main_entry[95]_reg``
drives the scan input of ``main_entry[132]_reg`` and an inverter about
105 um away. As SL its output met the limit. Of the 102 swaps, 73 went to
SL, 26 to R and 3 to L; the SLVT share rose by one instance.

Own checks and simulations
--------------------------

The own checks passed on the final database (``make final-checks``, 0 of 6
failed): starting utilization 56.37%, 16 chains of 1,244 and 1,245 flops
with 6 lockup latches, hold buffers 3.06% of cell area (7,319), SLVT 1.7%
(1,919 of 110,761), and the clock tree as in run Release pass (``clk``
342.6 to 411.7 ps with 69.2 ps of skew at SS, 210.0 to 264.0 ps with
54.0 ps at FF; ``ring_clk`` 5.5 and 5.7 ps; ``tap_tck`` 8.2 and 6.0 ps).
The swaps changed no clock cell.

All four simulations on the final netlist passed (``make final-sims``):
scan shift 883 ``tap_tck`` and 1,767 ``clk`` cycles with no mismatch on the
16 chains; BIST with good memories done and pass in 24,430 ``clk`` cycles;
BIST with a stuck bit done, fail, macro 5, address 200 in 16,630; key clear
3,241, with all 1,970 key flops zero at entry, re-entry and capture;
four-state reset 1,179, no unknown control output in 1,140 samples.

Hand-off views
--------------

``make views`` wrote every view (the timing models in 163 s at SS and 182 s
at FF, each from its own SPEF in a session of its own). ``make
check-views`` fails on the same arc as in run Release pass: the
clock-to-output of ``out_tdata[166]`` (fall) reads 337.9 ps in the FF model
and 348.2 ps in the block, 10.3 ps early against the 10 ps tolerance
(-7.4 ps at SS). Setup and hold arcs agree within 0.01 ps, and every LEF
pin lies on its edge.

Sign-off
--------

The sign-off command ran on the final layout in the checkout, recorded, at
8 jobs, for 3 h 23 min (its timing audits run one mode at a time, about
24 minutes each). There is no lock folder beside the checkout, so its lock
item reads N/A there.

==============  ========================================================
Check           Result
==============  ========================================================
passed          size, structure, design, bench, coverage, equiv, grid,
                placement, crossings, gatesim, mutants, power, ir,
                parasitics, corners, macros, exceptions, constrained,
                clocks, sdc, goals
drc             every item passes: no wire, via or pin of the database
                missing from the GDS, no rule broken in the 124 windows
                drawn beyond those that stock blocks break; the check
                fails only on its pending row, now stale
lvs             every item passes: no short, no open of 113,513 nets,
                every port labelled; fails only on its stale pending row
routing         every item passes: no rule violation, no short, no open;
                fails only on its stale pending row
slack           every item passes: setup +3.1 ps at SS in func
                (``u_cutter.skid_valid_reg`` to ``u_ingress.s1_keep[7]``),
                hold +2.3 ps at FF in shift (``u_csr_sync.ring_wdata[25]``
                to ``acc_wdata[25]``), +3.0 ps at FF in the other modes;
                fails only on its stale pending row
electrical      every item passes: no pin over the slew limit, worst
                311.6 ps at SS against 320; fails only on its stale
                pending row
clocks          port register skew 43.1 ps at SS, 34.4 ps at TT and
                31.2 ps at FF; clock pin slew 56.6 ps at TT
ir              VDD 1.51% (10.5 mV), VSS 1.25% (8.8 mV) at 115.2 mW
rtl             open on its pending row, 4 of 6: 4,539 registers and 96
                macro inputs not proved (below)
verdict         SIGNOFF FAIL: routing, drc, lvs, slack and electrical
                on their stale pending rows, rtl open
==============  ========================================================

The pending rows of the five checks that now pass are removed, and so is
the row of the setup after the tree, which this layout meets. With them
gone, the same layout leaves the RTL check open and every other check
passed; the sign-off command was not run again to show that verdict.

RTL check
---------

Sign-off's RTL check was also run alone (``--only rtl``, each with its own
output folder) on two earlier databases of run Release pass: on the routed
database before the ECO stage, and on the floorplan database, which holds
the synthesis netlist with no scan. Both failed as on the final netlist:
4,539 registers and 96 macro inputs not proved, the same three reported as
different. The cause is therefore in synthesis, not in the back end. Yosys
had recoded three state registers (``u_tap.state``, ``u_mbist.state`` and
the cutter's two-bit ``u_cutter.seg_mode``, whose flops came out as
``seg_mode[1]`` and ``seg_mode[2]``). A synthesis of the same RTL that keeps
every state encoding (``-nofsm``, commit ``42545f4``) gave 89,143 cells,
and the same check on its floorplan database passed, 7 of 7 items, with 16
of 62,797 compare points resting on 20,000 random cycles. Whether the
recoded netlist differs from the RTL in function, or only could not be
matched, was not settled; sign-off's equivalence check from the synthesis
to the final netlist and its 24 gate-level runs pass.

Run Buffered ports pass passed the RTL check with the same synthesis inputs.
The tool versions of that session were not recorded, so what changed is not
known.

Not run or not checked
----------------------

* The stages up to the ECO stage's repair were not run again; their times
  and figures are run Release pass's.
* The layout with the synthesis of commit ``42545f4`` was not built past
  the hold stage (run State encoding trial); the RTL check on a final
  netlist of it was not run.
* The path that lost 70 ps of setup in the ECO stage's new route was not
  read (the same route as in run Release pass).
