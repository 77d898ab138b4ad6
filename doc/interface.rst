Grossular-TAI interface
=======================

``grossular_tai`` takes TCP segments on a 256-bit stream at its west edge and
sends them on at its east edge. Context installs and verdicts arrive on two
valid and ready ports at the north edge. The register ring, the TAP, the scan
pins, the clock and the core reset are on the south edge. The segment formats,
the tracking rules, the latency and the resets are given in
*Grossular-TAI specification*.

Every handshake port follows the AXI valid and ready rules: a source holds
``valid`` and its data until the transfer, which happens in a cycle in which
both ``valid`` and ``ready`` are high. Every ready output comes from a flop and
every input goes into a register, so no port path holds more than one stage of
logic.

Ports
-----

West edge, stream in (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  =============================================
Port               Direction  Width  Meaning
=================  =========  =====  =============================================
``in_tvalid``      in         1      beat valid
``in_tready``      out        1      beat accepted
``in_tdata``       in         256    beat data, byte 0 in [7:0]
``in_tkeep``       in         32     byte enables, contiguous from byte 0
``in_tlast``       in         1      last beat of the segment
``in_tuser``       in         9      session slot, the same on every beat
=================  =========  =====  =============================================

A segment is one packet on the stream. Only its last beat may carry fewer than
32 bytes.

East edge, stream out (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  =============================================
Port               Direction  Width  Meaning
=================  =========  =====  =============================================
``out_tvalid``     out        1      beat valid
``out_tready``     in         1      beat accepted
``out_tdata``      out        256    beat data, byte 0 in [7:0]
``out_tkeep``      out        32     byte enables, contiguous from byte 0
``out_tlast``      out        1      last beat of the segment
``out_tuser``      out        10     [8:0] slot, [9] injected (alert or reset)
=================  =========  =====  =============================================

Packets are never interleaved on ``out_``. Within one slot the order of
segments is kept. Across slots the order at ``out_`` is free.

North edge, context install (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  =============================================
Port               Direction  Width  Meaning
=================  =========  =====  =============================================
``ctx_valid``      in         1      install valid
``ctx_ready``      out        1      install accepted
``ctx_slot``       in         9      slot
``ctx_key``        in         256    AES-256 key, or an AES-128 key in [255:128]
``ctx_key256``     in         1      1 for AES-256, 0 for AES-128
``ctx_iv``         in         96     static IV
``ctx_hkey``       in         128    GHASH subkey H
``ctx_tcp_seq``    in         32     TCP sequence number at which tracking starts
``ctx_rec_seq``    in         64     record sequence number of the next record
=================  =========  =====  =============================================

The key, IV and H are big-endian byte strings with byte 0 in the most
significant bits: key byte 0 is ``ctx_key[255:248]``, IV byte 0 is
``ctx_iv[95:88]`` and H byte 0 is ``ctx_hkey[127:120]``. With an AES-128 key,
``ctx_key[127:0]`` is ignored. H must equal AES_K(0^128), because the block
uses the H it is given. ``ctx_tcp_seq`` and ``ctx_rec_seq`` are plain numbers.

The port holds one install. ``ctx_ready`` is low from the accepted install
until one cycle after it has entered the state pipeline, and it is low in
reset and in test mode.

North edge, verdict (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  =============================================
Port               Direction  Width  Meaning
=================  =========  =====  =============================================
``vrd_valid``      in         1      verdict valid
``vrd_ready``      out        1      verdict accepted
``vrd_slot``       in         9      slot
``vrd_alert``      in         8      TLS alert description sent in the alert
=================  =========  =====  =============================================

The port holds one verdict. ``vrd_ready`` is low in the cycle after each
accepted verdict and stays low while that verdict waits for an install of its
slot, so the port takes at most one verdict every two cycles.

South edge, register ring (``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  =============================================
Port                Direction  Width  Meaning
==================  =========  =====  =============================================
``ring_clk``        in         1      ring clock, 200 MHz
``ring_rst_n``      in         1      ring reset, active low, asynchronous assert
``ring_in_valid``   in         1      incoming flit valid
``ring_in_data``    in         64     incoming flit
``ring_out_valid``  out        1      outgoing flit valid
``ring_out_data``   out        64     outgoing flit
``ring_node_id``    in         6      this node's id, tied off on the chip
==================  =========  =====  =============================================

South edge, TAP (``tap_tck``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  =============================================
Port                Direction  Width  Meaning
==================  =========  =====  =============================================
``tap_tck``         in         1      test clock, 50 MHz
``tap_trst_n``      in         1      test reset, active low, asynchronous
``tap_tms``         in         1      test mode select
``tap_tdi``         in         1      test data in
``tap_tdo``         out        1      test data out, changes on the falling edge
==================  =========  =====  =============================================

``tap_tdo`` has no high-impedance state. It is valid in Shift-IR and Shift-DR,
and a pad on the chip gives the high-impedance state if the board needs one.

South edge, scan, clock and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  =============================================
Port                Direction  Width  Meaning
==================  =========  =====  =============================================
``scan_en``         in         1      scan enable, qualified inside the block
``scan_in``         in         16     chain inputs
``scan_out``        out        16     chain outputs, 0 while ``scan_en`` is low
``clk``             in         1      core clock, 1.0 GHz
``rst_n``           in         1      core reset, active low, asynchronous assert
==================  =========  =====  =============================================

``scan_en`` and ``scan_out`` take effect only in test mode after the key clear,
as *Grossular-TAI specification* describes. Each chain output passes an AND
gate with the qualified ``scan_en``, so ``scan_out`` shows the last cell of its
chain only while ``scan_en`` is high, and it is 0 through capture and BIST,
when ``scan_en`` is low.

Register ring
-------------

The ring carries one 64-bit flit per ``ring_clk`` cycle, marked by
``ring_in_valid``. Every flit passes through one ``ring_clk`` register in the
node.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
[63:58]    node        node id of the target
[57]       response    0 for a request, 1 for a response
[56]       write       1 for a write, 0 for a read
[55]       error       set in a response when no access was made or the
                       address is not mapped
[54:48]    zero        sent as 0
[47:40]    address     register address
[39:32]    zero        sent as 0
[31:0]     data        write data, or the read data in a response
=========  ==========  =====================================================

A request whose node field equals ``ring_node_id`` is taken off the ring, and
an idle cycle (``ring_out_valid`` low) goes out in its place. The response
carries the same node, address and write bit, with the response bit set and
the read data, or the written data for a write. It is sent in the first cycle
after the access completes in which the incoming ring cycle is idle. With
``clk`` at 1.0 GHz, an access completes within 10 ``ring_clk`` cycles after its
request arrives. Responses, and requests for other nodes, pass unchanged.

An unmapped address gives read data 0, ignores a write and sets the error bit.
A write to a read-only register is ignored and answered without the error bit.

Registers
~~~~~~~~~

The registers are 32 bits wide and live in the ``clk`` domain.

=======  ===============  ======  ==================================================
Address  Name             Access  Contents
=======  ===============  ======  ==================================================
0x00     ID               RO      0x7A110001
0x01     SCRATCH          RW      free for software, reset value 0
0x10     SEG_IN           RW      segments whose first beat is accepted on ``in_``
0x11     SEG_OUT          RW      segments whose last beat leaves on ``out_``,
                                  cut and injected ones included
0x12     SEG_DROPPED      RW      segments of a closed slot dropped at the cut
                                  stage, malformed ones included
0x13     SEG_CUT          RW      cuts made at the cut stage
0x14     ALERTS           RW      alert segments whose last beat has left
0x15     RESETS           RW      reset segments whose last beat has left
0x16     VERDICTS         RW      verdicts accepted at the verdict port, those
                                  without effect included
0x17     INSTALLS         RW      installs accepted at the context port
0x18     OUT_OF_SYNC      RW      segments that took their slot out of sync
0x20     SLOT_SELECT      RW      [8:0] slot for SLOT_STATUS, [31:9] read as 0
0x21     SLOT_STATUS      RO      flags of the selected slot: [0] valid,
                                  [1] pending, [2] closed, [3] in sync (0
                                  when not valid), [15:8] description of the
                                  slot's last verdict that took effect, kept
                                  through installs and core resets and
                                  undefined until its first verdict after
                                  power-up, others 0
=======  ===============  ======  ==================================================

The counters reset to 0, wrap at 2^32, and load the written value on a write.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. Test-Logic-Reset, entered through ``tap_trst_n`` or by five
``tap_tck`` cycles with ``tap_tms`` high, selects IDCODE and clears TEST_CTRL.
``tap_trst_n`` acts at once, also while ``tap_tck`` is stopped.

=============  ===========  =====  ================================================
Instruction    Code         Bits   Data register
=============  ===========  =====  ================================================
IDCODE         0010         32     0x17A11001
TEST_CTRL      1000         3      test control, captures its current value
BIST_STATUS    1001         15     BIST status, capture only
BYPASS         1111         1      bypass, also selected by every other code
=============  ===========  =====  ================================================

======  =============  ==================================================
Bit     TEST_CTRL      Meaning
======  =============  ==================================================
0       test mode      starts the key clear, blocks context installs
1       BIST select    selects the macros for BIST
2       BIST start     a rise starts BIST
======  =============  ==================================================

=======  ===================  ==================================================
Bits     BIST_STATUS          Meaning
=======  ===================  ==================================================
[0]      done                 BIST has finished
[1]      pass                 no macro failed
[5:2]    macro                first failing macro, numbered as below
[13:6]   address              first failing address in that macro
[14]     key-clear done       the key clear has run since test-mode entry
=======  ===================  ==================================================

======  ===============  ======================  ===================================
Number  Contents         Macro                   Use
======  ===============  ======================  ===================================
0, 1    record state     ``fakeram_256x128``     slots 0 to 255, slots 256 to 511
2, 3    TCP state        ``fakeram_256x64``      slots 0 to 255, slots 256 to 511
4, 5    keys             ``fakeram7_256x256``    slots 0 to 255, slots 256 to 511
6, 7    IV and H         ``fakeram7_256x256``    slots 0 to 255, slots 256 to 511
8, 9    inject buffers   ``fakeram7_64x256``     buffer 0, buffer 1
======  ===============  ======================  ===================================

Ordering at the ports
---------------------

A segment is placed in time by the cycle in which its first beat is accepted
on ``in_``. Two rules set which state it sees:

* A verdict accepted in cycle t applies to every segment of its slot accepted
  after cycle t, until a later install of the slot takes effect. For a segment
  accepted earlier, the outcome is free: it sees the old flags or the new.
* An install is taken into the context input register. It applies to every
  segment of its slot accepted after the install, because such a segment is
  held at ingress until the install has entered the state pipeline. A segment
  accepted in the same cycle as the install, or before it, sees the old
  session.

Where two requests meet on one slot, register or macro, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A verdict and an install of one slot accepted in the same cycle
     - The install goes first, and the verdict applies to the new session.
   * - A verdict accepted after an install of the same slot
     - The verdict applies to the new session. The verdict port holds it until
       every install of its slot accepted before it has cleared the flags.
   * - A verdict accepted before an install of the same slot
     - The install waits, with ``ctx_ready`` low, until the verdict has been
       applied. The segments ahead of the install are diverted or cut under the
       old session, and the install then clears the flags, so the verdict has no
       effect on the new session.
   * - Two verdicts on one slot
     - The second is accepted and has no effect. The first one's description is
       sent.
   * - A verdict on a slot that is being cut, replayed or is closed
     - Accepted, with no effect. The cut, alert and reset are those of the
       first verdict.
   * - A verdict on a slot that is not valid
     - The slot becomes pending. Its next segment is cut at the payload start
       and followed by a reset only.
   * - An install on a slot held by an inject buffer or the alert engine
     - The install waits, with ``ctx_ready`` low, until the buffer's replay has
       ended and the engine has returned its result, also a result that is
       discarded. The alert is sealed under the old key and record sequence
       number.
   * - An install while a segment of its slot is between ingress and the end
       of the cut stage
     - The install waits until no segment of its slot is in that range, so the
       older segment is tracked, cut and sealed under the old session. A new
       segment of the slot waits at ingress meanwhile.
   * - A segment right behind an install of its slot
     - It starts one cycle after the install, at ingress and again at the cut
       stage, and it sees the new flags and any verdict that waited on the
       install.
   * - A segment right behind a cut segment of its slot
     - It sees the slot closed and is dropped.
   * - An install on a closed slot
     - The slot becomes valid, not pending and not closed, and its later
       segments are tracked again.
   * - Two installs of one slot
     - They take effect in order, and the second is accepted one cycle after
       the first has entered at the earliest. Each segment sees the install
       accepted last before it.
   * - An install while the alert engine reads a key
     - The key macros are never written in a cycle with a key read, and the
       install waits one cycle. Because an install waits while the engine
       holds its slot, the engine always reads the key of the session it
       seals.
   * - A register write and a counter increment in one cycle
     - The write wins, and the increment is lost.
   * - A read of a counter or SLOT_STATUS while it changes
     - The value of one cycle within the access is returned.
   * - A ring request for this node while one is outstanding
     - It passes on unchanged, and the ring master sees it return.
   * - A ring request for this node while the core is in reset
     - It is answered with the error bit set and read data 0, or the written
       data for a write, and no access is made.
   * - A ring request in flight when the core reset is asserted
     - It is answered with the error bit set and read data 0, or the written
       data for a write, unless the access has completed and its acknowledge
       reaches the ring side ahead of the reset, in which case it is answered
       normally. Whether a write answered with the error bit took place is
       free.
   * - A ring request in flight when the ring reset is asserted
     - It is lost, with no response. The ``clk`` side finishes the access it
       has started.
   * - A ring request in flight when test mode ends
     - It is lost, with no response, because the end of test mode clears the
       ring side. Whether a write took place is free.
   * - A ring request for this node while the ring side is cleared at the end
       of test mode
     - It passes on unchanged, and the ring master sees it return.
   * - A replay and through traffic at egress
     - The replay takes the port at every packet boundary at which it waits,
       so the cut, alert and reset segments of one buffer leave back to back.
       The order against other slots' traffic is free.
