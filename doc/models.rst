Protocol models
===============

Two Murphi models check the session protocol and the record-state pipeline of
the block at the smallest sizes at which requests collide. They are checked
with Rumur, which generates a C verifier from each model. Both models sit in
``model/murphi/``. Each counterexample that changed the design is kept as an
expected failure, and each is also a testbench case.

Session model
-------------

``session.m`` follows one slot through its sessions at the level of whole
segments and port transfers. A segment is tracked atomically at the cut stage,
against the slot state of the specification's session tracking rules. The
pipeline model checks separately that the pipeline gives the same result.

The sender owns a byte stream of two TLS records. Each record has a 3-byte
header (type, length high, length low) and a body of 0 to 2 bytes, and every
combination of lengths is a start state. Segments carry any range of up to 2
bytes of the first 5 stream bytes, so they arrive in order, retransmitted,
overlapping, after a gap and out of order. Sequence numbers are taken modulo
16, and the two sessions of the slot start at 13 and 5, so one of them wraps.
Record numbers are taken modulo 4.

These events interleave freely: segments at ingress, context installs (two
sessions), verdicts with one of two descriptions, the alert engine's key read
and result, the replay of two inject buffers used in turn, and resets of the
core. A message that the receiving state does not expect stops the check.

The model checks the following:

* Data. After every tracked segment, the expected sequence number, the bytes
  left in the record, the held header bytes and the next record number equal
  those of an ideal tracker that reads the whole stream. The cut point is the
  first record boundary among the newly tracked bytes, and the alert carries
  that record's number and lies on a record boundary.
* Gap rule. The rule is applied as the tracker must apply it, byte by byte
  (the payload length is known only at the last beat), and compared with the
  rule applied to the whole segment. The two never differ.
* Ownership. A segment is never tracked under another session, and every alert
  is sealed under the key of the session whose segment was cut.
* Order. At egress a slot shows its cut segment, then its alert (if any), then
  its reset, and nothing more until the next install. A segment accepted after
  a verdict never passes without it.
* Deadlock. A rule stops new requests at any point, and the verifier reports a
  deadlock if the block cannot then drain.

Pipeline model
--------------

``pipeline.m`` runs the record-state pipeline cycle by cycle. A beat accepted
at ingress in cycle *c* is in stage *k* during cycle *c* + 1 + *k*.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - 0
     - ingress register
   * - 1
     - state SRAM read, issued once as a first beat leaves the stage
   * - 2
     - SRAM read data
   * - 3
     - TCP compare
   * - 4
     - record tracker, forward into a first beat
   * - 5
     - cut and drop decision on the flags, write-back from the tracker's output register

A segment has 1, 2 or 3 beats, and ingress inserts an empty cycle after a
one-beat segment. Both slots share one state macro, which is the worst case
for port conflicts. The read has the macro's single port. A write-back that
meets a read, or that finds older entries in the write-back buffer, enters the
buffer, and the oldest entry is written in the next cycle without a read. Every
segment writes its state back, even when nothing moved.

The state that a first beat takes at the tracker input is chosen, newest first,
from the tracker's output register (when it holds a beat of the same slot), the
write-back buffer, and the beat's own read data. While a first beat is between
its read and the tracker, every write to its slot replaces its read data. This
snoop keeps a written state visible to each segment that read before the write,
through any stall.

An install enters the pipeline as a one-cycle transaction with no read, sets
the tracker output, is written back like a last beat, and clears the pending
and closed flags at stage 5. The context port takes the next install one cycle
after an install has entered. A verdict waits behind exactly the installs of
its slot that were accepted before it, and it is applied in the cycle the last
of them clears the flags, after the clear.

The stalls are the three in the specification: a beat with two record headers
holds stages 0 to 3 for one cycle, a replay holding the egress port holds
stages 0 to 5, and a pending slot's first beat with no free inject buffer holds
stages 0 to 5. A cut is written into the flag array one cycle after the
decision, and the cut stage sees it through the slot compare in that cycle.

The model checks the following:

* Data. Each stored state is held as the number of transactions of its slot
  accepted after its writer. A first beat must take the state whose writer is
  the transaction of its slot just before it. When a slot is idle, its SRAM
  word must hold the newest state.
* Write-back buffer. The buffer never overflows, because the pipeline has no
  stall for a full buffer.
* Order. A segment accepted after a verdict sees it at the cut stage, a
  segment accepted after an install has entered sees clean flags, and a
  segment behind a cut segment of its slot is dropped. An install waits at
  most 8 cycles for segments of its own slot.
* Deadlock. As in the session model.

The model runs in two configurations. The data configuration has two slots and
every stall. The order configuration has one slot and adds the verdict and
install checks, the install wait bound and the deadlock check, because with two
slots it had not finished after five minutes and 23 million states on two
threads.

Design decisions from the models
--------------------------------

