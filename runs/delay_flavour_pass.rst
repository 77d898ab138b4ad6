Delay flavour pass
==================

This run is the layout of commit ``375a298``: the ECO stage's database of
run Port reference pass (the build folder of that run copied, so that every
stage up to the ECO stage kept its key and was not run again), then the
new delay cell step, the final stage, the GDS, the own checks, the views
with their check, and ``make scan-en-timing``, by ``make -k -j4 gds`` and
``make -k -j3 final-checks views-checked scan-en-timing layout-picture``
in a checkout of that commit. Beside them ran
``signoff run signoff/grossular_tai.toml -j 8 --only slack,electrical``
into a folder of its own.

Stages
------

================  ==========  ================================================
Stage             Time (s)    Result
================  ==========  ================================================
eco_delay_plan    495         before: setup -25.4 ps, hold +3.9 ps, hold
                              -1.7 ps and 4 endpoints under 0 in the hold
                              view; 3 of 3 delay cells on failing paths one
                              flavour faster (``hold30136``, ``hold30137``,
                              ``hold30138``, HB4 L to SL): setup +0.7 ps,
                              hold +3.9 ps, hold view as before
eco_delay_write   11          3 swaps written into ``eco_delay.odb``
final             57
gds               44
================  ==========  ================================================

The setup and hold figures are the flow's, on the ECO check's extracted
wires, with the SDC's own port references (hold view: inputs from the first
register, outputs against the last).

Own checks, views and scan enable timing
----------------------------------------

The own checks passed (0 of 6 failed), with the figures of run Port
reference pass but one: SLVT 1,926 of 108,633 instances (1.8%). ``make
check-views`` passed: largest clock-to-output difference -0.92 ps at SS and
-0.88 ps at FF (``ring_out_data[22]``). ``make scan-en-timing``: lead
2.62 ns and lag 0.17 ns at SS, 1.77 ns and 0.11 ns at FF, as on run Port
reference pass. The final-netlist simulations ran after them (below).

Sign-off
--------

``signoff run --only slack,electrical`` (version 1.6d, 8 jobs, 4,880 s)
ran on this layout in a checkout of commit ``375a298``, whose pending file
still held the slack and port_buffers rows. Its verdict line is SIGNOFF
FAIL, and the only failed items are those two rows themselves: sign-off
reports "nothing fails under the pending row" for each and asks for its
removal. Every other item passed: electrical 25 of 25, and slack 96 of 97,
setup met in every mode at SS (+0.7 ps in func, capture and BIST,
``u_tcp_tracker.s3_valid_reg`` into ``u_cutter.flags4[0]_reg``; the
``vrd_alert[5]`` path no longer the worst) and hold at SS (+7.3 ps), TT
(+10.3 ps) and FF (+3.9 ps), shift included. Both rows are removed from
the pending file. The other sign-off checks have not run on this layout;
a full ``signoff run`` is needed before the layout can be signed off.

Simulations
-----------

``make final-sims`` on this layout's final netlist passed every
simulation: scan shift, BIST with good memories and with a stuck bit, key
clear, four-state reset on the RTL and on the netlist, and the test-mode
exit simulation of the RTL.
