Grossular-TAI specification
===========================

Grossular-TAI follows the TLS records of up to 512 TCP sessions on one 200G
port and, when the control plane gives a verdict on a session, ends that
session cleanly. The block cuts the session's next segment at the end of the
record in flight, drops the session's later traffic, and sends a fatal TLS 1.3
alert sealed with AES-GCM under the session's own key, followed by a TCP reset.
The firewall chip carries eight copies, one per port.

The block is one flat level, ``grossular_tai``, built in ASAP7 for 1.0 GHz at
the SS corner (0.63 V, 100 C). It holds ten SRAM macros and the standard
cells counted under Sizes. Its one parameter, ``GHASH_DIGIT``, sets the width
of the GHASH multiplier digit. The block is built with 16, and 32 and 64 are
also supported.

The ports, the register map, the TAP registers and the ordering rules at the
ports are given in *Grossular-TAI interface*.

Operation
---------

Through traffic
~~~~~~~~~~~~~~~

TCP segments of up to 1,536 bytes (48 beats) enter on ``in_`` and leave on
``out_``, 256-bit AXI4-Stream ports, each tagged with its session slot in
``tuser``. Every segment leaves unchanged unless its slot has a verdict. The
order of segments within one slot is kept. Packets are never interleaved on
``out_``.

A segment starts at its IPv4 header, with IHL from 5 to 15, followed by the
TCP header with a data offset from 5 to 15. The payload therefore starts at
byte IHL*4 + DO*4, which is 40 to 120. The payload length L is the segment's
byte count, taken from ``tkeep`` and ``tlast``, less both headers. The IP total
length field is not checked.

A segment is malformed when its IP version is not 4, its protocol is not 6,
IHL or the data offset is below 5, or its headers are longer than the segment.
A malformed segment passes untouched and is not tracked. It is never diverted,
and the slot flags apply to it only in that a closed slot's malformed segment is
dropped and a pending slot's malformed segment waits for the slot's diverted
segments, as given under Verdict and cut.

Session tracking
~~~~~~~~~~~~~~~~

Each slot holds the state below. All sequence arithmetic is serial, modulo
2^32.

====================  ========================================================
State                 Meaning
====================  ========================================================
E                     next expected TCP sequence number
sync                  the slot's records are still followed
B                     bytes left in the record in flight
held bytes            up to 4 bytes of a record header split across segments,
                      and their count
N                     record sequence number that the next record to start
                      will take
====================  ========================================================

A context install sets E to ``ctx_tcp_seq``, sync to 1, B to 0, the held count
to 0 and N to ``ctx_rec_seq``, and it makes the slot valid, not pending and not
closed. Segments of a slot that is not valid, or not in sync, pass untracked.

For a segment of a valid, in-sync slot with sequence number S and payload
length L, the TCP tracker applies the first rule that matches. S <= E means
that E - S, read as a 32-bit two's-complement number, is 0 or more.

=========================  ===================================================
Case                       Action
=========================  ===================================================
L = 0                      passes, no state changes
S <= E and S + L <= E      retransmission: passes untouched, no state changes
S <= E < S + L             tracked from payload offset E - S, then E := S + L
S > E, no held bytes and   gap rule: B := B - g with g = S - E, the whole
g + L <= B                 payload is walked as record body, then E := S + L
any other S > E            the slot leaves sync until its next install, and
                           the segment passes untracked
=========================  ===================================================

The gap rule follows a session through a lost segment when no record header
can lie in the gap or in the segment. For example, with a 16,406-byte record
sent in segments of 1,460 bytes, losing the third segment leaves 13,486 bytes
of the record after the second, which is more than the gap plus the fourth
segment (2,920 bytes), so the fourth segment is tracked. The lost bytes come
back later as a retransmission and pass untouched.

The payload length is known only at a segment's last beat, so the tracker
applies the gap rule while it walks. It lowers B by g at once, and the slot
leaves sync at once when g is above B or header bytes are held, or later when
a header position is reached inside the payload. The result equals that of the
rule applied to the whole segment, which the session model checks.

The record tracker walks the tracked bytes. While B is above 0, a byte is
record body and B falls by one. When B reaches 0, the next 5 bytes are a record
header (type, version, length), and the header may be split across segments by
way of the held bytes. When a header completes, B takes the header's length
(bytes 3 and 4, big-endian, 0 allowed) and N rises by one.

