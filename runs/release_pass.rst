Release pass
============

This run is the release run of 1.0. It built the block with ``make signoff``
in a clean checkout, with build/ empty. It was started at commit
``f7621ee``; commit ``5b8d5f4`` (the ECO stage's repair margins) was pulled
into the checkout during synthesis, before any stage that reads it, so the
stages from synthesis to the detailed route ran with the files of commit
``5b8d5f4``. The ECO stage's first attempt stopped (below); commits
``405bae3`` and ``1579f4d`` (a lower hold margin, the threshold-voltage
swaps, and the ECO settings in a file of their own) were pulled and
``make signoff`` was started again. It reran only the stages whose inputs
had changed, the ECO stage and everything after it. Every stage ran at 8
threads and both detailed routes at 12.

It carries these changes against run Buffered ports pass:

* the ECO stage repairs to margins that cover what its new route cost in
  that run (setup 30 ps, hold 8 ps, slew and capacitance 20%),
* the ECO stage ends with threshold-voltage swaps on the routed, extracted
  block, which move no cell and no wire (*Grossular-TAI physical
  implementation*, ECO stage).

Stages
------

Each stage's wall time, from the stage log (``Time:`` lines):

===========  ==========  ===========================================
Stage        Time (s)    Result
===========  ==========  ===========================================
synth        132         89,097 cells
floorplan    16          56.07% of the core before taps
pdn          13
taps         8
scan         10          19,919 flops replaced
place        368
stitch       12          16 chains of 1,244 and 1,245 flops, 6 lockups
repair       435         setup -1.9 ps at SS
cts          1,008       setup -31.2 ps, hold +4.7 ps
grt          1,231       setup -4.3 ps, hold -17.9 ps
hold         198         setup -47.5 ps, hold +4.6 ps
route        4,635       no violation after iteration 10, 43.6 GB
eco          1,399       repair session (second attempt)
eco_route    5,675       no violation after iteration 19, 44.2 GB
eco_check    404         setup +3.1 ps, hold +0.1 ps, 3 slew pins
final        28
gds          25
===========  ==========  ===========================================

From synthesis to GDS the stages took 15,597 s (4 h 20 min), not counting
the ECO stage's first attempt. ``make signoff`` was then stopped, and its
remaining steps were run side by side from their own targets, with the same
commands: the own checks and the four final-netlist simulations
(``make final-checks final-sims``), the views and their check
(``make views check-views``), and the sign-off command as ``make signoff``
runs it (recorded, at 6 jobs).

What happened
-------------

Synthesis, placement, the tree, the global route and the detailed route
gave the same figures as in run Buffered ports pass, whose stage inputs
before the ECO stage were the same: the tree split 226 clock gates into 986
more copies, the chain order by leaf took the links between leaves from
14,182 to 3,179, and the detailed route left 39,612 violations after its
initial pass and none after its tenth iteration, at a peak of 43.6 GB.

The ECO stage's first attempt repaired slew (772 buffers), then setup from
-54.0 ps to +20.4 ps on its own view with a margin of 30 ps (668 cells
resized, 544 of them to another threshold voltage, 179 buffers, 10 clones),
and then, with a hold margin of 15 ps, found 6,921 endpoints under the
margin. It stopped at its cap of new buffers (RSZ-0060) after 2,324, which
ended the stage after 17 minutes. With a hold margin of 8 ps the second
attempt made the same slew and setup repairs, found 627 endpoints under the
margin (worst -18.1 ps with the scan enable free, on a scan input of
``u_ingress``) and met them with 610 hold buffers. In all 2,232 cells were
new or changed, and 4,385 nets were routed again.

The ECO stage's detailed route, from the new global routes with every
signal wire destroyed, left 40,530 violations after its initial pass and
none after iteration 19 (88.5 minutes of routing, 44.2 GB at its peak). On
its extraction, and after the threshold-voltage swaps that end the stage,
the block read:

===================================  ==========  =========  ==========
Layout                               Setup (ps)  Hold (ps)  Slew pins
===================================  ==========  =========  ==========
routed, before the ECO               -54.0       -4.5       401
ECO repair, its own view             +20.4       n/a        n/a
after the ECO route                  -49.2       +0.1       3
after one round of 75 swaps          +3.1        +0.1       3
===================================  ==========  =========  ==========

Hold is the worst over SS and FF with the scan enable held low; with it
free it read +0.1 ps too, before and after the swaps. The setup margin of
30 ps did not cover the new route this time: the repair's view read
+20.4 ps and the route -49.2 ps. The path that lost 70 ps was not printed
by the stage and was not read. One round of swaps moved 75 of the 98 cells
on the failing paths one flavour faster and met setup. The three pins over
the slew limit were left: no driver could go faster (each is already SL,
not swappable, or short of the hold guard); the stage does not say which.

Own checks and simulations
--------------------------

The own checks passed on the final database (``make final-checks``, 0 of 6
failed): starting utilization 56.37% of the core with taps after placement
(target 56%), 16 chains of 1,244 and 1,245 flops with 6 lockup latches,
hold buffers 3.06% of cell area (7,319), SLVT 1.7% of instances (1,918 of
110,761), and the clock tree at both corners:

==========  =================================  =================================
Clock       SS: insertion, skew (ps)           FF: insertion, skew (ps)
==========  =================================  =================================
clk         342.6 to 411.7, 69.2               210.0 to 264.0, 54.0
ring_clk    398.6 to 404.2, 5.5                229.1 to 234.8, 5.7
tap_tck     97.7 to 105.9, 8.2                 60.0 to 66.0, 6.0
==========  =================================  =================================

The macros' clock pins come 10.2 to 48.5 ps before the register mean at SS
(``u_sram_tcp0`` earliest) and 8.6 to 34.5 ps at FF. All four simulations on
the final netlist passed (``make final-sims``, 61 minutes beside sign-off,
with the cycle counts of run Buffered ports pass): scan shift 883
``tap_tck`` and 1,767 ``clk`` cycles with no mismatch on the 16 chains;
BIST with good memories done and pass in 24,430 ``clk`` cycles; BIST with a
stuck bit done, fail, macro 5, address 200 in 16,630; key clear 3,241, with
all 1,970 key flops zero at entry, re-entry and capture; four-state reset
1,179, no unknown control output in 1,140 samples.

Hand-off views
--------------

``make views`` wrote every view (the FF model in 52 s from its SPEF).
``make check-views`` fails on one arc: the clock-to-output of
``out_tdata[166]`` (fall) reads 337.9 ps in the FF model and 348.2 ps in
the block, 10.3 ps early against the 10 ps tolerance; at SS its largest
difference is -7.4 ps, on the same pin. Of the 385 output buffers, 107 stand
more than 20 um from their pins, all beside the inject buffer macro
``u_sram_buf1``, that one 48.3 um (read on the repaired database). The check
now reads each table at the outside load plus the pin's own capacitance, as
a timer does (commit ``c8b9e32``); read at the outside load alone, run
Buffered ports pass had 195 arcs over the tolerance. Setup and hold arcs
agree within 0.01 ps, and every LEF pin lies on its edge.

Sign-off
--------

The sign-off command ran on the final layout in the checkout, recorded, at
6 jobs. There is no lock folder beside the checkout, so its lock item reads
N/A there. Results read while it ran:

==============  ========================================================
Check           Result
==============  ========================================================
passed          size, structure, design, bench, coverage, equiv,
                gatesim, mutants, grid, crossings, placement
lvs             6 of 7: 15 wires, vias or pins of the database missing
                from the GDS, all on M2, the first five inside
                SDFHx1 flops (128.814, 51.723 um and on)
drc             2 of 9: the 15 missing pieces; V1 enclosure by M2
                31,211; M3 corner spacing 2,849; M2 corner spacing
                516; V1 corner spacing 9; M4 spacing 2; M2 spacing 1
rtl             4 of 6: 4,539 registers and 96 macro inputs not proved
                equal to the RTL (3 differ: u_inject.written_q,
                u_cutter.seg_mode, s4_cut_position; 15 undecided; the
                rest unmatched); 173 RTL and 105 netlist registers
                without a partner
slack           83 of 84: setup met at SS in every mode; hold in
                shift at FF misses by 0.2 ps on one endpoint of 64,938,
                u_csr_sync.ring_wdata[12]_reg to acc_wdata[12]_reg
electrical      21 of 25: 3 pins over 320 ps of slew at SS in each
                mode, worst _084822_/A 338.3 ps
passed later    power, parasitics, corners, ir (VDD 1.51%, VSS 1.25%
                at 115.2 mW), exceptions, constrained, sdc, macros,
                goals
clocks          every item passes (port register skew 43.1 ps at SS,
                clock pin slew 56.6 ps at TT); the check failed only on
                the stale pending row, now removed
routing         5 of 23: corner spacing M2 1,231, M3 8,767, M4 2,584,
                M5 135, M6 4, and end-of-line and spacing markers; its
                note: no wire has a patch, since extract_parasitics
                drops them
verdict         SIGNOFF FAIL after 3 h 37 min (rtl, routing, drc, lvs,
                clocks fail; slack and electrical open)
==============  ========================================================

The DRC and LVS misses are new: run Buffered ports pass drew the same
windows with every rule passing. In this run, and in no earlier one, the
ECO stage wrote the routed database from the session that had extracted it
(to put the swaps in), and extraction re-encodes the wires: on this run's
routed database, a DEF written after ``extract_parasitics`` differs from
one written before it in 2.5 million lines: each net's pieces become
joined paths, and the router's patches (``RECT`` pieces of the DEF, which
widen wire ends around vias) fall from 194,871 to 1,393. At the five missing pieces read, the
GDS's wire ends 3 nm short of the database's, where the flop's own M2 lies
under it. Commit ``c1cf847`` writes the swaps in a session that reads no
parasitics; it has not been run. Sign-off's routing check names the same
cause in its note.

The RTL check's misses are not explained. The same check passed on run
Buffered ports pass. On this netlist sign-off's equivalence check from the
synthesised to the final netlist passes, and so do its 24 gate-level runs.

Not run or not checked
----------------------

* The stage times of one uninterrupted ``make signoff``: the ECO stage's
  first attempt (about 17 minutes) is not in the table.
* The cause of setup lost to hold repair at the tree and hold stages.
* Which path lost 70 ps of setup in the ECO stage's new route, and which
  three pins stay over the slew limit.
* The causes of the DRC, LVS and RTL misses above (not confirmed or not
  found).
