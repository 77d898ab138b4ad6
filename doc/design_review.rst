Grossular-TAI design review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives a failing case, its severity,
the fix now in *Grossular-TAI specification* and the run that covers it. Rows 13 to 18
came from the same review of later changes to the architecture. Rows 19 to 24
are the counterexamples of the protocol models (*Protocol models*), in the
models' timing, where a beat accepted at ingress in cycle c reaches the
tracker in cycle c + 5. Rows 25 to 27 are failing cases of the power grid
and the clock structure that run Third routed pass showed at sign-off, and
row 28 one of the north row that run Mesh grid pass showed at global route,
with the changes to the architecture that answer them. No requirement was eased.

In the last column, ``workload``, ``tracking``, ``cut_alert``, ``ordering``,
``resets``, ``ring_tap_bist`` and ``bist_fault`` are runs of the top-level
testbench. ``session``, ``pipeline_data`` and ``pipeline_order`` are the model
configurations, and a name in parentheses is the model variant that keeps the
counterexample as an expected failure. The pipeline unit bench is
``tests/unit/pipeline``, floorplan is the flow's floorplan stage with its
check, and ir is the sign-off drop check.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 2-beat segment of slot 3 at cycle 0, a 3-beat one of slot 300 at
       cycle 2 and a 2-beat one of slot 7 at cycle 5 put a write-back and a
       read on macro 0 in cycle 6. At full rate a context install never got a
       macro cycle.
     - high
     - A write-back that meets a read waits in a write-back buffer that the
       forward searches. Installs enter the state pipeline as transactions of
       their own.
     - ``pipeline_data``, ``ordering``
   * - 2
     - Two 64-byte segments of slot 7 back to back. The second passed the
       bypass in cycle 4, but the first one's final state existed only at the
       end of cycle 5, so the second was tracked 24 bytes off.
     - high
     - Forward at the tracker's input from its own output register, with the
       slot compare one stage ahead, and the TCP state likewise. The loop is
       budgeted with the forward select.
     - ``pipeline_data``, ``ordering``
   * - 3
     - Slot 9 pending. Segment A, whose record ends in its second beat,
       enters at cycle 0 and B at cycle 2. B read pending at ingress, A was cut
       at cycle 6, and B reached the cut stage with the old flags, giving a
       second alert or leaving ahead of A.
     - high
     - Read the flags at the cut stage and forward the previous cycle's cut by
       slot compare.
     - ``ordering``, ``pipeline_order`` (``cut_forward``)
   * - 4
     - A rekey of slot 9 with record sequence 0 wrote at cycle 3, and segment A,
       which had read 812, wrote 812 back at cycle 6. The next alert used the
       new key with the old number.
     - high
     - Installs are ordered with segments in the state pipeline (row 1).
     - ``ordering``, ``pipeline_data``
   * - 5
     - On a chain the key-clear flag loaded its predecessor's 0 within two
       shifts of a 0011 flush. The qualified ``scan_en`` fell and every chain
       captured instead of shifting.
     - high
     - The test-mode synchronizer, key-clear sequencer and flag are non-scan,
       refused by name in the chain script.
     - scan shift simulation of the final netlist
   * - 6
     - A TAP reset dropped test mode and the core ran on from a scanned-in
       state. On re-entry the flag was still set, so shifts came before the
       clear. ``scan_out`` opened before the clear, a capture could load a
       live context, and BIST could run during traffic.
     - high
     - A fall of test mode or BIST select resets the core and clears the flag,
       and a fall of test mode also clears the ring side.
       ``scan_en`` and ``scan_out`` are qualified by test mode and the flag.
       In test mode ``ctx_ready`` is low and context data is zeroed. BIST runs
       only after the clear.
     - ``ring_tap_bist``, ``resets``, key-clear run of the final netlist,
       test-mode exit simulation of the RTL
   * - 7
     - Slot 12 was cut at cycle 0 while the alert engine was busy, a new
       session was installed in slot 12 at cycle 20, and the engine read the
       key at cycle 40. The alert failed authentication and its nonce would
       recur in the new session.
     - medium
     - An install waits while an inject buffer or the alert engine holds its
       slot.
     - ``ordering``, ``session``
   * - 8
     - A 16,406-byte record in 1,460-byte segments lost its third segment.
       The 13,486 bytes left exceed the gap plus the fourth segment (2,920),
       so no header can lie there, yet the slot left sync.
     - medium
     - The gap rule tracks a gap that ends, with the segment, before the
       record in flight does.
     - ``session``, ``tracking``
   * - 9
     - A 48-beat cut segment held a buffer for about 150 cycles of writes,
       alert engine and replay, so two buffers gave one alert per 75 cycles.
     - medium
     - The alert engine starts at the diversion, and only the TCP fields wait
       for the cut. *Grossular-TAI specification* gives the measured buffer time.
     - ``workload``, ``cut_alert``
   * - 10
     - A cut segment with the timestamp option has 52 bytes of headers. An
       alert without the option could be dropped, the reset then missed the
       receiver's window, and the connection stayed open.
     - medium
     - The alert and reset copy the cut segment's headers with options, and
       the buffer size allows for them.
     - ``cut_alert``
   * - 11
     - The four state macros (14 mW) in about 70 by 84 um are 2.4 W/mm2. With
       one feed point per bump the drop was estimated at about 4.0%, against
       2.4%.
     - medium
     - Each bump lands on a 16 um pad over wide M9 straps, fed at points under
       the pad. The state macros are spread to at most about 5 mW per bump
       cell.
     - ir
   * - 12
     - The north row and the state macros are both 84 um tall in the planned 172 um
       core, which leaves 4 um where they share an x range.
     - low
     - The north row starts east of the state macros.
     - floorplan
   * - 13
     - Segment A of slot 5, a 2-beat segment of slot 9, then B of slot 5. B
       read the macro before A's write landed, and at B's forward point A had
       already left the later stages and the write-back buffer, so the bypass
       missed it and B was tracked from the old state.
     - high
     - A written state stays in the forward search until every segment that
       read the macro before the write has passed its forward point. The TCP
       state is treated the same way.
     - ``pipeline_data`` (``forward_none``), ``ordering``
   * - 14
     - Verdicts on slots 2 and 40 before either was cut. The flags had no
       storage for each pending slot's alert description, so one of the two
       alerts carried the wrong description.
     - medium
     - An 8-bit description per slot in flops (512 x 8), written with pending.
     - ``ordering``, ``cut_alert``
   * - 15
     - Slot 4 pending, its segment A between ingress and the cut stage, and an
       install of slot 4 accepted. The hold begins only at the diversion, so
       the install wrote the new key before the engine read it for A's alert.
     - high
     - An install also waits while a segment of its slot is between ingress
       and the cut stage.
     - ``ordering``, ``pipeline_order``
   * - 16
     - An install of slot 6 accepted at cycle 0 and a verdict of slot 6 at
       cycle 1. The verdict set pending before the install reached the flags,
       and the install's clear erased it, so the new session was never ended.
     - high
     - The verdict port holds a verdict until an earlier install of the same
       slot has cleared the flags.
     - ``ordering``, ``pipeline_order``
   * - 17
     - The core reset synchronizer and the reset-hold counter can assert the
       key-clear flag's reset. With either on a chain, a shift pattern could
       reset the core, clear the flag and turn the shift into a capture.
     - high
     - Every flop that can assert the flag's reset is non-scan and refused by
       the chain script.
     - scan shift simulation of the final netlist
   * - 18
     - VDD and VSS each had a 50 um bump grid, VSS offset by 25 um. That is
       twice the bumps a 50 um pitch allows, so the drop analysis was fed
       from bumps that cannot exist.
     - medium
     - VDD and VSS alternate on one shared 50 um grid, and only those bumps
       are drop sources.
     - ir, floorplan
   * - 19
     - Slot 5 pending, one-beat segments A at cycle 0 and B at cycle 3. A was
       diverted, and the replay held the egress for cycles 8 and 9 while B
       waited at the tracker. A's state, written in cycle 6, had dropped out
       of a forward history of the last three writes before B's forward in
       cycle 10, so B was tracked from the state before A. Forwarding only
       from the tracker output and the write-back buffer failed already
       without the stall.
     - high
     - Every state the tracker completes replaces the read data of each first
       beat of its slot between the read and the tracker, for the record and
       the TCP state.
     - ``pipeline_data`` (``forward_none``, ``forward_history``),
       ``ordering``, pipeline unit bench
   * - 20
     - One macro half: an install of slot 5 at cycle 0, a two-beat segment of
       slot 5 at cycles 1 and 2, an install of slot 9 at cycle 3 and one-beat
       segments of slot 5 at cycles 4, 6 and 8. Write-backs met reads faster
       than the free cycles drained them, and a one-entry write-back buffer
       overflowed.
     - high
     - The model needs two entries per macro half, because no stall exists
       for a full buffer. The RTL has four entries shared by both halves, and
       ingress starts no segment or install while three are full.
     - ``pipeline_data`` (``writeback_one``), ``ordering``, pipeline unit
       bench. The model checks two entries per half without the stall, so the
       buffer as built is covered by the benches only.
   * - 21
     - Two one-beat segments, where a stall closed up the empty cycle that
       ingress leaves after the first. Both reached the write-back in adjacent
       cycles and overflowed the two-entry buffer.
     - high
     - The empty cycle after a one-beat segment moves through the pipeline
       like a beat, and no stall closes it up.
     - ``pipeline_data``, ``tracking``
   * - 22
     - An install of slot 5 waiting in the context register, a verdict of
       slot 5, then a segment of slot 5 at ingress. The verdict waited behind
       the install, the install waited for the segment, and the segment passed
       without the verdict although it was accepted after it. One-beat
       segments of slot 5 six cycles apart kept the install out for good.
     - high
     - While an install waits, ingress holds the first beat of a new segment
       of its slot until the install has entered.
     - ``pipeline_order`` (``ingress_hold``, ``install_wait``), ``session``
       (``session_hold``), ``ordering``, pipeline unit bench
   * - 23
     - An install of slot 5, a verdict of slot 5, then a second install of
       slot 5. A verdict released by the first install's clear was erased by
       the second install. A verdict held again while any install of its slot
       was ahead applied to the second session, although it was accepted
       before the second install.
     - high
     - A verdict waits for exactly the installs of its slot accepted before
       it and is applied after the last of them has cleared the flags. A
       verdict already waiting when an install of its slot arrives goes first.
     - ``pipeline_order``, ``ordering``, pipeline unit bench
   * - 24
     - An install and a verdict of slot 5, then a segment of slot 5 without
       payload. It was diverted and the alert engine started, but the segment
       had no cut point and was replayed unchanged. Its buffer was freed while
       the engine still worked, and the discarded result reached a buffer that
       was free or already held the next segment of slot 5, whose alert could
       then carry the wrong record number.
     - high
     - A buffer with an alert job stays busy, and its replay waits, until the
       engine has returned that job's result, even one that is discarded.
     - ``session`` (``discard_wait``), ``cut_alert``
   * - 25
     - The bumps feed M8 and M9 straps that ran only under the bump rows and
       columns, one pair every 50 um, with M6 joined to nothing above it.
       The current of a cell between the bump lines crossed tens of um of
       0.12 um M5 and 0.288 um M6 straps: sign-off read 16.1% on VDD and
       24.7% on VSS against 2.4%, the worst VSS point at the east edge
       beyond the last bump column.
     - high
     - M8 and M9 carry a mesh of both rails over the whole core, a 1.6 um
       strap of each rail every 6.25 um, joined by a via stack to the M5
       straps at every crossing. M6 and M7 carry no supply. The M5 straps
       are 0.216 um wide, sized from the drop estimate on the placed
       database (*Grossular-TAI specification*, Power grid).
     - ``make ir-estimate`` (run Mesh grid pass, on its placement and
       scaled to 117 mW: 21.9% on VDD and 38.1% on VSS for the old grid,
       2.93% and 3.07% for the new one, both over the limit on the
       estimate), ir (not yet run on the new grid)
   * - 26
     - In shift the tester drives ``ring_clk`` and ``clk`` from one scan
       clock and the paths between them are timed together. The ring
       clock's small tree reached its registers about 400 ps before the
       core clock's, so every path from a ring clock register into a core
       clock register missed hold: -323.5 ps at sign-off on 57 endpoints,
       and ``scan_out[9]`` -200.3 ps.
     - high
     - A line of BUFx4f between the ``ring_clk`` port and its root buffer
       brings the ring registers' mean arrival to the core clock's at SS,
       and the ring clock's insertion limit becomes that of ``clk``
       (*Grossular-TAI specification*, Clocks and modes).
     - ``make clock-report`` (run Balanced tree trial: ring registers 466 to
       472 ps against a core mean of 462 ps, hold from ``ring_clk`` to
       ``clk`` +42.8 ps, ``scan_out`` hold +117.3 ps at SS), slack
   * - 27
     - Gated and free branches were balanced only by the tree builder, and
       the skew on routed wires was 210 ps at SS against 150 ps. The SRAM
       clock pins, hung early on purpose, counted in the same skew.
     - medium
     - After the tree is built, each clock gate's registers are brought to
       their clock's mean arrival by delay buffers or a higher tap, and
       branch buffers that drive more than eight clock buffers get the root
       buffer's master. The SRAM clock pins are counted apart from the skew,
       each within 100 ps before and 20 ps after the register mean
       (*Grossular-TAI specification*, Clocks and modes).
     - clock tree check of ``make final-checks``, ``make clock-report``,
       clocks
   * - 28
     - The north row paired each key macro with the IV/H macro of its slot
       half. Both key macros take the same write data, as do both IV/H
       macros, so each write bit ran from one pair's channel to the other's
       over the macros on M6, the only horizontal layer above them, and the
       context register, kept out of the channels, sat west of the row. The
       global route of run Mesh grid pass did not converge, and its first
       pass overflowed 21,624 times, half of it over ``u_sram_key0``.
     - high
     - The two key macros face each other across one channel and the two
       IV/H macros across the next, so that a write bit runs straight
       across its channel and the slot-half read multiplexer sits at the
       channel's mouth. The key and IV/H context ports lie above their pair,
       and the channels hold the context register and the write path
       (*Grossular-TAI specification*, Regions).
     - floorplan, global route of run Paired north row pass
   * - 29
     - Every clock gate's net got a tree of its own from the tree builder,
       a root and two branch buffers of BUFx24 under each of about 1,000
       nets of at most 16 registers, and the chains, stitched by place
       before the tree, joined flops on different leaves in 14,542 of
       19,919 links, which took 12,741 hold buffers. Together they took the
       centre's 25 um squares from 64% to 86% of their free area after the
       tree stage, and the initial route left 58,120 violations there. The
       balancing moved late gates onto upper branch nets far from them, and
       H-tree buffers over macros landed up to 106 um from their loads.
     - high
     - The tree is built for the clock ports' nets alone: each gate drives
       its registers directly and is sized for their load, the gates'
       clock pins form leaves of 8 within 20 um, a gate whose clock pin is
       still slow gets a buffer of its own, far branch buffers move to
       their loads, late gates are left as built, and each chain is ordered
       again by clock leaf once the tree exists
       (*Grossular-TAI physical implementation*, Clock tree).
     - tree stage, own checks and detailed route of run Leaf-ordered
       chains pass (no routing violation after 17 iterations, hold buffers
       3.00%, skew 77.4 ps at SS on routed wires)