Verdict and cut
~~~~~~~~~~~~~~~

Each slot has three flags (valid, pending, closed) and an 8-bit alert
description. A verdict sets pending and stores the description. A verdict on a
slot that is already pending or closed is accepted and has no effect. A
verdict on a slot that is not valid sets pending too, and its cut then sends a
reset only.

Every segment of a pending slot that reaches the cut stage is diverted into an
inject buffer instead of going straight to egress. A malformed segment is never
diverted. It waits at the cut stage until no earlier segment of its slot is on
its way to an inject buffer or held in one, and then passes, so it leaves after
their replay. The two buffers are used in turn and replayed in the order of
diversion, so the order within a slot is kept.

The cut point is the first payload position in the segment's tracked range at
which a record header would start. Because it is a payload position, a record
that ends on the segment's last payload byte gives no cut point in that
segment. The cases are as follows, where S is the segment's sequence number and
E the expected one:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Segment
     - Cut point
     - Alert
   * - A record ends inside the tracked range
     - where the next header would start
     - sent
   * - The tracked range starts at a header position with no held bytes
     - the first tracked byte, so nothing is kept when S = E, and E - S bytes
       are kept for an overlapping segment
     - sent
   * - The slot is not valid or out of sync when the segment starts, with or
       without payload
     - the payload start
     - none
   * - The segment takes the slot out of sync
     - the payload start
     - none
   * - Valid, in-sync slot, and no record ends in the tracked range (a
       retransmission, a segment without payload, or a record ending on the
       last payload byte)
     - none, so the segment is replayed unchanged and the slot stays pending
     - none

With a cut point, the slot is closed, its pending flag is cleared, and the
replay sends, back to back, the cut segment, the alert segment (when the table
gives one) and the reset segment. Every later segment of a closed slot is
dropped, malformed ones included, and nothing of it leaves at egress. A
dropped segment changes none of the slot's flags, its description or the
in-sync bit of SLOT_STATUS, and it counts only in SEG_IN and SEG_DROPPED, not
in OUT_OF_SYNC. The trackers still walk it, but the state they write back is
replaced by the install that opens the slot again.

Segment formats
~~~~~~~~~~~~~~~

The alert and reset segments copy the cut segment's IP and TCP headers,
options included, because a receiver may drop a segment that lacks an option
such as timestamps, and the reset would then miss its window. In the table,
H is IHL*4 + DO*4, K is the number of payload bytes kept, S_cut is the cut
segment's sequence number, and "copied" means unchanged from the original
segment.

======================  ====================  ==================  ====================
Field                   Cut segment           Alert segment       Reset segment
======================  ====================  ==================  ====================
IP total length         H + K                 H + 24              H
IP header checksum      recomputed            recomputed          recomputed
TCP sequence number     copied                S_cut + K           S_cut + K, plus 24
                                                                  when an alert was
                                                                  sent
TCP flags               copied, FIN cleared   0x18 (ACK, PSH)     0x14 (RST, ACK)
TCP urgent pointer      copied                0                   0
TCP checksum            recomputed            recomputed          recomputed
Payload                 first K bytes         24-byte alert       none
``out_tuser[9]``        0                     1                   1
======================  ====================  ==================  ====================

Every other field is copied: IP type of service, identification, fragment
field, TTL and addresses, TCP ports, acknowledgement number, data offset and
window, and the IP and TCP options. A segment replayed unchanged has
``out_tuser[9]`` clear.

The alert payload is one TLS 1.3 record of 24 bytes::

    17 03 03 00 13 || C (3 bytes) || T (16 bytes)

C and T are the AES-GCM ciphertext and tag ("The Galois/Counter Mode of
Operation (GCM)") of the plaintext ``02 || description || 15`` with the
additional data ``17 03 03 00 13``. The nonce is the slot's IV XOR (32 zero
bits followed by N as a 64-bit number), where N is the record sequence number
at the cut. The key is the slot's AES-128 or AES-256 key. The hash subkey is
the H given at install and is not recomputed, so an install whose H is not
AES_K(0^128) gives alerts with a wrong tag.

Pipeline
--------

Through traffic passes the stages below. A beat whose ingress handshake is in
cycle t is on ``out_`` with ``out_tvalid`` high by cycle t + 9 when nothing
contends for the stages.

