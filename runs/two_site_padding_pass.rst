Two-site padding pass
=====================

This run is ``make -k -j4 signoff`` from an empty build folder at commit
``d60c5cf``, which pads the hold and input buffers by two sites each side
while the clock tree and hold stages legalize them. Its first detailed route
was stopped by the end of the session that ran it. The next session ran the
route again from the same hold-stage database, at commit ``a3520b7``, whose
flow files are those of ``d60c5cf``, and stopped it after iteration 5: the
knot at the key ports was still there.

===========  ==========  ================================================
Stage        Time (s)    Result
===========  ==========  ================================================
synth        109
place        277
repair       309
cts          958         6,397 hold and input buffers padded; setup
                         -2.6 ps, hold +4.6 ps
grt          837         no overflow, 1,252,854 um of wire; setup -3.0 ps,
                         hold -40.2 ps before the hold
                         stage
hold         155         728 hold buffers on 581 endpoints; setup
                         -3.0 ps, hold -1.7 ps
route        stopped     1,837 violations after iteration 5, 1,814 of
                         them at the key ports
===========  ==========  ================================================

After the clock tree stage the 14 x 11 um box at the key ports (x 133 to
147 um, y 183 to 194 um) held 105.0 um2 of cells, 68% of its area, as in
run Release pass, which routed. It had 352 hold buffers, against 645 in run
Stopped clean pass at the same stage, with the same 187 input buffers and
182 key write gates, and the densest such window of the core there fell to
72%. The densest windows are now elsewhere (77% at x 141 um, y 56 um, and
76% at x 148 um, y 40 um), as in run Release pass.

The wider padding costs hold. The buffers that the padding moves read
-40.2 ps at global route (-12.0 ps with one site), and the hold stage's
repair, 728 buffers, ended at -1.7 ps, because its own legalization with
the padding moved some of them again. The ECO stage repairs hold on the
extracted routes with an 8 ps margin.

The detailed route at 12 threads read:

=========  ==========  ===========  ==========
Iteration  Violations  Time (min)   Peak (GB)
=========  ==========  ===========  ==========
0          43,931      17.2         41.5
1          10,012      18.1         45.0
2          8,023       11.9         45.0
3          2,543       12.1         45.0
4          2,191       8.9          45.0
5          1,837       7.3          45.0
=========  ==========  ===========  ==========

The violation report of iteration 5 places 1,814 of its 1,837 violations in
the 25 um square at x 125 to 150 um, y 175 to 200 um, nearly all in a 10 x
12 um box at x 134 to 144 um, y 180 to 192 um (end-of-line keep-out 770,
shorts 562, spacing; M2 to M6). Iteration 5 used 10.8 minutes of processor
time in 7.3 minutes, the sign of one knot, and the route was stopped.

The padding did not cure the knot, so the hold-stage databases of this run
and of run Release pass were read the same way, counting the cells whose
centres lie in the box at x 133 to 147 um, y 180 to 194 um:

=====================  =================  =================
After the hold stage   Two-site padding   Release pass
=====================  =================  =================
Cell area              126.8 um2 (65%)    115.6 um2 (59%)
Signal pins            3,049              2,816
Hold buffers           473                514
Input buffers          181                145
Flip-flops             100                88
Other cells            354                306
=====================  =================  =================

So the box is 6 points fuller than in the run that routed, and the
difference is in the input buffers and the logic, not in the hold buffers.
Two facts explain why the box fills at all:

* The key ports lie along the whole top edge of the key pair, 162 pins
  between x 120 and 160 um alone, but no row stands above the macros, so the
  input buffers of the ports above ``u_sram_key1`` are legalized into the
  channel's north-east corner, the box.
* Each key port has a hold chain: the key registers' clock gates
  (``u_context.u_cg_context`` copies) are clocked about 84 ps after the mean
  register arrival at FF (324.0 ps against 240.2 ps on ``ctx_key[24]`` at
  global route), through a level-5 branch of 90.7 ps, and the port budget
  counts from that mean. Every one of the run's 6,144 hold buffers is a
  BUFx2 RVT, about 15 ps at FF, so a key port takes four to five of them
  (``ctx_key[24]``: three before its input buffer, two after it, hold slack
  +12.7 ps).

OpenROAD's hold repair picks its buffer from a pruned list that keeps only
the least leaky threshold voltage. The HB delay cells that the flow allows
for hold exist only in LVT, so it never used them. With buffer pruning off
(``set_opt_config -disable_buffer_pruning true``) it picks HB4xp67, the
buffer with the most hold delay per area.