Each of these is part of the specification.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - Every write to the state macros is snooped into the read data of first beats between stage 1 and the tracker (record and TCP state).
     - A state written after a segment's read and before its forward point is otherwise lost. A history of the last three writes fails when a stall holds the segment.
   * - The write-back buffer has two entries per state macro.
     - One entry overflows when installs and one-beat segments share a macro.
   * - The empty cycle after a one-beat segment is kept through stalls.
     - Two one-beat segments in adjacent cycles give two write-backs in two cycles.
   * - The cut stage sees the previous cycle's cut by slot compare.
     - The closed flag is written one cycle after the cut.
   * - While the context register holds an install of a slot, ingress holds the first beat of the next segment of that slot.
     - Without it, a segment accepted after a verdict can pass before the verdict, and a slot with segments every other cycle keeps its install out for good.
   * - A verdict counts the installs of its slot accepted before it and waits for exactly those, then applies after the clear.
     - A verdict released by an earlier install is erased by a later one, and one re-held by a later install applies to the wrong session.
   * - An inject buffer stays busy until the alert engine has returned its job, even when the alert is discarded.
     - Otherwise the engine's result reaches a buffer that has been freed or reused.
   * - A record that ends exactly at the last payload byte gives no cut point in that segment. The next segment is cut with no payload kept.
     - The cut point is a payload position where a header would start.

A reset of the core clears the flags, so a closed slot passes its later traffic
untracked until its next install. A replay in progress is cut short, and an
accepted install or verdict is lost. The control plane must repeat them.

Running the models
------------------

The verifiers need the Debian package ``rumur``. To check both models, run
this from the top of the repository::

   make model

To check only this folder, or to set the thread count, run::

   make -C model/murphi model THREADS=4

``make -C model/murphi counterexamples`` builds each of the variants below and
fails unless each gives its counterexample. The verifiers, their logs and the
traces are written to ``build/model/``. A run that passes prints its state
count and run time, and a failing run leaves the full trace in its log.

Results
-------

These are the runs with four threads.

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Time
     - Result
   * - session
     - 4,335,795
     - 7 s
     - no error
   * - pipeline_data
     - 9,984,650
     - 93 s
     - no error
   * - pipeline_order
     - 214,130
     - 1 s
     - no error

.. list-table:: Counterexamples
   :header-rows: 1

   * - Variant
     - Failure
     - Case (cycle of acceptance at ingress)
   * - forward_none
     - segment tracked from a stale state
     - Slot 5 one-beat segments A (cycle 0) and B (cycle 2). A is written in cycle 6, B read in cycle 4 and reaches the tracker in cycle 7 with A gone from stage 5. The same holds for A at slot 5, a two-beat segment of slot 9 and B at slot 5, each two beats from cycle 0.
   * - forward_history
     - segment tracked from a stale state
     - As above with A and B three cycles apart, a verdict pending on slot 5 so that A is diverted, and the egress held by the replay for two cycles while B waits at the tracker.
   * - writeback_one
     - write-back buffer overflow
     - Install of slot 5 (cycle 0), two-beat segment of slot 5 (cycles 1 and 2), install of slot 9 (cycle 3), one-beat segments of slot 5 in cycles 4, 6 and 8.
   * - cut_forward
     - segment behind a cut segment was not dropped
     - Two-beat segment of slot 5 (cycles 0 and 1), one-beat segment of slot 5 (cycle 2), verdict on slot 5 in cycle 5. The first is cut at its last beat and the second must be dropped.
   * - ingress_hold
     - segment accepted after a verdict passed without it
     - An install and then a verdict of slot 5 at the north ports, and a segment of slot 5 at ingress before the install has entered.
   * - install_wait
     - install waits without bound behind segments of its slot
     - An install of slot 5 while one-beat segments of slot 5 arrive six cycles apart (cycles 0 and 6, and so on), so that one of them is always in stages 0 to 5.
   * - session_hold
     - segment accepted after a verdict passed without it
     - The ingress_hold case at the session level.
   * - discard_wait
     - engine result for a buffer that does not expect it
     - An install and a verdict of slot 5, then a segment of slot 5 with no payload. It is diverted and replayed unchanged, and its buffer is freed while the engine still works on the discarded alert.

What the models leave out
-------------------------

Both models omit payload bytes beyond the tracker state, checksums, the AES-GCM
computation and the egress stages after the cut stage. The session model has
one slot, because with two slots it had not finished after four minutes and 75
million states on four threads. It therefore does not check two slots competing for the inject
buffers and the alert engine, and it has no segments for slots without a
context. Records are at most 5 bytes long, and segments at most 2 bytes.

The pipeline model has no idle cycles inside a segment and no segment longer
than 3 beats. Both only spread the reads and writes further apart. Its two
slots use one state macro, and the TCP state is not modelled, because it uses
the same forward and snoop one stage earlier. The inject buffers and the alert
engine are reduced to a busy flag with its slot, released in order at any
time. The verdict and install order checks and the deadlock check use one slot.