=====  ======================  ===================================================
Stage  Unit                    Work
=====  ======================  ===================================================
1      ``tai_ingress``         three-beat input buffer (``in_tready`` from a
                               flop), header capture
2      ``tai_ingress``         transaction register, state macro read as a first
                               beat enters
3      ``tai_session``         read data merged with the write-back buffer and
                               with states completed since the read
4      ``tai_tcp_tracker``     sequence compare, gap rule, payload window
5      ``tai_record_tracker``  header walk, next-header position, forward from
                               its own output register, write-back
6      ``tai_cutter``          flags, cut and drop, diversion, kept-byte sum
7      ``tai_cutter``          output register toward egress and the inject
                               buffers
8      ``tai_egress``          arbitration between through traffic and replay
9      ``tai_egress``          output register and skid buffer
=====  ======================  ===================================================

The pipeline moves one beat per cycle. It stalls in these cases only:

* A beat takes at most one extra cycle in the record tracker for each record
  header after the first that has a byte in the beat.
* After a one-beat segment, ingress leaves one empty cycle, so segments start
  at most every other cycle. The empty cycle travels down the pipeline like a
  beat and is never closed up by a stall. With at least 40 bytes of headers, a
  one-beat segment is always malformed.
* Each context install takes one ingress cycle.
* While an install waits in the context register, the first beat of a new
  segment of its slot is held in the input buffer until the install enters.
  The buffer takes two more beats, and then ``in_tready`` falls, so all traffic
  behind that segment waits. Without this hold, the slot's traffic could keep
  the install out for good.
* The first segment of a slot behind an install of that slot starts one cycle
  after the install, at ingress and again at the cut stage, so that a verdict
  waiting on the install is written before the segment reads the flags.
* Ingress starts no segment and no install while three of the four write-back
  buffer entries are full.
* A beat waits one cycle at the TCP compare, and one at the record tracker,
  when the segment's sequence number or data offset reached ingress after its
  first beat had reached the compare. This happens only when ``in_tvalid``
  falls inside the headers.
* A pending slot's first beat waits at the cut stage until the segment's
  headers have all arrived and the inject buffer next in turn is free. A
  malformed segment's first beat waits instead until no earlier segment of its
  slot is on its way to an inject buffer or held in one.
* A replay holds the egress port. The replay takes the port at every packet
  boundary at which it is waiting.
* ``out_tready`` is low.

Stalls travel back through skid registers, and each stage's enable drives the
clock gates of its registers.

Record-state loop
~~~~~~~~~~~~~~~~~

The record and TCP state of each slot live in single-port macros. A segment
reads them as its first beat enters stage 2, and an install does not read.
The state is written back when the record tracker completes a segment's last
beat or an install, so every segment writes back, even when nothing moved. The
read has the macro port. Every write-back goes into a write-back buffer of
four entries shared by both slot halves, and the oldest entry is written in
any cycle in which its half is not read.

A later segment of the same slot can read before that write lands. A first
beat therefore takes its state, newest first, from:

