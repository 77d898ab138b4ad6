Second routed pass
==================

This run rebuilt the block from the floorplan (RTL of commit ``ae01fee``)
with ``make route NUM_THREADS=12``: the floorplan of commit ``5e10820``, with
each R0 SRAM moved east until its x lies at 0.069 um modulo 0.144 um with its
pin edge 2.1 um from the M5 strap pairs (``u_sram_ivh1`` and ``u_sram_buf1``
moved 1.224 um), and the clock tree and global route stages as in run Second
route attempt. The route stage ran four times on the same global-routed
database; the third reached every SRAM pin.

Placement and chains
--------------------

The stitched database has 16 chains of 1,244 and 1,245 flops (spread
0.08%), 5 lockup latches and all 19,919 scan flops on a chain; 97 flops are
kept off the chains. The chain check passed.

Clock tree
----------

The clock tree stage split 28 clock gates into 500 copies. After setup and
hold repair, on estimated wires, in func::

    Timing: cts, setup WNS -79.3 ps, hold WNS -58.9 ps
    Hold buffers: 11619 instances, 847.0 um2 of 18290.9 um2 cell area, 4.63%, limit 8%
    Clock tree: clk at slow (func, estimated), 19734 register pins, insertion 433.1 to 564.4 ps, mean 499.0 ps, skew 131.3 ps
    Clock tree: clk at fast (func, estimated), 19734 register pins, insertion 262.7 to 351.9 ps, mean 304.8 ps, skew 89.3 ps

Both corners are within the clocking section's limits on estimated wires;
the setup repair's last TNS was -1,916 ps. The block had 111,205 cells after
the stage.

Global route
------------

Global route ended without overflow (31.46% of the tracks: M2 46.3%,
M3 42.9%, M4 39.5%, M5 23.6%, M6 34.3%, M7 6.6%). With its parasitics, setup
read -346 ps and hold -92 ps before repair, and after setup repair::

    Timing: grt, setup WNS -107.3 ps, hold WNS -97.2 ps

with a setup TNS of -5,353 ps.

Detailed route
--------------

=======  ===============================================  ==========================================
Attempt  Route stage                                      Outcome
=======  ===============================================  ==========================================
1        64 iterations                                    DRT-0255 at 11 pins of ``u_sram_rec1``
2        M5 straps cleared along the pin edges,           DRT-0255 at 28 pins of ``u_sram_rec1``,
         64 iterations                                    ``u_sram_buf0`` and ``u_sram_key1``
3        macros moved off the M5 tracks, then the         DRT-0206 after the initial route at pin
         straps cleared, 64 iterations                    ``wd_in[69]`` of ``u_sram_buf0`` and
                                                          ``u_sram_buf1``
4        macros moved onto the M4 and M5 track rules,     initial route passed (52,698 violations);
         then the straps cleared, 64 iterations           stopped 16 minutes into iteration 1
5        as 4, ending after iteration 1                   ended by the kernel for want of memory
         (``DRT_ITERATIONS`` = 1)                         (46.2 GB at 40% of iteration 1)
6        as 4, initial route only                         routed, 52,698 violations left
         (``DRT_ITERATIONS`` = 0)
=======  ===============================================  ==========================================

*Physical implementation*, Macro placement, gives the reasoning. From the
third attempt on, the route stage moved ``u_sram_buf0``, ``u_sram_key1`` and
``u_sram_rec1`` in x by +0.072, -0.036 and +0.036 um, so that no M5 track
crosses their pins, and took 9 strap pieces and 633 vias to M5 out of the
pin edge windows. From the fourth on, it first moved the macros in y by
-0.012 um (north row) and +0.024 um (south row, ``u_sram_tcp1`` +0.008 um),
which puts their pins' centres on M4 tracks. The router's warnings that the
macro pins lie off the routing grid (over 2,000 in the third attempt) were gone. The initial route took 53
minutes at 12 threads and left 52,698 violations; the fifth attempt's initial route repeated the fourth's
violation counts at every step of its progress report, and its iteration 1
had brought them to 39,636 at 40% when it was ended.

Violations left
---------------

