Clock gate bisection trial
==========================

This trial asked whether cutting each large clock gate's registers into
compact groups improves the clock tree. It ran the clock tree and global
route stages (``make grt``, four threads) from the repaired placement of run
Second routed pass (commit ``4a0401c`` floorplan, RTL of commit ``ae01fee``),
with one change to the clock tree settings that was not kept.

Why
---

A probe of the global-routed database of run Second route attempt (global
route repeated, parasitics from it, func at SS and FF) found 338 hold
violations, the worst -166 ps at FF, nearly all into the context port's
registers ``u_context.key_q``, ``iv_q`` and ``hkey_q``. Their clock arrived
at 754 ps at SS against a mean near 500 ps: the clock-gate copy
``u_context.u_cg_context.u_icg_copy29`` drove 15 registers spread 215 um
along the north edge, and its output took 185 ps (slew 119 ps). The gate
copies' groups were cut by count, strips by x and then parts by y, so a
strip that holds a few far registers gives them one copy.

The change
----------

The sinks of a gate with more than 24 sinks were halved across the longer
side of their box until each group had at most 16 sinks within a box of at
most 40 um half-perimeter. That made 687 copies where the strips made 500.

Result
------

====================================  =============  =================
Figure (func, SS)                     Strips (kept)  Bisection (trial)
====================================  =============  =================
Clock gate copies                     500            687
Clock skew after the tree, estimated  131.3 ps       132.0 ps
Setup WNS after the clock tree        -79.3 ps       -93.2 ps
Hold WNS after the clock tree         -58.9 ps       -72.0 ps
Setup WNS after global route          -107.3 ps      -125.9 ps
Hold WNS after global route           -97.2 ps       -117.3 ps
Setup TNS after global route          -5,353 ps      -8,110 ps
Global route overflow                 none (31.46%)  none (31.57%)
====================================  =============  =================

The strips column is run Second routed pass. Both skews come from the
project's clock tree check on the clock-tree database with estimated wires.
The bisection was worse at global route in every figure, so the flow keeps
the strips. The late context registers stay an open item of the clock tree;
this trial was not routed, and its registers' arrivals were not compared one
by one.
