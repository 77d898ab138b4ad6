Grossular-TAI integration notes
===============================

The firewall chip carries eight copies of ``grossular_tai``, one per 200G
port. Every copy is the same hardened layout, and the copies differ only in
the value tied to ``ring_node_id``. These notes cover what you provide around
each copy and how you use the views, the scan chains and the TAP. The ports
and registers are given in *Grossular-TAI interface* and the behaviour in
*Grossular-TAI specification*.

Placing the copies
------------------

The block's pins are placed by edge, so a copy sits between its neighbours in
the data flow:

=======  ============================================================
Edge     Pins
=======  ============================================================
West     ``in_*``, from the upstream classifier
East     ``out_*``, to the egress path
North    ``ctx_*`` and ``vrd_*``, from the control plane
South    ``ring_*``, ``tap_*``, ``scan_*``, ``clk``, ``rst_n``
=======  ============================================================

The outline is a 1.6:1 rectangle with its long side east-west, 308.664 um by
193.860 um, with a core of 306.50 um by 191.70 um (*Grossular-TAI
specification*, Sizes). Signals inside the block use M1 to M7, and M8 and M9
carry its power grid, so you must not route chip signals over a copy on M8 or
M9.

Power and bumps
---------------

The block is fed from bumps directly above it, on one 50 um grid with VDD
and VSS alternating along each row and column, 12 bumps a rail. The chip's
bump map must place a bump of the right rail on every site below (die
coordinates of the bump centres, in um). Each bump lands on a 16 um pad over
two whole M9 straps of its own rail.

