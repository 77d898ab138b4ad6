Port reference pass
===================

This run is one ``make -k -j4 signoff`` of commit ``689a814`` from an empty
build folder, started at 03:42 UTC in a clean checkout at the Makefile's
pinned thread counts (8, and 12 for the detailed routes). Its RTL is that of
run Repaired RTL pass; its flow differs in two ways:

* the repair stage gives every port but the clocks a buffer at its pin,
  with ``insert_buffer`` where ``buffer_ports`` leaves a port out;
* every hold repair and hold figure of the clock tree, hold and ECO stages
  and of the threshold voltage swaps times each input delay from the
  register clock pin of its clock that arrives first, and each output delay
  against the one that arrives last, at SS and FF (the hold view).

The machine of this run was slower than that of run Repaired RTL pass: each
stage took 1.6 to 2.2 times as long (synthesis 202 s against 124, the first
detailed route 7,031 s against 3,235), so the run could not reach sign-off
within the session that started it. This record gives what it had reached
when the record was written; the run went on.

Stages
------

================  ==========  ================================================
Stage             Time (s)    Result
================  ==========  ================================================
synth             202         88,980 cells, as in run Repaired RTL pass
floorplan         24          cells 14,450 um2, 56.07% before taps
pdn, taps, scan   59          19,922 flops replaced, 28 kept off the chains
place             534
stitch            15          16 chains of 1,245 and 1,246 flops, 4 lockup
                              latches; chain check passes
repair            532         369 output and 997 input buffers by
                              ``buffer_ports``, then 17 by ``insert_buffer``:
                              ``scan_en`` and the 16 ``scan_out`` ports
cts               1,974       setup -18.0 ps, hold +2.9 ps, and +0.8 ps in
                              the hold view
grt               2,026       setup -36.6 ps, hold -14.6 ps, no overflow
hold              364         340 hold buffers; setup -36.6 ps, hold
                              +5.0 ps, and +5.0 ps in the hold view
route             7,031       no violation after the last iteration (38,910
                              after the first), 43.4 GB at its peak
eco               1,792       before: setup -43.8 ps, hold -7.5 ps, 449 pins
                              over slew, hold -38.7 ps in the hold view;
                              setup repair to -27.6 ps, hold repair (25
                              buffers) to +8.0 ps in the hold view; 2,138
                              cells new or changed, 3,762 nets rerouted
eco_route         6,784       no violation after the last iteration (39,915
                              after the first), 44.3 GB at its peak
eco_split_plan    254         setup -43.9 ps, hold +1.2 ps, 9 pins over the
                              slew limit on 3 nets, each planned for a load
                              split
================  ==========  ================================================

When this record was last written the load split and its detailed route
(about 1 h 50 min on this machine) were running; the threshold voltage
swaps, the fill, the GDS and sign-off had not run. The split plan's figures
are on the ECO route's extracted wires with the SDC's own port references;
setup there is 16 ps worse than the ECO stage's repair had left it.

Port buffers
------------

On the repair stage's database ``buffer_ports`` inserted no buffer at
``scan_en`` nor at the 16 ``scan_out`` ports, the 17 ports that sign-off's
electrical check found unbuffered on run Repaired RTL pass. The same
command on a small netlist (an input held at 0 by case analysis, and an
AND gate on it driving an output) left out both the input and the output:
``buffer_ports`` skips a port whose net the constraints hold constant. The
repair stage's own ``insert_buffer`` then buffered exactly these 17 ports,
each at its pin.

Port references for hold
------------------------

The stages name the bounding registers of each clock in their logs. On the
routed, extracted block (ECO stage) ``clk``'s first register clock pin,
``u_context.rec_seq_q[23]_reg``, arrives at 217.5 ps at FF against a mean of
231.7 ps (331.5 ps against 365.6 ps at SS), and its last,
``u_pipeline.u_session.g_desc[309].desc_q[2]_reg``, at 260.7 ps
(391.8 ps at SS). In the earlier stages, on estimated wires, the first pin
was 16 to 18 ps before the mean at FF and 20 ps before it at SS.

The hold view read -38.7 ps on the routed block before the ECO, against
+5.0 ps at the hold stage on the global routes: the extracted wires moved
the clock arrivals, and with them which register arrives first and how
early. The ECO stage's hold repair mended it with 25 buffers and 4 resized
cells, to +8.0 ps in the hold view.

Setup
-----

The worst setup path from the hold stage on is an input path,
``vrd_alert[5]`` into ``u_verdict.main_desc_q[5]_reg`` (-36.6 ps at the
hold stage on the global routes, -27.6 ps after the ECO's setup repair). It
holds three HB4 delay cells that the hold repairs put there, one of them
driving 9.9 fF with a 150 ps edge, and the setup repairs hold the delay
cells fixed. Under the SDC's own reference, whose pin in these sessions
arrives 33 ps after the mean at SS, the path launches late; how far
sign-off's own pin at SS moves it was not measured in this run.
