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
6        as 4, initial route only                         running at the commit of this record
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

Not checked
-----------

At the commit of this record the sixth attempt is still in its initial
route, so there is no routed database, GDS, extraction, ECO or
whole sign-off run of this pass yet, and the clock tree, hold buffer and
chain checks have not been run on routed wires.