======  ============================================================
Rail    Bump centres (x, y)
======  ============================================================
VDD     (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (275, 75),
        (25, 125), (125, 125), (225, 125), (75, 175), (175, 175), (275, 175)
VSS     (75, 25), (175, 25), (275, 25), (25, 75), (125, 75), (225, 75),
        (75, 125), (175, 125), (275, 125), (25, 175), (125, 175), (225, 175)
======  ============================================================

The static drop limit is 3% per rail at 1.25 times peak load, shared between
the block, the chip's grid and the package, since their drops add. The block's own static drop at peak
load (116 mW) is 1.41% on VDD (9.9 mV) and 1.66% on VSS (11.7 mV), from
sign-off's drop analysis of the final layout of run Repaired RTL pass, fed
at the bump sites above. At 1.25 times peak load that is 1.76% and 2.08% of
the 3%, which leaves 1.24% on VDD and 0.92% on VSS for the chip's grid and
the package.

Node ids and the ring
---------------------

Tie ``ring_node_id`` of each copy to a different value on the same ring (for
example 0 to 7). The id must not change while the ring runs. Each copy adds
one ``ring_clk`` cycle to a lap of the ring.

A node answers in the first idle incoming cycle after its access, so the ring
master must leave idle cycles on the ring. A node takes one request at a time,
and a second request for a busy node comes back to the master unchanged, where
it can be sent again. A node in ring reset sends no flits, so every flit that
passes it is lost, and so is a flit that arrives while the node leaves reset,
in the cycles that *Grossular-TAI specification* gives. For that reason you should assert ``ring_rst_n`` on every
node of a ring together and start the ring master's traffic after that.

Clocks and resets
-----------------

Provide ``clk``, ``ring_clk`` and ``tap_tck`` at the periods of the clock table
in *Grossular-TAI specification*. The three need no phase relation, because every
crossing inside the block is synchronized. In scan shift, ``clk`` and
``ring_clk`` both run at 100 MHz, and capture and BIST run at the functional
frequencies.

The clock of each port reaches the registers through the block's own tree.
Its insertion delay on the final layout, from the port to the registers'
clock pins on extracted wires, is given below for the chip's own balancing.
The SRAM clock pins hang earlier on purpose, within 100 ps before their
clock's register mean (*Grossular-TAI specification*, Clocks and modes).

=============  ==================================  ==================================
Clock port     SS: earliest to latest (mean), ps   FF: earliest to latest (mean), ps
=============  ==================================  ==================================
``clk``        341.1 to 398.5 (366.6)              210.6 to 254.4 (230.4)
``ring_clk``   394.4 to 399.0 (396.5)              226.5 to 230.8 (228.6)
``tap_tck``    100.0 to 119.5 (103.9)              60.6 to 70.3 (63.2)
=============  ==================================  ==================================

The ten SRAM clock pins of ``clk`` arrive 16.5 to 51.7 ps before the register
mean at SS and 11.8 to 36.4 ps before it at FF. These figures come from the
own clock tree check on the final layout of run Repaired RTL pass.

Each reset may be asserted at any time, and its release is synchronized inside
the block. The clock of each domain must run for the whole minimum length
below, because the flops outside the synchronizers reset synchronously. The
TAP is the exception: ``tap_trst_n`` resets it at once, with ``tap_tck``
running or stopped.

==============  ===================  =============================================
Reset           Minimum length       What it clears
==============  ===================  =============================================
``rst_n``       32 ``clk`` cycles    the core: every segment, install and verdict
                                     in flight, the slot flags, the registers and
                                     the key-clear flag
``ring_rst_n``  4 ``ring_clk``       the ring node and the ring side of the
                cycles               register crossing; an outstanding request is
                                     lost without a response
``tap_trst_n``  none                 the TAP, which goes to Test-Logic-Reset, and
                                     TEST_CTRL; a fall of test mode or BIST select
                                     then holds the core in reset for 32 ``clk``
                                     cycles, and a fall of test mode also clears
                                     the ring node and the ring side of the
                                     register crossing
==============  ===================  =============================================

After a core reset:

* the first beat accepted on ``in_`` starts a segment, so the upstream
  classifier must restart at a packet boundary, which is easiest when it is
  reset with the block,
* a packet partly sent on ``out_`` when the reset came ends without
  ``tlast``, so the egress path must drop it,
* every slot is not valid, not pending and not closed, so the control plane
  must install the contexts of its live sessions again,
* a slot that was closed passes its later traffic untracked, and an install or
  verdict already accepted at its port is lost, so the control plane must
  give again every verdict it still wants applied.

Port budgets
------------

The constraints allow the delay below outside the block, on every input and
every output of each interface, with a minimum of 0. The chip-level path to or
from the neighbouring logic must fit in it. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

==================  ========================  ============================  ==================
Ports               Clock                     Functional, capture and BIST  Scan shift
==================  ========================  ============================  ==================
``in_*``            ``clk``                   400 ps                        40% of 10 ns
``out_*``           ``clk``                   450 ps                        45% of 10 ns
``ctx_*, vrd_*``    ``clk``                   550 ps                        55% of 10 ns
``ring_*``          ``ring_clk``              2.5 ns                        50% of 10 ns
``tap_*``           ``tap_tck``               8 ns                          8 ns
``scan_*``          ``clk``, ``ring_clk``     40% of the period             40% of the period
==================  ========================  ============================  ==================

The context and verdict budget is the largest at speed because the control
plane is the far neighbour. Every ready output comes from a flop and every
input goes into a register, so the block's own part of each port path is one
stage of logic.

Hand-off views
--------------

``make views`` builds every view from the final database and writes it to
``build/views/``. Nothing there is committed.

=====================================  ===================================================
File                                   Contents
=====================================  ===================================================
``grossular_tai.gds``                  layout, with the cells' layouts merged; the SRAMs
                                       are empty cells of their own names, because the
                                       kit's fakeram macros have no layout
``grossular_tai.lef``                  abstract: outline, every signal pin on the edge of
                                       its group, obstructions on M1 to M7, supply pins on
                                       M9
``grossular_tai_SS.lib``,              timing models at the slow and fast corners
``grossular_tai_FF.lib``
``grossular_tai_SS.spef``,             parasitics of the final layout, one file for each
``grossular_tai_FF.spef``              corner
``grossular_tai.v``                    final netlist, with scan chains and lockup latches,
                                       without taps and fill
``func.sdc``, ``shift.sdc``,           the block's constraints, one file per mode, and the
``capture.sdc``, ``bist.sdc``,         two files that every mode reads. They source the
``common.sdc``, ``ports.sdc``          sign-off command's SDC helper and set every port
                                       delay against the mean clock arrival of the
                                       registers in the loaded design. Read them where
                                       that command is installed, with the final netlist
                                       and SPEF and with ``::clock_tree_built`` set to 1
                                       (otherwise the delays count from the ideal clock
                                       edge), or carry the delays they resolve to into
                                       your own constraints.
``grossular_tai.chains``               scan chain definitions (see below)
=====================================  ===================================================

Each corner's SPEF and timing model are written in an OpenROAD session of
their own with only that corner's Liberty loaded, because with both corners
loaded the fast model would get the slow clock-to-output delays. The ASAP7
platform has one set of extraction rules with a single nominal model and no
worst or best RC corner. Both SPEF files are therefore extracted with that
model and hold the same parasitics, and the two corners differ only in the
cell Liberty.

The timing models come from OpenSTA's ``write_timing_model`` on the
functional constraints. The constraints' input drivers are left out, since the
model would count the clock port's driver into every arc, and the model has
no port delays, loads or derates. Apply your own at the top.
Note the following about the arcs:

* A setup or hold arc is one value for each edge of the input, the worst over
  the registers behind the pin, with an ideal edge at the pin.
* A clock-to-output arc carries the latest arrival at the pin. Hold at the top
  therefore reads from the latest arrival, and ``make check-views`` prints how
  much earlier the earliest one comes.
* A clock-to-output table is indexed by the total capacitance on the output
  net. The model gives the block's own wire from the driver to the pin as
  the pin's capacitance, and a timer adds it to the load outside, as
  OpenSTA does when it times a model at a top. ``make check-views`` reads
  each table the same way, at its 10 fF plus the pin's capacitance.
* The flow puts a buffer at each output's pin in its repair stage, but the
  output pins below y = 48 um lie beside the inject buffer macro
  ``u_sram_buf1``, which leaves a strip of 12 um at the east edge, and the
  placer puts many of their buffers past the macro or above it: on the
  repaired database of run Release pass, 107 of the 146 output buffers
  there stand more than 20 um from their pins (no other output's does), up
  to 48.3 um (``out_tdata[166]``, pin at x = 308.6, y = 6.3 um, buffer at x = 260.6 um,
  west of the macro). Those outputs carry that wire inside the block.
  The floorplan of commit ``c396916`` keeps rows east of the macro, and on
  the repaired database of run Delay cell pass every output's buffer stands
  within 3.0 um of its pin. The views of runs Load split pass and Crossing
  repair pass, whose layouts have that floorplan, pass the views' check,
  with every clock-to-output arc within 0.91 ps of the block's own timing.
* The models list ``VDD`` and ``VSS`` as plain inputs without arcs. Connect
  them as the block's supplies.
* The macros have a typical-corner Liberty view only, so the timing of paths
  through them in the slow and fast models is an estimate.

The TAP, scan and BIST sequences, with their cycle counts, are given in
*Grossular-TAI test procedures*.

Scan chain definitions
----------------------

``grossular_tai.chains`` is written from the final database by walking each
chain from its ``scan_in`` port. It gives the chains in the order in which
they shift, through the buffers and inverters that later stages put on the
chain links. It is plain text, one item a line:

=============================================  ===============================================
Line                                           Meaning
=============================================  ===============================================
``scan_enable scan_en high``                   the shift enable port and its active level
``chain N``                                    starts chain N (0 to 15)
``scan_in PORT``, ``scan_out PORT``            the chain's ports
``length L``                                   scan cells on the chain, lockup latches not
                                               counted
``inversion I``                                1 when ``scan_out`` gives the complement of
                                               the value shifted in at ``scan_in`` L cycles
                                               before
``cell K NAME CLOCK EDGE I``                   the K-th cell from ``scan_in``: its instance,
                                               the clock port and the port's edge that
                                               clocks it, and 1 when it captures the
                                               complement of the value at ``scan_in``
``lockup NAME CLOCK low I``                    a lockup latch between the cells around it,
                                               transparent while that clock port is low,
                                               with ``I`` as for a cell
``end``                                        ends the chain
=============================================  ===============================================

A line that begins with ``#`` is a comment. Instance names are those of
``grossular_tai.v`` without the Verilog escape. The scan flops (SDFH) have
only an inverting output, so every cell inverts the value it passes on, and
``I`` alternates along a chain unless a link passes an inverter. A chain that passes
from ``clk`` to ``ring_clk`` does so once, through one lockup latch on the
clock of the cell before it. Shifting needs test mode and the key clear first,
as described below.

Scan and TAP
------------

Each copy has its own TAP. You can chain the eight copies, each ``tap_tdo`` to
the next copy's ``tap_tdi``, with ``tap_tck``, ``tap_tms`` and ``tap_trst_n``
shared. The instruction registers then form one 32-bit register. Every copy
gives the same IDCODE, so the position in the chain identifies a copy. Load
BYPASS into the copies you are not testing.

A copy takes part in scan only after its own test-mode entry and key clear,
and it ignores ``scan_en`` otherwise. You can therefore share ``scan_en``
between the copies, and a copy left in functional mode is not disturbed by
another copy's test. Each copy has 16 chains, 128 on the chip, whose lengths
the chain definitions give. You connect them to chip pins or to a chip-level
compressor.

BIST runs in each copy from its own TAP, and all eight copies can run it at
the same time. Because BIST overwrites the key macros and leaving test mode
resets the core, the control plane must install every context again after a
test session.
