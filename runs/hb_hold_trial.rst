HB hold trial
=============

A trial of hold repair with the HB delay cells, on the placement of run
Two-site padding pass: its databases up to the repair stage were copied, and
the clock tree and global route stages ran again at 4 threads with buffer
pruning off before each hold repair (``allow_hold_delay_cells``). Its
purpose was to see whether the delay cells thin out the knot at the key
ports before a run is routed; it was not routed.

===========  ==========  ================================================
Stage        Time (s)    Result
===========  ==========  ================================================
cts          1,075       2,852 hold buffers, all HB4xp67 (5,416 BUFx2 in
                         run Two-site padding pass); setup -6.3 ps, hold
                         -0.9 ps
grt          2,126       no overflow; setup -14.5 ps, hold -11.6 ps (run
                         Two-site padding pass: -3.0 ps and -40.2 ps)
===========  ==========  ================================================

In the box at the key ports (x 133 to 147 um, y 180 to 194 um) the clock
tree stage's database held 62% of the area in cells with 2,632 signal pins
and 292 hold buffers, against 64%, 3,035 and 466 in run Two-site padding
pass at the same stage, and 59% and 2,816 pins in run Release pass, which
routed.

The first global route stage stopped with signal 11 inside
``repair_timing -setup``, while the repair set up its moves. The same
crash came on this run's clock tree database in four short sessions: as
the stage runs, with the delay cells allowed, with buffer pruning off, and
with ``-skip_crit_vt_swap``. Run Delay cell pass crashed the same way with
the delay cells held by ``set_dont_touch``. With ``-skip_vt_swap`` the
repair ran, as recorded above. Without the threshold voltage swaps it
resized 267 cells up and none by threshold voltage (run Two-site padding
pass: 357 of its 478 resizes were swaps), and the stage took 2,126 s at 4 threads and
ended at -14.5 ps against -3.0 ps.
