First routed pass
=================

This run took the fifth placement (RTL of commit ``ae01fee``, 36 um macro
channels) through the clock tree, global routing and detailed routing. Clock
tree and global routing ran at eight threads through ``make``; the global
route stage ran once more from the same clock-tree database with its hold
repair taken out (``flow/grt.tcl`` of commit ``5627977``, run from a copy that
differs from it in one comment), and detailed routing at 14 threads.

Clock tree
----------

``make cts`` split 28 clock gates into 500 copies and hung the SRAM clocks on
the register tree. After setup repair and hold repair at SS and FF::

    Timing: cts, setup WNS -77.4 ps, hold WNS -113.8 ps
    Hold buffers: 11759 instances, 857.2 um2 of 18283.7 um2 cell area, 4.69%, limit 8%
    Clock tree: clk at slow (func, estimated), 19734 register pins, insertion 428.9 to 604.0 ps, mean 501.3 ps, skew 175.1 ps
    Clock tree: clk at fast (func, estimated), 19734 register pins, insertion 259.8 to 388.9 ps, mean 303.1 ps, skew 129.1 ps

The skew at SS breaks the 150 ps limit of the clocking section. The latest
registers are the context port's (``u_context.key_q``, 604 ps at SS), which
sit behind copies of the context clock gate whose 16 registers are spread far
apart: one copy drives a BUFx24 and a BUFx8 whose loads see a 179 ps slew.
The same registers carry the worst hold misses, from ``ctx_key`` with no
minimum input delay (-126 ps at SS), which hold repair did not clear.

Global route
------------

The scan enable was buffered first (536 buffers). Global routing then ended
with no overflow after its extra iterations::

    Total          7058454       2251425           31.90%             0 /  0 /  0

With global-route parasitics the block read setup WNS -401 ps and hold WNS
-505 ps before repair. Setup repair took setup to about -76 ps. Hold repair
with these parasitics ran over 40 minutes without a single progress line and
was stopped, so the stage now leaves hold to the clock tree stage and the ECO.

After the stage::

    Timing: grt, setup WNS -263.8 ps, hold WNS -505.3 ps

The setup figure is worse than during repair (-76 ps) because legalizing the
repaired cells and routing them again moved the clock-gate enable paths; TNS
is -28.2 ns.

Detailed route
--------------

The first attempt stopped at once, because the router's layer options are
gone (DRT-0509); ``flow/drt.tcl`` now sets the layers with
``set_routing_layers``. The second attempt (14 threads) stopped after about
4 minutes, at 20% of its first iteration, on DRT-0255: the maze router found
no path from 27 SRAM pins, all on the left edge of the three macros placed R0
(11 on ``u_sram_ivh0``, 10 on ``u_sram_ivh1``, 5 on ``u_sram_buf1``), and one
gate pin. The macros placed MY route.

The pins are 24 nm wide M4 shapes on the macro's edge, so a via must land on
an M3 or M5 track inside the pin. M3 tracks lie at 0.009 + 0.036 k um. On the
MY macros (pin edge at x = 108.466 to 108.490 um) an M3 track at 108.477 lies
inside the pin. On the R0 macros (144.490 to 144.514 um) the nearest track is
144.513, 1 nm inside the edge, so the via's enclosure stands over the macro.
The macros' x positions must therefore be chosen so that the pin centres sit
on an M3 track.

Not checked
-----------

No detailed route, GDS, ECO or whole sign-off run was reached. Hold after the
tree was judged on estimated wires only, and not in shift mode.
