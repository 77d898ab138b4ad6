Verification
============

Grossular-TAI is verified at its ports against a Python reference model. The
model turns a list of installs, segments and verdicts into the packets that
must leave each slot and the counter values that follow. A generator writes
these as test cases, and the top-level testbench drives the cases into the block
and compares every egress beat. Both the model and the testbench are written
from the specification (*Grossular-TAI specification* and *Grossular-TAI interface*), not from
the RTL.

Reference model
---------------

``model/tai_model.py`` holds the session state of every slot (TCP tracking with
the gap rule, record walking with split headers, the record sequence number),
the valid, pending and closed flags with the alert description, the cut, alert
and reset segments with their IPv4 and TCP checksums, and the register
counters. Its GCM uses the hash subkey H given at install, as the block does,
and takes the block cipher from the ``cryptography`` package.

Run its self-test before you change it:

.. code-block:: sh

   python3 model/tai_model.py --self-test

The self-test checks the model's GCM against test cases 1 to 4 and 13 to 16 of
"The Galois/Counter Mode of Operation (GCM)" (Appendix B) and against the
``cryptography`` package, compares 64 alert records with the package, and cuts
one session after a split header, checking the lengths, sequence numbers,
checksums and the alert plaintext. It ends with ``SELF-TEST PASS`` and exits
non-zero on any mismatch.

Test cases
----------

``tests/cases/gen_cases.py`` builds each case from fixed seeds and writes four
files per case into ``tests/cases/``. Regenerate them after any change to the
model or the generator and commit the result, because the testbench reads only
the files:

.. code-block:: sh

   python3 tests/cases/gen_cases.py

The output is the same bit for bit on every run. Segments carry real IPv4 and
TCP headers and TLS 1.3 records of random lengths, including zero-length
records, headers split across segments and several headers in one beat. Most
cases use 0 or 40 bytes of IP options (record route) and 0, 12 (timestamps) or
40 bytes (timestamps and SACK) of TCP options. The ``slots`` case uses every
multiple of 4 up to 40 bytes for both, padding the TCP options with a maximum
segment size option or no-operation bytes.

===================  ====================================================
File                 Contents
===================  ====================================================
``NAME.stim.hex``    commands in the order the model applies them, one
                     672-bit word per beat, install, verdict or mark
``NAME.egress.hex``  expected egress beats, grouped by slot, in order
``NAME.index.hex``   first beat and beat count of each of the 512 slots
``NAME.regs.hex``    register writes and masked reads made at the end
===================  ====================================================

Every command word starts with the same 64-bit header:

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
[3:0]      kind        0 end, 1 beat, 2 install, 3 verdict, 4 mark
[7:4]      wait        bit 0: every earlier command accepted; bit 1: every
                       install entered (``ctx_ready`` high again); bit 2:
                       drain; bit 3: the segment at word ``argument``
                       started
[23:8]     delay       idle cycles before the command or beat
[47:24]    argument    packets out before a drain, or a word index
[55:48]    mark        window marker of the workload run (1 to 6), or 7
                       to run the next block of register checks
=========  ==========  ==================================================

The payload follows from bit 64. A beat carries ``tdata``, ``tkeep``,
``tlast``, the slot and a first-beat flag. An install carries every ``ctx_``
field, and a verdict its slot and description. The end word gives the number
of packets the case sends.

Each line of ``NAME.regs.hex`` holds an operation in [7:0] (1 write, 2 masked
read, 3 end of a block), the address in [15:8], the value in [47:16] and the
mask in [79:48]. A mark 7 runs the next block while every port waits, and the
block after the last mark runs when the case ends.

Commands of the three ports run concurrently. A command with wait bits set is a
fence, and no later command of any port starts before it is accepted. The
generator sets the wait bits that the ordering rules of *Grossular-TAI interface* need
for a deterministic outcome. A verdict after a segment of its slot waits for
a drain (all expected packets out, then 24 quiet cycles). A segment after an
install of its slot waits until ``ctx_ready`` has risen again. A few commands
race on purpose, such as an install issued a fixed number of cycles after the
first beat of a segment of its slot.

Testbench
---------