The sixth attempt wrote ``route.odb`` with the initial route's 52,698
violations. Its violation report (which lists at most 10,000 of a kind)
holds end-of-line keep-out (10,000, three quarters on M2), metal spacing
(8,323, mostly M3 and M4), shorts (7,687: M2 3,850, M3 1,652, M4 1,465),
end-of-line spacing (3,309), cut spacing (1,595, mostly V3) and cut shorts
(337). By 50 um squares (x across, y up, the north row at the top)::

      2215   1729     62     99     61    557      1
      4435   2914    677    578    679    365     22
      1033   3412   4565   3952   2401   2773    251
         0   1641   3042   2414    508    633    232

They lie in the logic between the macro rows and west of the north row,
not at the SRAM pins: the initial route's local congestion on M2 to M4,
which the router's search and repair iterations would work on.

Own checks on the final database
--------------------------------

``make final-checks`` on the filled database of the sixth attempt, with the
clock tree read on wires extracted from the routed layout::

    Hold buffers: 11619 instances, 847.0 um2 of 18659.4 um2 cell area, 4.54%, limit 8%
    SLVT: 3118 of 113099 instances, 2.8%, limit 28%
    Clock tree: clk at slow (func, extracted), 19734 register pins, insertion 412.0 to 624.0 ps, mean 481.4 ps, skew 212.0 ps
    Clock tree: clk at fast (func, extracted), 19734 register pins, insertion 251.6 to 408.3 ps, mean 296.7 ps, skew 156.7 ps

At both corners the earliest pin is ``u_sram_tcp0``'s clock and the latest a
fill register of ``u_sram_ivh0``, and the skew breaks the clocking section's
150 ps limit; ring_clk (4.8 ps) and tap_tck (15.9 ps) are within theirs.
The chain check failed there on every flop, because the global route stage
buffers ``test_en`` and the check wanted each flop's scan enable on that net
itself. It now follows the buffers (with a new bad input that it fails), and
on the final database it passes: 16 chains of 1,244 and 1,245 flops, 5 lockup
latches, all 19,919 scan flops on a chain.

Final-netlist simulations
-------------------------

``make final-sims`` on the final netlist of the sixth attempt passed all four
simulations: the shift through all 16 chains (1,497 cycles, 96 or 97 bits
compared on each chain, no mismatch), BIST on good memories (23,710 cycles)
and with a stuck bit that it named as macro 5, address 200 (15,910 cycles),
the key clear (1,970 key flops read zero at each of the three points, 3,196
cycles), and the four-state reset (1,179 cycles, no unknown control output).

Sign-off run
------------

``signoff run signoff/grossular_tai.toml -j 10 --record`` ran whole on the
GDS and the final database of the sixth attempt, with the configuration of
commit ``23f7241``, and ended in SIGNOFF FAIL after 92 minutes. Its figures
are in ``runs/signoff.csv``, which ``--record`` writes. Checks that passed:
lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
placement, macros, grid, corners, parasitics, sdc, constrained, exceptions
and goals. Checks that failed::

    gatesim     the synth netlist lacks the RTL's ports in_tdata, in_tkeep, in_tuser, out_tdata, out_tkeep and 14 more
    power, ir   the final netlist lacks the RTL's ports (as gatesim)
    crossings   other/u_csr_sync.*: matches no crossing that an earlier entry has not taken
    routing     4 of 45 items; 6,141 shorts; end-of-line keep-out 11,832 on M2; shorts 3,745 on M2
    lvs         2,959 shorts in the traced layout
    drc         3 of 23 items in the 124 windows drawn; M4 may not bend 577, M4 spacing 518 and 398
    slack       setup/func/SS -111.7 ps (384 endpoints); hold/func/FF -101.2 ps (2,805 endpoints);
                hold/shift/SS -322.5 ps (807 endpoints); output_hold/shift/SS -199.7 ps at scan_out[9];
                output_setup/func/SS -3.1 ps at vrd_ready
    clocks      port_skew/func/FF/clk 70.2 ps (at most 50); slew/func/TT 167.6 ps at u_context.hkey_q[81]_reg/CLK (at most 60)
    electrical  slew/func/SS 715 pins over 320 ps; capacitance 3 pins over 23.04 fF

The worst shift-mode hold paths run from ring_clk registers of
``u_csr_sync`` into clk registers: in shift both clocks are the tester's scan
clock and are timed together, and the ring clock reaches its registers at
about 90 ps, the core clock at about 500 ps. No stage repairs hold with the
shift constraints. The gate simulation, power and drop checks could not run,
because synthesis had split every bus port into bits; synthesis keeps the
vector ports from commit ``ac3f66f`` on.

Not checked
-----------

No search and repair iteration, ECO or hand-off view was made on this pass.
