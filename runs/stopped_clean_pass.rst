Stopped clean pass
==================

This run was ``make -k -j4 signoff`` from an empty build folder at commit
``d71a3c3``, the first layout of the synthesis that keeps every state
encoding. It was stopped in its detailed route, since the router was no
longer converging.

Up to the hold stage it repeated run State encoding trial at 8 threads:
setup -2.6 ps and hold +4.6 ps after the tree, -1.6 ps and -13.4 ps at
global route with no overflow, and -2.0 ps and +5.0 ps after the hold
stage. The detailed route at 12 threads then read:

=========  ==========  ===========  ==========
Iteration  Violations  Time (min)   Peak (GB)
=========  ==========  ===========  ==========
0          43,358      16.4         41.4
1          9,111       17.7         44.4
2          7,327       10.4         44.4
3          2,592       10.6         44.4
4          2,119       5.6          44.4
5          2,010       6.0          44.4
6          1,931       6.5          44.4
7          1,917       6.6          44.4
=========  ==========  ===========  ==========

Run Release pass had 433 violations after iteration 3 and none after
iteration 10. Here the router used about one core in the later iterations
(7 minutes of processor time for 6.6 minutes), which is the sign of a
single knot. The violation report of iteration 5 places 1,975 of its 2,010
violations in one 25 um square, and 1,755 in a 10 x 8 um box at x 135 to
145 um, y 185 to 193 um, on every layer from M2 to M6 (end-of-line
keep-out 858, shorts 676, end-of-line spacing 168, metal spacing 147, cut
spacing 118, cut shorts 43).

The box lies at the north edge over the channel between the key macros,
where the key ports are placed. The cells of a 14 x 11 um box around it
in the hold stage's database:

=====================================  ================  ================
Cells in x 133 to 147, y 183 to 194    Release pass      This run
=====================================  ================  ================
cell area (share of the box)           105.3 um2 (68%)   126.0 um2 (82%)
hold buffers (BUFx2)                   481               638
input buffers (BUFx4f)                 155               187
key write gates (AND3x1)               144               183
port pins                              64                66
=====================================  ================  ================

The hold buffers were all there after the clock tree stage (645), so the
knot is the key ports' input buffers, their hold chains and the write
gates that the placement gathered at the pins. The fix (commit
``460ed33``) pads the hold and input buffers by one site each side while
the clock tree and hold stages legalize them, so that the chains spread
into the channel, which is at 43% over a 35 x 24 um box.

Not run: the ECO stage, the final checks, the simulations, the views and
sign-off. The run's databases were removed when the next run started.
