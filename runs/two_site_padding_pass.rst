Two-site padding pass
=====================

This run is ``make -k -j4 signoff`` from an empty build folder at commit
``d60c5cf``, which pads the hold and input buffers by two sites each side
while the clock tree and hold stages legalize them. The record covers the
stages up to the hold stage. The detailed route had ended its first pass
with 43,931 violations (run Release pass: 39,612) when the session that ran
it ended, which stopped the route. Nothing after the hold stage is recorded
here.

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
