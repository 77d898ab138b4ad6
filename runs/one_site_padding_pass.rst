One-site padding pass
=====================

This run was ``make -k -j4 signoff`` from an empty build folder at commit
``460ed33``, which pads the hold and input buffers by one site each side
while the clock tree and hold stages legalize them (run Stopped clean
pass). It was stopped in its detailed route after iteration 8.

===========  ==========  ================================================
Stage        Time (s)    Result
===========  ==========  ================================================
synth        113
place        334
repair       383
cts          1,008       6,397 hold and input buffers padded; setup
                         -2.6 ps, hold +4.6 ps
grt          950         no overflow; setup -2.0 ps, hold -12.0 ps
hold         133         setup -2.0 ps, hold +4.9 ps
route        stopped     1,208 violations after iteration 8
===========  ==========  ================================================

The padding thinned the knot at the key ports but did not clear it. The
14 x 11 um box at x 133 to 147 um, y 183 to 194 um held 116.8 um2 of cells
(76%, with 518 hold buffers, 185 input buffers and 182 key write gates),
against 126.0 um2 (82%) in run Stopped clean pass and 105.3 um2 (68%) in
run Release pass. It was still the densest place of the core (78% in the window at x 134 um,
y 181 um), where run Release pass's densest window held 76% elsewhere.

=========  ==========  ===========  ==========
Iteration  Violations  Time (min)   Peak (GB)
=========  ==========  ===========  ==========
0          44,010      14.3         41.3
1          9,743       17.7         44.2
2          7,223       11.6         44.2
3          2,298       9.3          44.2
4          1,639       5.0          44.2
5          1,549       4.2          44.2
6          1,347       4.2          44.2
7          1,292       4.1          44.2
8          1,208       5.7          44.2
=========  ==========  ===========  ==========

The violation report of iteration 5 places 1,490 of its 1,549 violations
in the 20 x 20 um square at x 130 to 150 um, y 180 to 200 um. With about 5%
fewer violations an iteration, the router would not have ended clean
within its 30 iterations, so the run was stopped. The next run pads the
same buffers by two sites (commit ``d60c5cf``).

Not run: the ECO stage, the final checks, the simulations, the views and
sign-off. The run's databases were removed when the next run started.
