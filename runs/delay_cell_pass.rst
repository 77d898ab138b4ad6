Delay cell pass
===============

This run takes the synthesis netlist of run Two-site padding pass (the
synthesis of commit ``a3520b7`` is unchanged) through the flow of commit
``c396916`` at 8 threads, with two changes:

* The floorplan stage asks the inject buffers' pair further west until
  ``u_sram_buf1`` ends no further east than the north row, so that rows stand
  east of it for the output buffers of that stretch of the east edge, and
  stops unless those rows fill the macro's height.
* Hold repair may use the HB delay cells: buffer pruning is off just before
  each hold repair, and the setup repairs of the global route and ECO stages
  run without threshold voltage swaps, which crash once delay cells are in
  the database (run HB hold trial).

The clock tree stage ran twice: its first run's global route stage crashed
in the setup repair, and the stage files changed before the second. Both
clock tree runs gave the same figures. The table gives the second.

===========  ==========  ================================================
Stage        Time (s)    Result
===========  ==========  ================================================
floorplan    15          ``u_sram_buf1`` at x 257.823 um (263.295 before),
                         ending 6 nm west of the north row; 173 rows east
                         of it
place        264
repair       337         every output's buffer within 3.0 um of its pin
                         (run Two-site padding pass: 107 over 20 um, the
                         farthest 48.4 um)
cts          1,096       2,472 hold buffers, all HB4xp67; setup -15.1 ps,
                         hold +3.2 ps
grt          1,424       no overflow, 1,218,347 um of wire; setup -5.1 ps,
                         hold -29.7 ps before the hold stage
hold         210         443 hold buffers; setup -6.6 ps, hold -4.9 ps;
                         3,165 HB4xp67 in all (run Two-site padding pass:
                         6,144 BUFx2)
route        3,324       no violation after iteration 7, 43.5 GB at its
                         peak (12 threads)
eco          949         routed and extracted: setup -27.0 ps, hold
                         -5.1 ps, 390 pins over slew (run Release pass:
                         -54.0 ps, -4.5 ps, 401); 1,003 buffers for slew,
                         241 resized and 354 buffers for setup (no
                         threshold voltage swaps), 64 hold buffers; 2,090
                         cells new or changed, 3,644 nets to route again
eco_route    2,805       no violation after iteration 7, 44.3 GB
eco_check    415         after 435 threshold voltage swaps: setup
                         -15.0 ps, hold +5.9 ps, 10 pins over slew; hold
                         -44.0 ps with the scan enable free and the shift
                         crossings timed
eco_swaps    4
===========  ==========  ================================================

Windows of 14 x 14 um across the core, stepped by 2 um, read on the
hold-stage databases:

=======================  ===============  ===================  ============
Figure                   This run         Two-site padding     Release pass
=======================  ===============  ===================  ============
Most signal pins         3,028            3,278 (key ports)    3,107
Most cell area           73%              74%                  75%
Key port box, area       56%              65%                  59%
Key port box, pins       2,451            3,049                2,816
=======================  ===============  ===================  ============

The key port box is the one at x 133 to 147 um, y 180 to 194 um. In this
run the window with the most pins lies in the logic at x 92 um, y 66 um,
as in the other two runs, and the key ports' window is not among the five
fullest.

The floorplan stage's new check was run once on a bad input: with a row
minimum of 20 um it found 0 rows east of the inject buffers and stopped.

The detailed route at 12 threads read:

=========  ==========  ===========  ==========
Iteration  Violations  Time (min)   Peak (GB)
=========  ==========  ===========  ==========
0          38,819      16.8         40.8
1          6,577       15.9         43.5
2          4,865       10.2         43.5
3          263         4.9          43.5
4          16          0.9          43.5
5          6           0.4          43.5
6          6           0.4          43.5
7          0           1.3          43.5
=========  ==========  ===========  ==========

The route took 55 minutes in all, against 77 for run Release pass, which
ended clean after iteration 10, and the knot at the key ports did not come
back. The ECO stage ran on the routed database at the same commit. It leaves
setup at -15.0 ps (run Release pass: +3.1 ps), with the setup repairs now
running without threshold voltage swaps, and 10 pins over the slew limit
whose drivers can go no faster. The final stage and sign-off have not run.
