Fifth placement
===============

This run rebuilt the block from the floorplan with the facing-pair macro
channels widened from 18 um to 36 um (``make timing``, eight threads, RTL of
commit ``ae01fee``). It decided that the wider channels cost no placed timing,
so the routed pass goes on from this placement.

The north row now ends at x = 284.24 um, which leaves an east strip of
23.3 um for the egress stage, and the inject buffers moved east with it. The
core is unchanged at 306.5 um by 191.7 um. Utilization is 56.02% after global
placement, and repair leaves 94,249 cells (15,589 um2). The chains hold 1,244
and 1,245 flops (spread 0.08%) with 5 lockup latches.

From ``make timing`` (placement parasitics, ideal clocks)::

    Timing: func at repair, WNS -5.2 ps, TNS -46.1 ps
    Timing: capture at repair, WNS -5.2 ps, TNS -46.1 ps
    Timing: bist at repair, WNS -5.2 ps, TNS -46.1 ps

==================  ============  =============
Run                 WNS (ps)      TNS (ps)
==================  ============  =============
Fourth placement    -17.8         -88.5
Fifth placement     -5.2          -46.1
==================  ============  =============

The worst endpoints are the cut stage's flag register from the TCP tracker's
stage 3 valid (-3.3 ps) and the write-back head's selection of the record
sequence number (-2.2 ps). As before, clocks are ideal here and hold is judged
only after the clock tree.
