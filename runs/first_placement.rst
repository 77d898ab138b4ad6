First placement
===============

This run took the whole RTL at ``GHASH_DIGIT`` = 16 through synthesis, the
floorplan, the power grid, taps, scan replacement, global placement and repair
at the slow and fast corners (``make timing``). It decided the synthesis
script and the order of the placement steps, and it gives the first placed
timing. Figures on paths into or out of the SRAMs rest on their typical-only
Liberty views with a 10% derate, so they are estimates.

.. image:: placement.png

Size
----

The netlist is more than twice the plan's estimate of 50,000 instances. Of the
105,305 synthesized cells, 19,018 are flops and 21,843 are ``AO21x1`` gates,
most of them in the 512-entry slot flag array of ``tai_session`` and the
256-bit stage registers. The core came out at 311.9 um by 195.5 um.

The first synthesis gave ABC a load model, and ABC then added 11,471 buffers
that placement removed again. Without the load model ABC adds none, and repair
buffers the placed nets instead (both at ``GHASH_DIGIT`` = 32):

===========================  ==========  ==========
Synthesis                    ABC loads   no loads
===========================  ==========  ==========
Cells                        119,364     108,756
Cell area (um2)              15,185      14,415
``BUFx2``                    11,471      0
===========================  ==========  ==========

The GHASH digit moves the count by a few percent only (same RTL, with the ABC
load model). No digit comes near 50,000, and 16 comes nearest:

=============  ==========  ===============
Digit          Cells       Cell area (um2)
=============  ==========  ===============
16             114,962     14,633
32             119,364     15,185
64             127,600     16,287
=============  ==========  ===============

Placement
---------

The first ordering placed the design with timing-driven placement, then the
pins, then placed it again incrementally. Each timing-driven pass ran a
virtual repair of 110,000 pins, and the run was stopped after 25 minutes in
the first of two passes. Placing first without the pins (``-skip_io``), then
the pins, then one timing-driven pass took the stage to about 10 minutes.

Timing-driven placement discards its trial buffers, so the placed netlist is
the scan netlist that the core was sized for, and the utilization after global
placement is 55.94%. Repair then adds 9,668 buffers and takes it to 58.61%.

Timing at SS
------------

Placed timing of the functional mode at the slow corner, from placement
parasitics (``build/flow/reports/timing_repair_func.txt``)::

    worst slack max -466.81
    tns max -2780266.25

===========================  ============  ============  ==========
Step                         WNS (ps)      TNS (ps)      Endpoints
===========================  ============  ============  ==========
``repair_design``            -1,696        -9,578,697    11,086
``repair_timing -setup``     -467          -2,780,266    9,774
===========================  ============  ============  ==========

The capture and BIST modes give the same figures, because their case analysis
stops at the TAP's registers. The failing endpoints start from a few
registers:

=========================================  =========  ==================================
Startpoint                                 Endpoints  Path
=========================================  =========  ==================================
``u_tcp_tracker.s3_slot``                  4,918      512:1 flag read, cut decision, then
                                                      the write enables of all 512
                                                      entries and the key SRAM address
``u_cutter.skid4_valid``                   2,084      stall broadcast to the stage enables
``u_test_ctrl.rst_reg``                    1,107      synchronous core reset
``u_mbist.bist_en``                        760        BIST select of every SRAM input mux
``u_context.read_half_q``                  320        key read data select
=========================================  =========  ==================================

The worst path runs from ``s3_slot[3]`` through 12 buffers in series on the
flag array select (360 ps), the read multiplexer and the pending decision
(250 ps), the key read request and the key address multiplexer, to
``u_sram_key1.u_macro/addr_in[4]`` in the north row (1,387 ps against 920 ps).

Not checked
-----------

Hold was not repaired or reported, and no clock tree was built, so every
figure uses ideal clocks. Scan chains are not stitched. The SLVT share after
repair is 2.0% of 115,049 instances.
