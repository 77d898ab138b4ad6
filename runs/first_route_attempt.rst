First route attempt
===================

This run took the fourth placement (RTL of commit ``ae01fee``) through the
clock tree and into global routing (``make grt``, eight threads). It decided
that the facing-pair channels of the floorplan are too narrow to route, so the
macro channel was widened from 18 um to 36 um and the flow was restarted from
the floorplan.

Clock tree
----------

The first tree left the clock gates at the root of deep subtrees. Their
enable paths lost the subtree's delay (worst -355 ps at a clock gate's enable
before repair), so every gate of more than 24 sinks is now split into ICGx2
copies of about 16 sinks each. The SRAM clock pins are taken off the tree and
hung two levels above their nearest leaf. After the tree, setup repair and
hold repair at SS and FF (``flow/cts.tcl``, commit ``47f8158``)::

    Timing: cts, setup WNS -250.3 ps, hold WNS -26.8 ps
    Hold buffers: 15485 instances, 1128.9 um2 of 18531.1 um2 cell area, 6.09%, limit 8%
    Clock tree: clk at slow (func, estimated), 19732 register pins, insertion 411.3 to 520.1 ps, mean 475.4 ps, skew 108.8 ps

The worst setup paths after repair are the context port's clock-gate
enables, fed from ``ctx_valid`` (-273 ps on the farthest copies), and
registers behind clock gates that arrive about 90 ps ahead of the ungated
registers that feed them (``u_pipeline.u_cutter.s5_seq[63]``, -111 ps, whose
64-bit increment is a 20-gate carry chain).

Global route
------------

Global routing warned that the qualified scan enable ``test_en`` had 20,965
pins on one net. Every mode holds ``scan_en`` constant by case analysis, so no
repair had buffered it. The stage now buffers it first (536 buffers).

Global routing then ran its 50 extra iterations, dropped the clock nets'
non-default rules and started another 50 without clearing the overflow. The
two facing-pair channels carry the cause:

=========================  ==============  ===========
Channel                    Pins            Width
=========================  ==============  ===========
``key0`` and ``ivh0``      522 + 522       18 um
``buf0`` and ``buf1``      520 + 520       18 um
=========================  ==============  ===========

Each channel is open at one end only. Its 18 um hold about 1,160 vertical
tracks on M3, M5 and M7 before derating, for 1,044 pins, and fewer than 900
once the router keeps its 15 to 25% reserve. The run was stopped, and the
channel is now 36 um wide, which the east strip (23 um after the change) still
allows.

Not checked
-----------

No detailed route of this placement was judged. The sign-off checks of the
logic ran on its clock-tree database and found the lockup latches unlisted,
the chains' crossings in shift mode and the chain tails' path to
``scan_out`` unlisted. Those are now listed in the sign-off configuration, and
structure, crossings and equiv then passed on that database.
