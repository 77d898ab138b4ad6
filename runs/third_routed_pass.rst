Third routed pass
=================

This run rebuilt the block from synthesis (RTL of commit ``ae01fee``) with
the synthesis of commit ``ac3f66f``, which keeps the RTL's vector ports, and
the hold stage of commit ``9494c20`` between global and detailed routing.
Synthesis to the hold stage ran at 4 threads through ``make``, the route
stage and the later ones at 12. Everything else is the flow of run Second
routed pass.

Synthesis to global route
-------------------------

Synthesis gave the same statistics as before (86,551 cells, 12,783.8 um2);
only the port names changed. From there every stage repeated run Second
routed pass in every figure that the stages print: 16 chains of 1,244 and
1,245 flops with 5 lockup latches (the same chain ends), 28 clock gates
split into 500 copies, and::

    Timing: cts, setup WNS -79.3 ps, hold WNS -58.9 ps
    Timing: grt, setup WNS -107.3 ps, hold WNS -97.2 ps
    Total          7053399       2218658           31.46%             0 /  0 /  0

Hold stage
----------

The hold stage found 4,082 endpoints with hold misses on the global routes'
parasitics (with ``scan_en`` free), inserted 7,741 hold buffers (+1.5% of
cell area) and reached its 5 ps margin before legalization. After
legalization (120,842 cells, at most 39 um of displacement) and the
incremental global route::

    Timing: hold, setup WNS -111.6 ps, hold WNS -14.1 ps

with a setup TNS of -5,419 ps. The stage took about 35 minutes at 4
threads.

Detailed route
--------------

The route stage moved the macros onto the M4 and off the M5 tracks as in run
Second routed pass (the same moves) and took the same 9 strap pieces and
633 vias out of the pin edge windows. The initial route (``DRT_ITERATIONS``
= 0) took 59 of the stage's 65 minutes at 12 threads, peaked at 45.1 GB of the machine's
47 GB, and left 65,852 violations, against 52,698 without the hold stage's
7,741 buffers. Its violation report (at most 10,000 of a kind) holds metal
spacing (10,000, mostly M3), end-of-line keep-out (10,000, mostly M2),
shorts (10,000: M2 4,792, M3 2,823, M4 1,723), rechecks (10,000),
end-of-line spacing (4,718), cut spacing (2,197 on V3 and V4) and cut shorts
(510). By 50 um squares (x across, y up, the north row at the top)::

      1857   4803    128    105     63    774      5
      4401   3356    830    512    632    274     16
       924   3756   6330   4500   2093   2363    215
         0   1915   3366   3006    521    505    179

as before in the logic between the macro rows and west of the north row.
``make gds`` then filled and streamed the routed database.

Outline
-------

The floorplan, sized for 56% starting utilization of the placed cells
(56.02% after global placement in run Fifth placement, the same floorplan
rules since), gives a die of 308.664 x 193.860 um, 59,838 um2, and a core
of 306.50 x 191.70 um. The sign-off run reads the same die area
(``die_area_um2`` 59,837.6 in ``runs/signoff.csv``). This is the outline to
add to the specification's limits as a goal on ``die_area_um2``.

Own checks and netlist simulations
----------------------------------

``make final-checks`` on the final database, with the clock tree read on
wires extracted from the routed layout::

    Chains: 16 chains, 1244 to 1245 flops, spread 0.08%
    Hold buffers: 19360 instances, 1411.3 um2 of 19223.7 um2 cell area, 7.34%, limit 8%
    SLVT: 3118 of 120840 instances, 2.6%, limit 28%
    Clock tree: clk at slow (func, extracted), 19734 register pins, insertion 413.4 to 623.6 ps, mean 482.2 ps, skew 210.2 ps
    Clock tree: clk at fast (func, extracted), 19734 register pins, insertion 252.4 to 407.4 ps, mean 297.0 ps, skew 155.0 ps