#. the record tracker's output register, when the beat enters the tracker
   behind the end of a segment or install of the same slot (the TCP state
   likewise from the sequence compare's own output),
#. every state of its slot that the tracker completes while the beat is
   between its read and the tracker, which replaces the beat's read data,
#. the write-back buffer, newest entry first, as the read data arrives,
#. the read data.

The second item keeps a written state visible to every segment that read the
macro before the write, through any stall. The critical loop is register,
forward select, byte select, 16-bit add and register. Two headers in one beat
take two cycles.

Installs and flags
~~~~~~~~~~~~~~~~~~

A context install enters the state pipeline at ingress as a one-cycle
transaction of its own, so it is ordered with the segments around it. It sets
the slot state as it passes the trackers, is written back like a last beat,
and makes the slot valid, not pending and not closed at the cut stage. It
enters only between segments, and only when all of these hold:

* no beat of its slot is between ingress and the end of the cut stage, apart
  from segments held at ingress behind it,
* neither inject buffer and not the alert engine holds its slot,
* no verdict of its slot accepted before it still waits at the verdict port,
* the alert engine reads no key in that cycle,
* the write-back buffer has room, as the stall list gives.

``ctx_ready`` rises one cycle after the install has entered.

The pending and closed flags and the description are read as a segment's
first beat enters the cut stage. In every later cycle the install, cut and
verdict written in the cycle before are applied to them by slot compare. A
segment right behind a cut segment of the same slot is therefore dropped, and
a segment right behind an install or a verdict of its slot sees it.

A verdict is applied to the flags when it leaves the verdict port register. It
waits there for exactly the installs of its slot that were accepted before it,
and it is applied after the last of them has cleared the flags. A verdict that
already waits when an install of its slot is accepted goes first, and the
install then clears it.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check these rules at the smallest size at which requests
collide. *Protocol models* gives their scope, what they leave out, their results
and how to run them. The design decisions they forced are the second forward
item above, the empty cycle after a one-beat segment kept through stalls, the
flag forward at the cut stage, the ingress hold behind a waiting install, the
verdict that waits for exactly the installs ahead of it, and the inject buffer
that stays busy until the alert engine returns a discarded job. The pipeline
model checks a write-back buffer of two entries per macro half without a
stall. The RTL uses the shared four-entry buffer with the ingress stall at
three entries, which only the testbenches cover.

Inject buffers and alert engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each inject buffer holds 64 beats. The worst case is a 48-beat cut segment, a
5-beat alert (120 bytes of headers and 24 of payload) and a 4-beat reset, 57
beats in all.

The alert engine (``tai_alert``) takes one job at a time. A job starts when the
first beat of a segment is diverted, if the slot is valid and in sync and the
segment does not start after a gap, because the slot, key, record sequence
number and description are all known then. Only the alert's and the reset's
TCP sequence numbers and checksums wait for the cut. When the segment then has
no cut point, the result is discarded. A buffer is busy from its first
diverted beat to the end of its replay, and a buffer with a job replays only
after the engine has returned that job's result, even one that is discarded.

The AES round takes two cycles with a register inside the S-box, and the
counter blocks E(J0) and E(J0+1) are interleaved, so both are done in 20
cycles for AES-128 and 28 for AES-256. A GHASH product takes 128 / GHASH_DIGIT
cycles, and the product of the additional data overlaps the AES. The unit
benches measure the figures below.

================================================  ==========================
Measurement                                       Cycles
================================================  ==========================
Alert engine, start to result, AES-256, at        52, 44 and 40
``GHASH_DIGIT`` 16, 32 and 64
Alert engine with AES-128                         8 fewer than AES-256
Buffer busy, 48-beat segment cut to 1,452 bytes,  109
44-cycle engine
================================================  ==========================

The ``workload`` run measures one alert every 51 cycles, the mean over 12
sessions with a verdict queued, each of which sends one 1,536-byte segment cut
at its first record end. The interval depends on where the cut falls.

The S-boxes use the composite field GF(((2^2)^2)^2) as in "Fault Detection
Structures of the S-boxes and the Inverse S-boxes for the Advanced Encryption
Standard" (Sections 2.1 and 4). Only the forward S-box is built: 16 in the
round and 4 in the key expansion.

Memories
~~~~~~~~

=====================  =====  =======================  ==================================
Macro                  Count  Contents                 Organization
=====================  =====  =======================  ==================================
``fakeram_256x128``    2      record state             slot[8] selects the macro,
                                                       slot[7:0] the word
``fakeram_256x64``     2      TCP state                as above
``fakeram7_256x256``   2      keys                     as above, an AES-128 key in
                                                       [255:128]
``fakeram7_256x256``   2      IV and H                 as above, [224] key size,
                                                       [223:128] IV, [127:0] H
``fakeram7_64x256``    2      inject buffers           one buffer each, used in turn
=====================  =====  =======================  ==================================

Each macro sits behind a ``tai_sram_WORDSxBITS`` wrapper that holds its BIST
multiplexer and comparator. The key and IV macros of a slot half are read in
the same cycle. A key write never falls in a cycle with a key read, and the
install waits one cycle instead. The flags and descriptions of all 512 slots are
flops (512 x 12 bits with the in-sync flag), so a verdict never competes with the pipeline for a
macro port.

Units
~~~~~

========================================  ==================================================
Unit                                      Job
========================================  ==================================================
``tai_ingress``                           skid buffer, header capture, state SRAM read
``tai_session``                           state macros' ports, forward, write-back buffer,
                                          flag and description array
``tai_tcp_tracker``                       sequence compare and gap rule
``tai_record_tracker``                    header walk, record sequence number
``tai_cutter``                            cut and drop, diversion, kept-byte sum
``tai_inject``                            inject buffers, cut, alert and reset segments
                                          (lengths, flags, sequence numbers, checksums),
                                          replay
``tai_alert``                             alert engine: key read, nonce, AES-GCM of the
                                          alert
``tai_aes``, ``tai_aes_sbox``,            AES-128 and AES-256 encryption, composite-field
``tai_aes_key``                           S-boxes, key expansion
``tai_ghash``                             digit-serial GF(2^128) multiplier
``tai_egress``                            arbiter, output skid buffer
``tai_context``, ``tai_verdict``          the two north ports, key macros' ports
``tai_csr``, ``tai_csr_sync``,            registers and counters, the crossing between
``tai_ring_node``                         ``ring_clk`` and ``clk``, the ring node
``tai_tap``, ``tai_test_ctrl``,           IEEE 1149.1 TAP, test mode and key clear,
``tai_mbist``                             March C- controller
``tai_clock_gate``, ``tai_sync``,         wrappers for the ICG cell and the synchronizers
``tai_reset_sync``
``tai_pipeline``                          the first five units above, as one group
========================================  ==================================================

Clocks and modes
----------------

==============  =================  =====================  ==================================
Clock           Period             Period in shift        Logic
==============  =================  =====================  ==================================
``clk``         1.0 ns             10 ns                  everything not listed below
``ring_clk``    5.0 ns             10 ns                  ring node, ring side of the
                                                          register crossing
``tap_tck``     20 ns              20 ns                  TAP controller and its registers
==============  =================  =====================  ==================================

The three clocks are asynchronous to one another. Setup uncertainty is 30 ps
and hold uncertainty 10 ps on every clock. Every crossing goes through a
two-stage synchronizer (``tai_sync``). A value of more than one bit crosses
only while it is held stable behind a synchronized request or done signal, as
in the four-phase handshake of ``tai_csr_sync``. The constraints bound each
crossing with a maximum delay and drop its hold check.

=======  ===========================  ======================================  ============
Mode     Constraints                  Case analysis                           Clocks (ns)
=======  ===========================  ======================================  ============
func     ``constraints/func.sdc``     test mode 0, ``scan_en`` 0              1.0, 5.0, 20
shift    ``constraints/shift.sdc``    test mode 1                             10, 10, 20
capture  ``constraints/capture.sdc``  test mode 1, ``scan_en`` 0              1.0, 5.0, 20
bist     ``constraints/bist.sdc``     test mode 1, ``scan_en`` 0, BIST        1.0, 5.0, 20
                                      select 1
=======  ===========================  ======================================  ============

The clocks are listed in the order ``clk``, ``ring_clk``, ``tap_tck``.
Every mode must close setup at SS and hold at SS and FF. The macros have a
typical-corner Liberty view only, so their timing at SS and FF is derated and
is an estimate.

Shift leaves ``scan_en`` free, so its rise and fall are timed from the port,
with 40% of the period outside the block, to every scan enable and clock
gate test enable of both clocks' registers, setup and hold, against the next
shift edge. The clock arrivals do not depend on the period, so the same paths
set how long before the first capture edge ``scan_en`` must fall. The other
modes hold it at the value that the tester drives in them.

The clock tree must keep within these limits at SS and FF, counted over every
register and macro clock pin of the clock:

==============  ==================  ==========
Clock           Insertion delay     Skew
==============  ==================  ==========
``clk``         at most 650 ps      150 ps
``ring_clk``    at most 650 ps      100 ps
``tap_tck``     at most 400 ps      100 ps
==============  ==================  ==========

The skew limit of ``clk`` is 15% of its period, which hold repair can make up
with a few delay cells a path. The insertion limit keeps the port budgets,
which count from the mean clock arrival, within reach of registers near the
pins.

The SRAM clock pins are left out of the skew count. Each SRAM is clocked
ahead of its registers on purpose, which eases the 50 ps hold time of its
inputs, so the skew of ``clk`` is counted over its register clock pins alone.
Each SRAM clock pin must instead arrive between 100 ps before and 20 ps after
the mean arrival of the registers at that corner. The lead is bounded because
it is taken from the setup time of the paths into the SRAM, and the lag
because a late SRAM clock gives back the hold margin that the lead is for.

The insertion delay of ``ring_clk`` is matched to the mean arrival of
``clk``. In shift the tester drives both clocks from one scan clock and the
paths between them are timed together, so a ring clock that arrives early
fails hold on every path into the core clock's registers. Its insertion
limit is therefore that of ``clk``.

Floorplan and power
-------------------

Sizes
~~~~~

The core is sized for 56% utilization, counting standard cells and macros over
the core area. The macro areas follow from the LEF sizes:

=====================  =====  ==============  =============  ============
Macro                  Count  Size (um)       Area (um2)     Total (um2)
=====================  =====  ==============  =============  ============
``fakeram_256x128``    2      16.72 x 84      1,404.5        2,809.0
``fakeram_256x64``     2      16.72 x 42      702.2          1,404.5
``fakeram7_256x256``   4      33.25 x 84      2,793.0        11,172.0
``fakeram7_64x256``    2      33.25 x 46.8    1,556.1        3,112.2
Total                  10                                    18,497.6
=====================  =====  ==============  =============  ============

Synthesis of the whole block at ``GHASH_DIGIT`` = 16 gives 86,551 standard
cells. Counted as the floorplan stage counts them, with every flop that goes on
a chain taken as its scan version, they cover 14,236 um2. With the macros and
the tap cells, 56% utilization needs a core of about 58,700 um2. At 1.6:1,
long side east-west, the core is 306.50 um by 191.70 um (58,756 um2), and with
a margin of 1.08 um the die is 308.664 um by 193.860 um (59,838 um2). This
outline is frozen. The floorplan stage sets it instead of computing it from
the netlist, and the limits hold the die area to at most 59,838 um2. A script
of the project's own measures the utilization after global placement of the
scan-inserted netlist (56.02% in run Fifth placement).

The clock tree, timing repair and hold repair add cells, and the routed block
of run Third routed pass holds 120,842. The planned size is at most 175,000
cells, twice the synthesized count. The figure of about 50,000 placed
instances given before the first synthesis was an estimate and is replaced
by these measured counts.

Two 84 um macro rows need 168 um of the 191.70 um core height, which would
leave 23.7 um between them where they share an x range. The north row of
256x256 macros therefore starts east of the state macros and never shares an
x range with them. Under the north row 107.7 um of height is left, and in the
east the 46.8 um inject buffers leave about 61 um above them.

Regions
~~~~~~~

=====================================  ================================================
Region                                 Contents
=====================================  ================================================
North row, east of the state macros    the four 256x256 macros in two facing pairs,
                                       the key macros and then the IV/H macros, pins
                                       toward the channel inside each pair, with the
                                       context register and write path in those
                                       channels and the key and IV/H context ports
                                       above their pair
Under the north row                    AES, GHASH and the alert engine
South-west                             the record and TCP state macros, pins facing
                                       east toward the trackers
South-east                             the two inject buffers, a facing pair
Centre band, west to east              the through pipeline, ingress pins to egress
                                       pins
South, centre                          TAP, BIST controller, test control and the ring
                                       node, near their pins
East strip                             no macros, for the egress stage and its pins
=====================================  ================================================

The crypto arrays and the 256-bit stream are kept in separate regions so that
they do not compete for the same tracks. Halos and channel widths are set from
the first congestion map. No channel is blocked, because each holds the
logic that drives or reads the pins on both of its sides.
Signals route on M1 to M7.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps (a VDD and a VSS strap of 0.216 um,
0.072 um apart, every 5.4 um), and a mesh of both rails on M8 and M9 over the
whole core, joined to the M5 straps by a via stack at every
crossing. The mesh straps are 1.6 um wide, with one strap of each rail every
6.25 um on both layers. M6 and M7 carry no supply straps and are left to the
signals. The bumps sit on one 50 um grid shared by both rails, with VDD and
VSS alternating along each row and column, so each rail has one bump per
5,000 um2. The die holds 24 bump sites, 12 a rail. Each bump lands on a
16 um pad over two whole M9 straps of its own rail, and the drop analysis
feeds the rail only at points on those straps.

The drop limit is 3% per rail at 1.25 times peak load. Static drop scales with
current, so the limit at the peak workload's own power is 3% / 1.25 = 2.4%.
The peak workload is full-rate 64-byte segments with an alert every 64 cycles.
The macros add 6 mW (256x256), 4 mW (256x128) and 3 mW (256x64 and 64x256)
each, 44 mW in all and 14 mW for the four state macros. The state macros are
spread so that no 50 um bump cell carries more than about 5 mW of macro power.

Test
----

Scan
~~~~

Every flop is a scan flop except those listed below. The chain script stitches
16 chains after global placement, balanced to within 1% of one another and
ordered by placement. Once the clock tree is built, each chain keeps its
flops and its clock order but is ordered again by the clock net at its flops'
clock pins, so that consecutive flops share a leaf wherever they can. A ``DLLx1`` lockup latch is inserted wherever a chain
passes from one clock to another, and no chain ends on a synchronizer's first
stage. Clock gates are ``tai_clock_gate`` instances whose test enable is the
qualified ``scan_en``. In the RTL, ``scan_out[i]`` is ``scan_in[i]`` gated by
the qualified ``scan_en``, and the chain script inserts the flops between them,
so a chain's last flop reaches its output only in shift.

These flops are not on any chain, and the chain script refuses them by name:

* every stage of every reset synchronizer,
* every flop of ``tai_test_ctrl``: the test-mode, BIST select and BIST start
  synchronizers and their edge detectors, the reset-hold counter, the
  key-clear sequencer and flag, the scan qualifier, the ring clear and the
  BIST status,
* every flop of ``tai_tap``.

The key-clear flag gates ``scan_en``. Every flop that feeds the qualified
``scan_en``, or the core reset that clears the flag, is in this list, because
on a chain it could load a 0 during shift, the qualified ``scan_en`` would fall
and the shift would turn into a capture. Every flop that drives a reset is in
the list too, so that no scan pattern can reset a domain. The ring clear and
the ring node's clear synchronizer are such flops.

Key clear and test mode
~~~~~~~~~~~~~~~~~~~~~~~

You enter test mode by setting bit 0 of the TAP's TEST_CTRL register. The
synchronized test mode starts the key clear, which clears for four ``clk``
cycles every flop that holds key material: the context input register, the
AES key, round key and state registers, H, the GHASH accumulator, the nonce and
the tag mask. An install waiting in the context register is dropped. The key
clear then sets the key-clear flag, which you read as BIST_STATUS bit 14.
``scan_en`` and ``scan_out`` have no effect until the synchronized test mode
and the flag are both set, so the first shift can only unload zeros.

The key clear runs whenever the synchronized test mode is set and the flag is
clear, not only at test-mode entry. A core reset clears the flag, so after a
reset while test mode stays set (from ``rst_n``, or from a fall of BIST select)
the key clear runs again as the reset ends, and scan stays blocked until the
flag is set again.

While test mode is set, ``ctx_ready`` is low, the context data is forced to
zero ahead of the input register, and the key macros' read data is forced to
zero ahead of any flop, so a capture cannot load a live key either. BIST
compares inside the wrapper, ahead of that gate.

A fall of the synchronized test mode or BIST select holds the core in reset for
32 ``clk`` cycles, the minimum core reset. That reset clears the flag, so the
core never runs functionally from a scanned-in state.

The ring node and the ring side of the register crossing are scan flops too,
and ``ring_rst_n`` is shared by every node on the ring, so the block clears
its ring side itself. On a fall of the synchronized test mode, and on a core
reset that begins while it is set, the test controller sends a one-cycle ring
clear. It sets a reset synchronizer in the ring node, which resets the node's
request and response state and the ring side of the crossing, and releases
them on the second rising ``ring_clk`` edge after the pulse. The node keeps
passing flits meanwhile, and a request for the node passes on while the clear
lasts. A request outstanding at that moment is lost, with no response. The
core then serves only requests raised after both sides have left reset.

A test session runs as follows:

#. Load TEST_CTRL with test mode set.
#. Read BIST_STATUS until bit 14 is set.
#. Shift with ``scan_en`` high and ``clk`` and ``ring_clk`` at 100 MHz, and
   capture at speed with ``scan_en`` low.
#. Clear TEST_CTRL. The core and the ring side are reset, and the block
   returns to functional mode.

BIST
~~~~

The March C- controller (``tai_mbist``) tests one macro at a time at 1.0 GHz,
in the order of the macro numbers in *Grossular-TAI interface*. It runs on a
synchronized rise of BIST start, and only while test mode, BIST select and the
key-clear flag are all set. Its first element writes every word, so it never
reads a live key. It stops at the first failure, and BIST_STATUS then gives the
failing macro and its first failing address. At the end it sets done, and pass
when no macro failed. The data background is solid, one bit repeated over the
word. March C- takes 10 operations per word, so the ten macros take
8 x 2,560 + 2 x 640 = 21,760 operations, one a cycle. The unit bench measures
done 21,763 ``clk`` cycles after the start.

You run BIST by loading TEST_CTRL with test mode and BIST select set, reading
BIST_STATUS until bit 14 is set, setting BIST start, and reading BIST_STATUS
until done is set. To run it again, clear BIST start and set it once more. Do
not clear BIST select in between, because its fall resets the core.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, with one exception. The
``tap_tck`` flops of ``tai_tap`` and ``tai_test_ctrl`` are off the chains, and
the output of the TAP reset synchronizer resets them asynchronously, as IEEE
1149.1 asks of ``tap_trst_n``. They reset as soon as ``tap_trst_n`` falls,
whether ``tap_tck`` runs or not.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Reset
     - Domain
     - Minimum length
     - Reason for the length
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles
     - The ring side must see the core reset through its own synchronizer,
       which takes up to 3 ``ring_clk`` cycles (15 ns), and the crossing
       handshake must return to idle.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - The ring register and the ring side of the handshake must clear. The
       ``clk`` side sees the request fall within 3 ``clk`` cycles and drops its
       acknowledge, which reaches the ring side before it can send a new
       request.
   * - ``tap_trst_n``
     - ``tap_tck``
     - none
     - The TAP moves to Test-Logic-Reset and TEST_CTRL clears at once, without
       a ``tap_tck`` edge. The release needs two ``tap_tck`` edges through the
       synchronizer in any case.

While a domain is in reset, none of its ports accepts a transfer. During a
core reset ``in_tready``, ``ctx_ready`` and ``vrd_ready`` are low and
``out_tvalid`` is low, masked from the first cycle of the reset, and during a
ring reset ``ring_out_valid`` is low. During a core reset the ring node still
passes flits and answers requests for its node with an error, apart from the
ring clear at the end of test mode, during which it passes them on.

Each reset ends a fixed number of edges after its input is released:

==============  =============================================================
Reset           End
==============  =============================================================
``rst_n``       The core reset register releases on the third rising
                ``clk`` edge after ``rst_n`` rises, and each unit's own copy
                of it on the fourth. The ready outputs rise on the fifth, once
                every copy has released.
``ring_rst_n``  The ring node leaves reset on the second rising ``ring_clk``
                edge after ``ring_rst_n`` rises. A flit that arrives in the
                first two ``ring_clk`` cycles after the rise is dropped, with
                ``ring_out_valid`` low.
``tap_trst_n``  The TAP stays in Test-Logic-Reset for two rising ``tap_tck``
                edges after ``tap_trst_n`` rises and follows ``tap_tms`` from
                the third.
==============  =============================================================

A reset of one domain alone does the following:

* Core reset. Every segment, install and verdict inside the block is lost,
  including an install or verdict already accepted at its port, and the
  control plane must give them again. A replay in progress is cut short, and a
  packet partly sent on ``out_`` ends without ``tlast``. Every slot becomes
  not valid, not pending and not closed, so a slot that was closed passes its
  later traffic untracked until its next install. The registers return to
  their reset values and the key-clear flag clears. After the reset, the first
  beat accepted on ``in_`` starts a segment. The ring side answers requests as
  *Grossular-TAI interface* states.
* Ring reset. The core keeps running. An outstanding ring request is lost,
  with no response, and the ``clk`` side finishes any access it has started.
* TAP reset. TEST_CTRL clears and the instruction becomes IDCODE. If test mode
  or BIST select was set, its fall holds the core in reset for 32 ``clk``
  cycles, and a fall of test mode also clears the ring side. Otherwise the
  core is not affected. Test-Logic-Reset entered through ``tap_tms`` has the
  same effect.