``tb/grossular_tai_tb.sv`` instantiates ``grossular_tai`` as ``dut`` with its
default parameters. It reads the case files with ``$readmemh`` and uses no DPI
and no hierarchical reference. Build it with Verilator 5 from the project's
root, and pick a run with ``+test=NAME``:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module grossular_tai_tb \
       -Mdir build/bench/obj -o grossular_tai_tb \
       rtl/*.sv rtl/models/*.sv tests/models/*.sv tb/grossular_tai_tb.sv
   build/bench/obj/grossular_tai_tb +test=tracking

The clocks are ``clk`` (period from ``+period_ns``, default 1.0 ns),
``ring_clk`` (5.0 ns) and ``tap_tck`` (20 ns), started at unrelated phases.
Inputs change on the falling edge of their clock. Every run starts with all
three resets asserted at their minimum lengths (32 ``clk``, 4 ``ring_clk`` and
2 ``tap_tck`` cycles) at random offsets.

Egress beats are compared in order per slot, and the interleaving of slots is
free. Only the bytes that ``out_tkeep`` marks are compared. The testbench also
checks these rules on every cycle:

* No ready is high and ``out_tvalid`` is low while ``rst_n`` is asserted.
* A beat held by a low ``out_tready`` does not change.
* ``out_tkeep`` is contiguous from byte 0, full except on the last beat, and
  ``out_tuser`` does not change inside a packet.
* An injected packet follows a packet of its own slot.
* Every ring flit comes out one ``ring_clk`` cycle later unchanged, unless the
  node takes a request for itself, and a response of the node only fills an
  idle cycle. ``ring_out_valid`` is low in ring reset.
* ``scan_out`` is 0 outside test mode while ``scan_in`` toggles at random.
* ``ctx_ready`` stays low in test mode.
* ``in_tready``, ``ctx_ready`` and ``vrd_ready`` are high within 8 ``clk``
  cycles of the ``rst_n`` release at the start of a run and after a core reset
  between cases. The release passes a two-stage synchronizer, and only a fall of
  test mode or BIST select may hold the core in reset longer.

At the end of each case the testbench waits for the expected packets, checks
that every slot has sent all of its beats, and reads the counters and selected
SLOT_STATUS values over the ring. A mismatch prints its details and ends the
run with ``BENCH FAIL``. So does a command that waits 20,000 cycles in which
no packet leaves and no register check runs. A watchdog ends a run that passes
400,000 ``clk`` cycles (``+watchdog_cycles``).

Runs
~~~~

======================  ===================================================
Run                     What it checks
======================  ===================================================
``workload``            64 sessions in both slot halves. Sustained through
                        traffic of 2- to 48-beat segments without two headers
                        in a beat, then 12 verdicts queued on 1,536-byte
                        segments, then a power window of full-rate 64-byte
                        segments with an alert every 64 cycles.
``tracking``            Records across segments, split headers, several
                        headers in a beat, retransmission, overlap, gaps that
                        keep and lose sync, the 16,406-byte record with a
                        lost segment sent later, segments without payload,
                        slots without a session and malformed segments.
                        Malformed copies of a tracked slot's next segment
                        (IP version 6, protocol 17, data offset 4, headers
                        cut short) are sent before the verdict, while the
                        slot is pending and after the cut. Every session is
                        closed at the end, so each alert's cut point and
                        record sequence number check its tracked state.
``cut_alert``           Cuts with every combination of IP and TCP options,
                        AES-128 and AES-256, a record sequence number that
                        wraps, FIN cleared, long cut segments with
                        back-to-back verdicts, reset only for a slot without
                        a session and one out of sync, an H that is not
                        AES_K(0), verdicts on pending and closed slots,
                        retransmission and no payload while pending. A core
                        reset follows, then the ``slots`` case on all 512
                        slots (below).
``ordering``            A verdict and then two same-slot segments back to
                        back (the second is dropped, one alert). A rekey
                        during a 48-beat segment, then a verdict. An install
                        3 to 10 cycles after the cut segment's first beat (the
                        alert uses the old key). Mixed 2- and 3-beat segments
                        in one slot half with installs at full rate.
                        Back-to-back 2-beat segments of one slot. Segments of
                        slots 5, 13 and 5 in turn. Verdicts on two idle slots.
                        An install and a verdict one cycle apart.
``resets``              The ring reset and the TAP reset alone under checked
                        traffic, each followed by an access in its first
                        cycle. The core reset in mid-traffic, with the next
                        case's accesses on every port from the first cycle.
                        A ring request during the core reset, and the core
                        reset asserted in each of 40 cycles of a ring write's
                        crossing. All three resets together at random times.
``ring_tap_bist``       Ring reads and writes: ID, SCRATCH, SLOT_SELECT,
                        unmapped addresses, a busy node, flits of other
                        nodes, counter writes with wrap and a write while
                        the counter counts. TAP IDCODE, BYPASS and TEST_CTRL,
                        test-mode entry with the key-clear flag, BIST on
                        good memories, ``scan_out`` held at 0 for 8
                        cycles with ``scan_en`` low, then with it high and
                        ``scan_in`` held at all ones and then all zeros for
                        3,000 cycles each, every output seen at 0 and at 1
                        (the RTL's ``scan_out`` is ``scan_in``, the final
                        netlist's the chains' tails; the egress and the ring
                        are not judged from the shift until the core reset
                        after it, since the final netlist's shifted
                        registers drive them), a core reset with test
                        mode held
                        (``scan_out`` stays 0 with ``scan_en`` high during the
                        reset, and the key-clear flag is set again after it),
                        test-mode exit and a TAP reset in test mode, each
                        followed by checked traffic.
``bist_fault``          BIST with ``+sram_fault=INSTANCE:ADDRESS`` (decimal
                        address). The failing macro number is taken from the
                        instance name (``rec0`` to ``buf1``), and the status
                        must name it and the address.
``ingress_gaps``        The ``tracking`` case with ``in_tvalid`` dropped
                        inside segments, sessions whose sequence number or
                        data offset arrives after the first beat (overlaps
                        either side of bit 11 of the sequence number, a gap
                        inside a record and a gap over a header), and a
                        sweep of all 512 slots that each keep their own
                        verdict's description through a later install.
``core_release``        The ``clk`` edges from the ``rst_n`` release to the
                        open ports. ``in_tready``, ``ctx_ready`` and
                        ``vrd_ready`` must be low after edges 1 to 4 and high
                        after edge 5. Then a TAP reset in test mode with
                        ``tap_tck`` held low and a core reset of 60 cycles,
                        after which the ports must open and stay open, and
                        TEST_CTRL and BIST_STATUS must read 0.
======================  ===================================================

The ``workload`` run fails below 1,000 beats per kcycle, above 9 cycles of
through latency or above 64 cycles between alerts. The ``resets`` run also
offers a flit on each of the first three ``ring_clk`` edges after the ring
reset (only the third passes), follows ``tap_tms`` from exactly the third
``tap_tck`` edge after the TAP reset, and resets the core while an install and
a verdict wait at their ports, after which the slot must have no session and
no flags. The ordering runs add the ``behind_install`` case, segments sent
right behind an install of their slot, with egress stalled in some rounds.
The case first leaves an old session out of sync on each of its slots, and it
ends with a verdict and a segment without payload on each slot. The segment
must leave unchanged and the slot must read back pending, so a segment that
took the old state instead of the install's shows as a cut. The ``split_stall``
case follows. In each of 20 rounds a new session's first segment ends on the
high length byte of a 300-byte record, the next segment follows one idle cycle
later, and an egress stall starts one cycle later than in the round before.
A gap segment of 10 bytes after 10 lost bytes must then keep the slot in sync,
which it does only if the record length was taken as 300. In each of six rounds
of the ``install_replay`` case that follows, an install is accepted in the same
cycle as a retransmission of its pending slot, which is replayed unchanged, and
the new session's first segment arrives 4 or 8 cycles later and is held at
ingress. With no other traffic, the install must enter within 1,000 cycles of
that segment, and the segment must then leave. A two-beat pad segment of
another slot moves the ingress buffer position from round to round, so that
with each delay the held segment lands on every buffer entry. The
``malformed_behind_replay`` case then sends a segment with IP version 2 right
behind a retransmission of its pending slot. On a second slot, a segment
without payload and a malformed segment are held at ingress behind an install
while a verdict waits on the install. In both, the malformed segment must leave
after the replayed segment ahead of it.

The ``cut_alert`` runs end with the ``injected_counts`` case. It stalls egress
on the first beat of an alert, and in a second round on the first beat of a
reset, and reads ALERTS, RESETS, SEG_OUT and SEG_CUT while that segment's last
beat waits inside egress. The stalled segment must not be counted yet, and
every count must be complete once egress runs again.

``+ready_pct=N`` drops ``out_tready`` at random in all but N percent of the
cycles, and ``+valid_pct=N`` drops ``in_tvalid`` inside segments likewise. The sign-off configuration repeats ``tracking``, ``cut_alert`` and
``ordering`` with it. ``+max_errors=N`` lets a run go on past the first mismatch.

Slot sweep
~~~~~~~~~~

The ``slots`` case touches every slot, because each slot has its own flags and
description, and a fault can sit on one slot alone. It first reads SLOT_STATUS
of 32 idle slots (0, 1, 255, 256, 510 and 511 among them), which must read as
after reset. Verdicts then go to 8 slots without a session, slots 0 and 511
among them, and each is followed by a segment that is cut with a reset only and
a segment that is dropped.

Every slot is then installed, sent a segment and given two verdicts, the
second of which must have no effect. A second install clears the pending
flags, and the next segment of every slot passes unchanged. Every third slot
then leaves sync, and every slot gets two verdicts and is cut, with an alert
where it is in sync and a reset only where it is not. The next segment of
every slot is dropped, and one more verdict on each closed slot must have no
effect. At this point SLOT_STATUS is read for all 512 slots, and each must hold
the description of its first verdict. Last, every slot is installed again, the
other two thirds leave sync, and the 512 values are read once more.

The sessions carry 0 to 40 bytes of IP options and 0 to 40 bytes of TCP
options in steps of 4, so the header lengths run from 40 to 120 bytes and the
alert payload starts at every 4-byte offset within a beat, in both inject
buffers. The case runs for about 140,000 ``clk`` cycles, most of them in its
2,100 register accesses of about 50 cycles each.

Figures
~~~~~~~

The ``workload`` run prints these lines, which the sign-off configuration reads:

==================================  =========================================
Figure                              Measurement
==================================  =========================================
``through_beats_per_kcycle``        1000 times the beats accepted at ingress,
                                    over the cycles with ``in_tvalid`` high,
                                    in the through window
``through_latency_cycles``          the most cycles from a beat's ingress
                                    handshake to its ``out_tvalid``, in the
                                    through window without contention
``alert_interval_cycles``           mean cycles between alert segments
                                    leaving, with verdicts queued
``power_from_ns``, ``power_to_ns``  the power window, in ns
==================================  =========================================

What is not checked
~~~~~~~~~~~~~~~~~~~

The testbench cannot see whether the key flops read zero after test-mode
entry. It checks only the key-clear flag, ``ctx_ready`` and ``scan_out``, and
the key-clear simulation on the final netlist covers the flops (*Grossular-TAI
test procedures*, Simulations of the netlist). ``scan_out``
is not compared in test mode, because the chains exist only in the netlist.
For the same reason the testbench keeps ``scan_en`` low whenever the key
clear may have qualified it: sign-off's gate simulation of the final netlist
in run Third routed pass failed ``ring_tap_bist`` from every start, because
the testbench held ``scan_en`` high for 40 cycles after a core reset in test
mode. The key clear ends a few cycles after the reset, so the netlist's
chains shifted for the rest of that time, and the shifted state sent an
egress beat with a wrong ``out_tkeep``, which the RTL, without chains, cannot
do. ``scan_en`` now falls with the reset's release, and the reset itself,
with ``scan_en`` high, is still checked; with that, ``signoff run --only
bench,gatesim`` passes every run on both netlists from every start.
The testbench cannot load the ring side as a scan load leaves it either. A
simulation of the RTL, run by ``scripts/sim_reset_x.sh`` after its four-state
reset of the RTL, forces two such states in test mode: a request level with
no request pending that holds a write of SCRATCH, and a busy ring node with no
response to come. After each it leaves test mode by a TEST_CTRL write while
flits of another node pass, checks that the ring node and the ring side of the
crossing are in their reset state, and reads SCRATCH twice and ID. Every flit
must pass unchanged and every read must be answered with the right data.
The order of requests that meet in one cycle on one slot at two ports (a
verdict and an install) is not driven, because the testbench cannot make both
handshakes fall in one cycle. A write against a counter increment in one cycle
is checked only as a bound, since the ring cannot place the write on a chosen
cycle. After a core reset in mid-traffic, the packets in flight are not
compared. Only the absence of egress until the next ingress beat is checked.


Six mutants of other draws (``signoff run --only mutants --seed 2`` and
``--seed 3``) survive because no port can show them. A write to a record
macro during BIST reads stores the value that the next March step writes
anyway, and a read enable of a TCP macro while BIST is idle adds reads that
nothing uses before the core reset that ends test mode. A stuck test enable of
one slot's description clock gate shows only with the qualified ``scan_en``
high. A sequence number taken as known one beat early changes nothing, because
the tracker uses it only together with the data offset, which always comes
later in the header. A replay's IP header length loaded on the wrong cycles is
right from the replay's second cycle, before the checksum reads it, and a held
replay beat equals the live one because the buffer is idle while the beat
waits.

On the default draw five control mutants survived. One of them is now caught.
For the other four, the reasoning in the table, made from the RTL and
backed by probes over the twelve runs, finds no way for them to change an
output. It is not a proof: sign-off's own equivalence attempt leaves them
undecided, and they stay survivors in its count (16 of 20 control mutants
caught, 30 of 30 of the others, at ``--only bench,coverage,mutants`` on the
testbench of this change).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Result
   * - ``lane2_snoop`` stuck at 0 for ``s2_held`` (``tai_session``, stage 2
       snoop)
     - Caught by ``ordering`` and by ``ordering`` with ``+ready_pct=70`` in
       the ``split_stall`` case. Sign-off mutates the select of
       ``s2_held`` alone, so the mutant shows only where the held byte is
       used. A first beat that waits in stage 2 while the segment ahead of it
       completes keeps the held byte of its read (0) instead of the high
       length byte, reads the record length as 44 and leaves sync on the gap
       segment. The run fails with ``register 18: got 00000001, expected
       00000000`` (OUT_OF_SYNC) and SLOT_STATUS 0001 on slot 316. The
       ``behind_install`` checks cover the other fields of the same snoop.
   * - ``table_short`` reset to 1 (``tai_ingress``)
     - No output changes. A header table entry is read only for beats of its
       own segment, and the segment's first beat clears ``table_short`` as it
       is accepted. Installs carry tag 0 without opening it, but every use of
       the malformed flag in the TCP compare and the cut stage is masked for
       installs, so the reset value is never read.
   * - ``start_pending_q[1]`` stuck at 0 in the test for both jobs pending
       (``tai_inject``)
     - No output changes, because both flags are never set at once. A buffer
       with a job stays busy until its replay ends, and the replay waits for
       the job's result, so while the engine runs a job only the other buffer
       can take a new one. An idle engine starts a job in the cycle after its
       flag is set. Coverage lists this branch as never taken.
   * - ``seg_converted`` set to 1 by an install (``tai_record_tracker``)
     - No output changes. The value differs only while the next segment's
       first beat waits in stage 3, where the RTL converts the position early.
       Nothing reads ``seg_converted``, ``seg_gap`` or ``position_next`` until
       a later beat walks, and the first beat loads all three as it leaves
       stage 3.
   * - ``!s2_install`` stuck at 1 in the stage 3 load (``tai_tcp_tracker``)
     - No output changes. An install in stage 2 meets a completed state of its
       own slot only if that segment or install was in stages 1 to 4 when the
       install entered. The install is held at ingress while anything of its
       slot is between ingress and the end of the cut stage.