The chain, hold buffer and SLVT checks pass; the clock tree check fails at
both corners on the clocking section's 150 ps skew limit, as in run Second
routed pass. ``make final-sims`` passed all four simulations on the final
netlist: the shift through all 16 chains (1,497 cycles, no mismatch on any
chain), BIST on good memories (23,710 cycles) and with a stuck bit that it
named as macro 5, address 200 (15,910 cycles), the key clear (1,970 key
flops read zero at each of the three points, 3,196 cycles) and the
four-state reset (1,179 cycles, no unknown control output). ``make views`` wrote the hand-off views
(LEF, SPEF, one Liberty view for each corner in a session of its own, GDS,
netlist, chains and SDC); the SS view's clock-to-``out_tvalid`` arc reads
714 ps and the FF view's 436 ps.

Sign-off run
------------

``signoff run signoff/grossular_tai.toml -j 10 --record`` ran whole on the
GDS and the final database, with the configuration and testbench of commit
``9494c20``, and ended in SIGNOFF FAIL after about 100 minutes. Its figures are
in ``runs/signoff.csv``, which ``--record`` writes. Checks that passed:
lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
placement, macros, grid, corners, parasitics, sdc, constrained and
exceptions. Power and crossings failed only on their pending rows, under
which nothing failed any more (the rows are removed). Checks that failed::

    gatesim     final/test=ring_tap_bist from every start: bad out_tkeep a52a25cc (tlast 1) at cycle 32264
    routing     4 of 44 items; 9,280 shorts (M2 5,417, M3 2,893, M4 1,950); cut spacing 1,224 on V3
    lvs         3,600 shorts in the traced layout
    drc         3 of 21 items in the 124 windows drawn
    slack       setup/func/SS -107.7 ps (436 endpoints); hold/func/FF -19.9 ps (181 endpoints);
                hold/func/SS -10.4 ps (11 endpoints); hold/shift/SS -323.5 ps (57 endpoints);
                output_hold/shift/SS -200.3 ps at scan_out[9]; output_setup/func/SS -6.0 ps at vrd_ready
    clocks      port_skew/func/FF/clk 66.9 ps (at most 50) at u_context.key_q[2]_reg;
                slew/func/TT 166.9 ps (at most 60) at u_context.hkey_q[81]_reg/CLK, 10 pins
    electrical  slew/func/SS 729 pins over 320 ps; capacitance 3 pins over 23.04 fF
    ir          drop/VDD 16.108% (113 mV at clkbuf_0_u_pipeline.u_ingress.s1_gclk_copy7, 15.4, 108.8 um);
                drop/VSS 24.658% (173 mV at the east edge, 307.1, 20.5 um); at most 2.4%

The hold stage took the functional hold miss from -101.2 ps on 2,805
endpoints (run Second routed pass) to -19.9 ps on 181. The shift-mode hold
misses are now only the paths between the two clocks, from ring_clk
registers of ``u_csr_sync`` and ``u_ring_node`` into clk registers: in shift
both clocks are the tester's scan clock and are timed together, and the ring
clock reaches its registers about 400 ps before the core clock reaches its.
The worst end at the D inputs of scan flops, which shift does not use; no
stage repairs hold with the shift constraints.

The gate simulation of ``ring_tap_bist`` on the final netlist failed because
the testbench held ``scan_en`` high after a core reset in test mode, where the
netlist's chains shift and the RTL has none (*Verification*, What is not
checked). With the testbench of commit ``f82c329``, ``signoff run --only
bench,gatesim`` passed all 24 runs on the synthesis and the final netlist
from three random starts and from all ones, and ``--only coverage,mutants``
gave the same figures as before.

The drop analysis read 117 mW on VDD. The worst points lie far from the
bumps, and the M8 and M9 straps run only under the bump rows and columns,
one pair every 50 um, so the current crosses tens of um of the thin M5 and
M6 straps (0.12 and 0.288 um wide) to reach them. That is the reading of the
grid, not a tried fix: a denser upper mesh is the next step.

Not checked
-----------

No search and repair iteration of the router and no ECO ran on this pass.
The gate simulation with the corrected testbench ran as ``--only
bench,gatesim``, not as part of a whole run.
