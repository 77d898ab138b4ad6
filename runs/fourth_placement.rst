Fourth placement
================

This run repeated ``make timing`` (eight threads) on the RTL of commit
``ae01fee``, with the chains now stitched before repair, so repair sees the
scan netlist that is routed. It decided that placed timing is within the
target, so the block goes on to the clock tree.

Three RTL changes cut the paths that the third placement left:

- the SRAM wrappers fill the BIST write data from a fill copy for every 4 bits
  instead of one for each lane of 32,
- the header table's TCP read port is selected by two registered one-hot copies
  of the stage 2 tag,
- the BIST controller keeps one copy of its fill bit for each SRAM wrapper.

Cause
-----

On the constant-zero write-data bits, the lane's select and fill reduced to
one gate that drove up to 31 macro pins. Repair buffered that net as a chain
of 30 buffers with two loads each, 1.2 ns long. The stage 2 tag met the same
chain (9 buffers, 165 ps) ahead of an 8:1 selection of 32-bit fields and a
32-bit subtraction. Once the fill copies were spread, the controller's single
element bit drove all 640 of them, which was the last path over -50 ps.

Size
----

The core is 306.5 um by 191.7 um (14,236 um2 of cells and 18,498 um2 of macros
at 56%). Scan replaced 19,909 flops and kept 97 off the chains (the fill
copies add 436). After repair the block holds 94,192 cells (15,552 um2), 1.5%
of them SLVT. Utilization is 55.94% after global placement.

Timing at SS
------------

From ``make timing`` (placement parasitics, ideal clocks)::

    Timing: func at repair, WNS -17.8 ps, TNS -88.5 ps
    Timing: capture at repair, WNS -17.8 ps, TNS -88.5 ps
    Timing: bist at repair, WNS -17.8 ps, TNS -88.5 ps

==================  ============  =============
Run                 WNS (ps)      TNS (ps)
==================  ============  =============
Third placement     -430          -12,402
Fourth placement    -17.8         -88.5
==================  ============  =============

The worst endpoints left are the record sequence number's increment in the
record tracker (``seg_rec_seq[0]`` to ``seg_rec_seq[60]``, -17.8 ps), the
verdict port's ready from the core reset synchronizer (-15.7 ps) and the AES
key schedule's half select (-5 ps).

Not checked
-----------

Clocks are still ideal here, shift timing is not reported, and hold is judged
only after the clock tree.
