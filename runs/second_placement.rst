Second placement
================

This run repeated the flow of the first placement (``make timing``, four
threads a stage at eight) on the RTL of commit ``d73f906``. Since the first run
the through pipeline had its cut-stage stall registered, its flag array read
through one shared port and written through a clock gate per slot, and the key
store had its write moved a cycle after the install so that the macro pins hang
on registers only. It decided that the pipeline's paths are no longer the
limit, and that the next fix is the BIST select.

Figures on paths into or out of the SRAMs rest on their typical-only Liberty
views with a 10% derate, so they are estimates.

Size
----

The floorplan stage sized the core from 14,242 um2 of cells and 18,498 um2 of
macros to 306.6 um by 191.7 um (first run: 311.9 um by 195.5 um). Scan
replaced 18,931 flops and kept 96 off the chains. The placed database holds
99,605 instances, taps and end caps included. Utilization is 55.94% after
global placement and 58.17% after repair (34,188 of 58,767 um2, so 15,690 um2
of cells and taps beside the macros), and the SLVT share is 2.2%.

Timing at SS
------------

From ``make timing`` (placement parasitics, ideal clocks)::

    Timing: func at repair, WNS -239.0 ps, TNS -185971.4 ps
    Timing: capture at repair, WNS -239.0 ps, TNS -185971.4 ps
    Timing: bist at repair, WNS -239.0 ps, TNS -185971.4 ps

==================  ============  =============  ====================
Run                 WNS (ps)      TNS (ps)       Failing endpoints
==================  ============  =============  ====================
First placement     -467          -2,780,266     9,774
Second placement    -239          -185,971       2,422
==================  ============  =============  ====================

The worst paths now start at ``u_mbist.bist_en``, the BIST select of every
SRAM input multiplexer, and end at the write data pins of the key macros in
the north row (``u_sram_key1.u_macro/wd_in[225]``, -239 ps). The remaining
group in the pipeline ends at the 64-bit record sequence register of the
record tracker and at the inject lane record (-159 ps in repair's own
estimate). A registered copy of the BIST select in each wrapper is the next
fix.

The crossings check of the sign-off command (``signoff run --only crossings``
on this database, with the listed crossings) passed all 14 items in the four
modes.

Not checked
-----------

As in the first run: no hold repair or report, no clock tree, ideal clocks.
The shift mode was not timed. Chains were stitched only beside this run
(``make stitch``), not ahead of repair.
