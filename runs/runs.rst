Runs
====

=============================  ======  ========  ==========  =====  ========  =======  ==========
Run                            Stage   WNS (ps)  TNS (ps)    Hold   Overflow  DRC      Area (um2)
=============================  ======  ========  ==========  =====  ========  =======  ==========
`First placement`_             repair  -467      -2,780,266  n/a    n/a       n/a      17,100
`Second placement`_            repair  -239      -185,971    n/a    n/a       n/a      15,690
`Third placement`_             repair  -430      -12,402     n/a    n/a       n/a      15,485
`Fourth placement`_            repair  -17.8     -88.5       n/a    n/a       n/a      15,552
`First route attempt`_         cts     -250      -6,145      -26.8  not met   n/a      18,531
`Fifth placement`_             repair  -5.2      -46.1       n/a    n/a       n/a      15,589
`First routed pass`_           grt     -263.8    -28,174     -505   0         stopped  18,694
`Second route attempt`_        grt     -116.4    -3,909      -202   0         stopped  n/a
`Second routed pass`_          grt     -107.3    -5,353      -97.2  0         52,698   18,291
`Clock gate bisection trial`_  grt     -125.9    -8,110      -117   0         n/a      18,628
`Third routed pass`_           hold    -111.6    -5,419      -14.1  n/a       65,852   19,224
`Balanced tree trial`_         cts     -107.9    -3,532      -50.5  n/a       n/a      n/a
`Mesh grid pass`_              cts     -124.1    -3,263      -50.2  stopped   n/a      n/a
`Keep-out grid trial`_         repair  -35.3     n/a         n/a    n/a       n/a      n/a
`Paired north row pass`_       hold    -97.6     -2,940      +4.3   0         58,120   18,869
`Leaf-ordered chains pass`_    eco     -49.4     n/a         +3.1   0         0        16,956
`Buffered ports pass`_         eco     -14.2     -99.8       -2.0   0         0        17,306
`Release pass`_                eco     +3.1      0           +0.1   0         0        17,436
`Second release pass`_         eco     +3.1      0           +2.3   0         0        17,436
`State encoding trial`_        hold    -2.0      -7.4        +5.0   0         n/a      n/a
`Stopped clean pass`_          hold    -2.0      n/a         +5.0   0         stopped  n/a
`One-site padding pass`_       hold    -2.0      n/a         +4.9   0         stopped  n/a
`Two-site padding pass`_       hold    -3.0      n/a         -1.7   0         stopped  n/a
`HB hold trial`_               grt     -14.5     n/a         -11.6  0         n/a      n/a
`Delay cell pass`_             eco     -15.0     n/a         +5.9   0         0        n/a
`Load split pass`_             eco     +2.3      0           -41.5  0         0        17,256
`Crossing repair pass`_        eco     +1.6      0           +2.8   0         0        17,257
`Repaired RTL pass`_           eco     +1.5      0           -4.4   0         0        17,481
`Port reference pass`_         eco     -9.6      -9.6        +3.9   0         0        17,509
`Delay flavour pass`_          eco     +0.7      0           +3.9   0         0        17,509
=============================  ======  ========  ==========  =====  ========  =======  ==========

For run Load split pass the figures are sign-off's on the final layout: setup at SS, and hold in shift mode at SS (+4.8 ps at FF in the other modes). For run Crossing repair pass they are the slack reports of sign-off's timing on the final layout, worst over the modes (setup at SS, hold at FF); that sign-off did not finish. For run Repaired RTL pass they are sign-off's: setup at SS and hold at FF, both worst over the modes. For run Port reference pass they are sign-off's: setup at SS and hold at FF, both worst over the modes (setup TNS in func). For run Delay flavour pass they are sign-off's slack check (run with electrical alone): setup at SS and hold at FF, worst over the modes. Hold is the worst hold slack in ps, and DRC the router's count or the reason it has none. The hold stage's incremental route prints no overflow figure, so run Third routed pass has none (its global route before the hold stage had no overflow). The global route of run Mesh grid pass was stopped as not converging; its first pass overflowed 21,624.

.. _First placement: first_placement.rst
.. _Second placement: second_placement.rst
.. _Third placement: third_placement.rst
.. _Fourth placement: fourth_placement.rst
.. _First route attempt: first_route_attempt.rst
.. _Fifth placement: fifth_placement.rst
.. _First routed pass: first_routed_pass.rst
.. _Second route attempt: second_route_attempt.rst
.. _Second routed pass: second_routed_pass.rst
.. _Clock gate bisection trial: clock_gate_bisection.rst
.. _Third routed pass: third_routed_pass.rst
.. _Balanced tree trial: balanced_tree_trial.rst
.. _Mesh grid pass: mesh_grid_pass.rst
.. _Keep-out grid trial: keepout_grid_trial.rst
.. _Paired north row pass: paired_north_row_pass.rst
.. _Leaf-ordered chains pass: leaf_ordered_chains_pass.rst
.. _Buffered ports pass: buffered_ports_pass.rst
.. _Release pass: release_pass.rst
.. _Second release pass: second_release_pass.rst
.. _State encoding trial: state_encoding_trial.rst
.. _Stopped clean pass: stopped_clean_pass.rst
.. _One-site padding pass: one_site_padding_pass.rst
.. _Two-site padding pass: two_site_padding_pass.rst
.. _HB hold trial: hb_hold_trial.rst
.. _Delay cell pass: delay_cell_pass.rst
.. _Load split pass: load_split_pass.rst
.. _Crossing repair pass: crossing_repair_pass.rst
.. _Repaired RTL pass: repaired_rtl_pass.rst
.. _Port reference pass: port_reference_pass.rst
.. _Delay flavour pass: delay_flavour_pass.rst
