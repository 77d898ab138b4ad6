Third placement
===============

This run repeated ``make timing`` (four threads a stage at eight) on the RTL of
commit ``12e60c5``. Since the second run every unit takes its own registered
copy of the core reset, the SRAM wrappers register their BIST port, the flag
array reads through registered one-hot selects, the port blocking comes from
flops only, and several smaller pipeline, inject and counter paths were cut.
Global placement's legalization now lets a cell travel up to 100 um, because a
flop left between macros stopped it (DPL-0036) on this RTL. It decided that
the remaining worst paths are the BIST fill of the write-data bits that are
always zero in normal use, and the ingress header-table tag.

Figures on paths into or out of the SRAMs rest on their typical-only Liberty
views with a 10% derate, so they are estimates.

Size
----

The core is 305.6 um by 191.2 um (14,046 um2 of cells and 18,498 um2 of macros
at 56%). Scan replaced 19,473 flops and kept 97 off the chains. The SLVT check
counts 93,526 instances, 2.1% of them SLVT. Utilization is 55.94% after
global placement and 58.17% after repair.

Timing at SS
------------

From ``make timing`` (placement parasitics, ideal clocks)::

    Timing: func at repair, WNS -429.9 ps, TNS -12401.7 ps

==================  ============  =============
Run                 WNS (ps)      TNS (ps)
==================  ============  =============
Second placement    -239          -185,971
Third placement     -430          -12,402
==================  ============  =============

TNS fell by a factor of 15, but the worst slack grew. The worst endpoints are
the upper write-data bits of the IV/H and record macros
(``u_sram_ivh0.g_lane[7].lane_active_reg`` to ``u_sram_ivh0.u_macro/wd_in[255]``,
-430 ps). These bits are constant zero in normal use, so in BIST one lane
register drives a whole group of pins spread along the macro edge. The next
group starts at ``u_pipeline.u_session.s2_tag`` (header-table tag, about
-100 ps). A fill register for every few of those bits, and a registered
one-hot tag, are the next fixes.

The crossings check of the sign-off command (``signoff run --only crossings``
on this database) passed all 14 items in the four modes, after the register
handshake's reset synchronizer was listed with the core reset copy of
``tai_csr_sync``.

Not checked
-----------

As before: no hold repair or report, no clock tree, ideal clocks, no timing of
the shift mode, and chains stitched only beside repair.
