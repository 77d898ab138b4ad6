Crossing repair pass
====================

This run is one ``make -k -j4 signoff`` of commit ``44da965`` (the RTL and
flow of run Load split pass with commit ``3ad9f8f``, whose ECO stage times
the crossings between ``ring_clk`` and ``clk`` in its hold repair), started
in a clean checkout whose build folder was empty, at the Makefile's pinned
thread counts (8, and 12 for the detailed routes). The stages ran from
synthesis to GDS in one go. The sign-off command, the own checks, the
final-netlist simulations and the views then ran side by side; the session
stopped while sign-off's last checks were still running, so the run has no
verdict.

The RTL is that of the layouts before it: it does not hold the repairs that
came after commit ``44da965`` (the ingress distance, the cutter's order
behind a diversion, the TAP's asynchronous test reset, the ring side's clear
at test-mode exit, the alert and reset counts on ``out_``, the scan output
gate), nor the shift constraints that time ``scan_en``. Its figures are
therefore of that RTL only.

Stages
------

================  ==========  ================================================
Stage             Time (s)    Result
================  ==========  ================================================
synth             120
floorplan         17          cells 14,465 um2, macros 18,498 um2, 56.10%
                              before taps
pdn, taps, scan   33          19,919 flops replaced, 85 kept off the chains
place             329
stitch            13          16 chains of 1,244 and 1,245 flops, 6 lockup
                              latches; chain check passes
repair            422
cts               1,348       setup -15.1 ps, hold +3.2 ps
grt               1,399       setup -5.1 ps, hold -29.7 ps before the hold
                              stage
hold              200         setup -6.6 ps, hold -4.9 ps
route             3,627       no violation after the router's last
                              iteration (38,894 after the first), 43.8 GB
                              at its peak
eco               1,160       before: setup -24.4 ps, hold -3.8 ps, 375 pins
                              over slew; hold -48.9 ps with the scan enable
                              free and the shift crossings timed; 2,121
                              cells new or changed, 3,715 nets rerouted
eco_route         3,219       no violation (40,238 after the first
                              iteration), 43.9 GB at its peak
eco_split_plan    180         setup -66.9 ps, hold +2.2 ps, 18 pins over
                              slew on 3 nets; a split planned for each
eco_split         3,147       no violation (40,134 after the first
                              iteration), 44.4 GB at its peak
eco_check         302         setup -34.2 ps, hold +2.8 ps, no pin over
                              slew; after 259 threshold voltage swaps
                              setup +1.6 ps, hold +2.8 ps, and +2.8 ps with
                              the scan enable free and the shift crossings
                              timed
eco_swaps         6           259 swaps written
final, gds        48
================  ==========  ================================================

The stages took 15,570 s (4 h 20 min) from synthesis to GDS, the three
detailed routes 2 h 47 min of it.

Own checks, simulations and views
---------------------------------

The own checks passed on the final database (0 of 6 failed): starting
utilization 56.43%, 16 chains of 1,244 and 1,245 flops with 6 lockup
latches and all 19,919 scan flops on them, hold buffers 2.13% of cell area
(3,608, 368.4 of 17,257.4 um2), SLVT 2.4% (2,527 of 106,391 instances), and
the clock tree on the extracted wires: ``clk`` 339.6 to 410.0 ps with
70.4 ps of skew at SS, 210.3 to 266.4 ps with 56.1 ps at FF; ``ring_clk``
412.8 to 418.3 ps at SS (mean 415.9 ps, against ``clk``'s 372.4 ps);
``tap_tck`` 17.7 and 12.4 ps of skew.

All five simulations passed: scan shift on the final netlist, 883
``tap_tck`` and 1,767 ``clk`` cycles, no mismatch on the 16 chains; BIST
with good memories done and pass in 24,430 ``clk`` cycles; BIST with a
stuck bit done, fail, macro 5, address 200 in 16,630; key clear 3,241, all
1,970 key flops zero at entry, re-entry and capture; four-state reset 1,179
``clk`` cycles on the RTL and on the final netlist, no unknown control
output in 1,140 samples.

``make views`` wrote every view, and ``make check-views`` passed: of 1,991
setup, 1,988 hold and 782 clock-to-output arcs at each corner the largest
clock-to-output difference was -0.91 ps at SS and -0.85 ps at FF
(``ring_out_data[42]``), setup and hold within 0.01 ps, and the 1,386 LEF
pins lie on the edges of their port groups.

Sign-off
--------

The sign-off command (version 1.6d) ran at 8 jobs from the GDS onwards. Its
log shows these results before the session stopped, 4,020 s in:

==============  ========================================================
Check           Result
==============  ========================================================
passed          lock, size, structure, design, bench, coverage, equiv,
                placement, grid, crossings, rtl (7 of 7), gatesim,
                mutants, lvs, power, drc, parasitics, electrical,
                corners (19 checks)
slack           84 of 85 items: every timing item met, and the one
                failing item is the pending row of run Load split pass's
                shift hold miss, which the command asks to remove since
                nothing fails under it
not finished    ir, exceptions, clocks, constrained, sdc, macros, routing,
                goals: the routing check was in its tiles when the session
                stopped, and no verdict was printed
==============  ========================================================

Slack in the command's reports, worst of each mode:

=========  ===============  ==============  ===============
Mode       Setup at SS      Hold at SS      Hold at FF
=========  ===============  ==============  ===============
func       +1.6 ps          +13.6 ps        +2.8 ps
capture    +1.6 ps          +13.6 ps        +2.8 ps
bist       +1.6 ps          +13.6 ps        +2.8 ps
shift      +822.6 ps        +3.0 ps         +2.8 ps
=========  ===============  ==============  ===============

The worst setup path runs from ``u_cutter.skid4_valid_reg`` into
``u_cutter.s5_part[0][10]_reg``; the worst hold at FF from
``u_cutter.main_entry[249]_reg`` into ``u_inject.h0_data_q[67]_reg``; the
worst shift hold at SS from ``u_test_ctrl.scan_qual_reg`` into
``u_csr_sync.ring_rsp_data[25]_reg``. The two crossings that run Load split
pass missed by 41.5 ps now meet: the repair of commit ``3ad9f8f`` took them
with the rest. Shift here holds ``scan_en`` by case analysis, as the
constraints of commit ``44da965`` do.

The shift constraints that came after this run leave ``scan_en`` free. The
scan enable report (``flow/scan_en_timing.tcl``, on this layout's final
database and the views' extraction) reads, with them:

======  ======================  ==============  ==========  =========
Corner  Hold into ``ring_clk``  Hold into clk   Lead (ns)   Lag (ns)
======  ======================  ==============  ==========  =========
SS      -89.7 ps                +30.8 ps        2.65        0.43
FF      -43.2 ps                +9.9 ps         1.82        0.25
======  ======================  ==============  ==========  =========

The worst pin is ``u_csr_sync.ring_rsp_data[25]_reg``'s scan enable at
both corners. This layout's hold repairs never timed these paths, so under
the current constraints its shift hold misses; the flow after it repairs
them in its shared hold view.

Not run or not checked
----------------------

* Eight sign-off checks did not finish, so the run has no verdict, and
  ``runs/signoff.csv`` was not rewritten (it still holds run Load split
  pass's figures).
* The whole ``make signoff`` would have taken the 15,570 s of the stages
  and sign-off's time beside the simulations and views (2 h 50 min in run
  Load split pass), about 7 h 10 min, over the six hours asked for.
* The layout holds the RTL of commit ``44da965`` and is not a candidate for
  release: the repairs after it need a new layout.
