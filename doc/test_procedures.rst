Grossular-TAI test procedures
=============================

``grossular_tai`` is tested through its own TAP, 16 scan chains and a March C-
controller that tests the ten SRAM macros through their wrappers. The TAP
selects test mode, starts BIST and reads the result. Before any chain can
shift, test mode runs a key clear that zeroes every flop holding key
material, and the block reports through the TAP when it has finished. The
ports are described in *Grossular-TAI interface* and the test logic in the
Test section of *Grossular-TAI specification*.

Clocks in each mode
-------------------

=============  ===============  ================  ==============  ==========
Mode           ``clk``          ``ring_clk``      ``tap_tck``     ``scan_en``
=============  ===============  ================  ==============  ==========
Functional     1.0 GHz          200 MHz           up to 50 MHz    0
TAP access     100 MHz or       200 MHz, or with  up to 50 MHz    0
               1.0 GHz          ``clk``
Scan shift     100 MHz          with ``clk``      any, or held    1
Scan capture   1.0 GHz          up to 200 MHz     any, or held    0
BIST           1.0 GHz          200 MHz           up to 50 MHz    0
=============  ===============  ================  ==============  ==========

In shift, drive ``clk`` and ``ring_clk`` from one 100 MHz tester clock,
because six chains pass from the ``clk`` domain into the ``ring_clk`` domain
through a lockup latch and the shift constraints time both clocks together.
``clk`` must run during every TAP sequence that changes test mode or starts
BIST, because the key clear, the core reset and BIST all run on ``clk``. The
TAP and the test controller are not on any chain, so ``tap_tck`` may run or
stop during shift and capture. Keep the TAP in Run-Test/Idle meanwhile.

TAP
---

The TAP follows the IEEE 1149.1 state diagram. ``tap_tms`` and ``tap_tdi`` are
sampled on the rising edge of ``tap_tck``, and ``tap_tdo`` changes on the
falling edge. The instruction and TEST_CTRL are updated on the falling edge in
Update-IR and Update-DR. ``tap_tdo`` is 0 outside Shift-IR and Shift-DR, and
every register shifts least significant bit first.

The instruction register is 4 bits long. Capture-IR loads 0001, so the first
two bits out of Shift-IR are 1 and then 0. Test-Logic-Reset selects IDCODE.

=============  ======  ===================================================
Instruction    Code    Data register
=============  ======  ===================================================
IDCODE         0010    IDCODE, 32 bits
TEST_CTRL      1000    TEST_CTRL, 3 bits
BIST_STATUS    1001    BIST_STATUS, 15 bits
BYPASS         1111    BYPASS, 1 bit, also selected by every other code
=============  ======  ===================================================

============  =====  ===================  ==========================================
Register      Bits   Capture-DR loads     Update-DR
============  =====  ===================  ==========================================
BYPASS        1      0                    no effect
IDCODE        32     0x17A11001           no effect
TEST_CTRL     3      its current value    loads the shifted value
BIST_STATUS   15     the status below     no effect
============  =====  ===================  ==========================================

IDCODE holds version 1 in [31:28], part number 0x7A11 in [27:12], a
manufacturer code of 0 in [11:1] and the mandatory 1 in [0].

=====  ===========  ===================================================
Bit    TEST_CTRL    Effect
=====  ===========  ===================================================
0      test mode    starts the key clear, then enables scan, zeroes the
                    context input and the key and IV/H read data, and
                    holds ``ctx_ready`` low
1      BIST select  gives the macros to the BIST controller, and has
                    no effect without test mode apart from the core
                    reset at its fall
2      BIST start   a rise starts BIST, once test mode, BIST select and
                    the key-clear flag are all set
=====  ===========  ===================================================

Clearing test mode or BIST select resets the core, as described under
Leaving test mode.

=======  ===============  ==================================================
Bits     BIST_STATUS      Meaning
=======  ===============  ==================================================
[0]      done             BIST has finished
[1]      pass             every macro passed, valid with done
[5:2]    macro            first failing macro, valid with done and not pass
[13:6]   address          first failing word address in that macro
[14]     key-clear flag   the key clear has run since test mode was set
=======  ===============  ==================================================

BIST_STATUS is loaded from the ``clk`` domain through two-stage
synchronizers. The key-clear flag reaches it two rising ``tap_tck`` edges after
it is set, and done, pass, macro and address are loaded together on the third
rising ``tap_tck`` edge after done. Done, pass, macro and address read 0 until
BIST finishes, and again after a core reset.

======  ===============  ======================  ==========================
Number  Instance         Macro                   Contents
======  ===============  ======================  ==========================
0       ``u_sram_rec0``  ``fakeram_256x128``     record state, slots 0-255
1       ``u_sram_rec1``  ``fakeram_256x128``     record state, slots 256-511
2       ``u_sram_tcp0``  ``fakeram_256x64``      TCP state, slots 0-255
3       ``u_sram_tcp1``  ``fakeram_256x64``      TCP state, slots 256-511
4       ``u_sram_key0``  ``fakeram7_256x256``    keys, slots 0-255
5       ``u_sram_key1``  ``fakeram7_256x256``    keys, slots 256-511
6       ``u_sram_ivh0``  ``fakeram7_256x256``    IV and H, slots 0-255
7       ``u_sram_ivh1``  ``fakeram7_256x256``    IV and H, slots 256-511
8       ``u_sram_buf0``  ``fakeram7_64x256``     inject buffer 0
9       ``u_sram_buf1``  ``fakeram7_64x256``     inject buffer 1
======  ===============  ======================  ==========================

TAP operations
~~~~~~~~~~~~~~

Every sequence below is built from these operations. Each starts and ends in
Run-Test/Idle, except the TAP reset, which may start in any state.

==============================  ===========  ===================================
Operation                       ``tap_tck``  TMS and TDI
==============================  ===========  ===================================
TAP reset                       6            TMS 1 five times, then 0
Load an instruction             10           TMS 1 1 0 0, four code bits with
                                             TMS 1 on the last, then 1 0
Scan an n-bit data register     n + 5        TMS 1 0 0, n bits with TMS 1 on
                                             the last, then 1 0
Read IDCODE after a TAP reset   37           one 32-bit scan
Write TEST_CTRL                 18           load 1000, then a 3-bit scan
Read BIST_STATUS                30           load 1001, then a 15-bit scan
==============================  ===========  ===================================

When you poll BIST_STATUS, the 15th bit out is the key-clear flag and the
first is done.

Entering test mode
------------------

#. Reset the TAP and go to Run-Test/Idle (6 ``tap_tck`` cycles).
#. Write TEST_CTRL with 001 (18 cycles).
#. Read BIST_STATUS until bit 14 is set (30 cycles a read).
#. Only then raise ``scan_en`` or start BIST.

The TEST_CTRL update sets the TAP's test-mode register on a falling
``tap_tck`` edge. Counted in rising ``clk`` edges after that update, the key
clear runs as follows:

=====  ======================================================================
Edge   Event
=====  ======================================================================
1, 2   test mode passes the two-stage synchronizer. From edge 2,
       ``ctx_ready`` is low and the key and IV/H read data are zero.
3      the key clear starts
4-7    the key flops are cleared on four edges
7      the key-clear flag is set
8      the qualified ``scan_en`` and ``scan_out`` are enabled
=====  ======================================================================

The flag then reaches BIST_STATUS two rising ``tap_tck`` edges later. The first
BIST_STATUS read captures its data 12.5 ``tap_tck`` cycles after the update, so
with ``clk`` at 100 MHz or faster the first read already shows bit 14 set, and
the whole entry takes 48 ``tap_tck`` cycles (96 ``clk`` cycles at 100 MHz,
960 at 1.0 GHz). If ``clk`` is stopped the flag is never set. Give up after
20 reads and treat the device as failing.

The key clear covers the context input register, the AES key, round key,
S-box and state registers, H, the GHASH operand and accumulator, the nonce,
the tag mask, the ciphertext and the tag. An install waiting in the context
input register is dropped. The SRAM macros keep their contents, and the key
and IV/H macros read as zero for as long as test mode is set.

If ``rst_n`` is asserted, or BIST select falls, while test mode stays set, the
core reset clears the flag and the key clear runs again as the reset ends.
Wait for bit 14 again before you shift.

Scan shift and capture
----------------------

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop
drives the next scan input from its QN output, so each flop inverts the data
once and a chain of L flops inverts L times. The lockup latches do not invert
and add no shift cycle.

========  =========  ===============  ==============================  ============
Chains    Flops      ``ring_clk``     Lockup latch                    Output
                     flops
========  =========  ===============  ==============================  ============
0 and 1   1,246      0                none                            not inverted
2 to 6    1,245      0                none                            inverted
7 to 10   1,245      26 to 84,        one, ``clk`` to ``ring_clk``    inverted
                     at the tail
11 to 15  1,245      0                none                            inverted
========  =========  ===============  ==============================  ============

These chains are those of the final database of run Port reference pass, as its
chain definitions among the hand-off views give them (the output column is
their inversion, which counts the inverters on the links too).
The chains are stitched by place and ordered again by clock leaf once the
tree is built, so another placement or tree changes which chains cross to
``ring_clk``, may change the lengths by a few flops, and changes the order. Take the
lengths and the order from the chain definitions among the hand-off views
(*Grossular-TAI integration notes*, Hand-off views).

A bit driven on ``scan_in[i]`` appears on ``scan_out[i]`` after L shifts,
inverted when L is odd. A flop at position p (0 next to ``scan_in``) loads the
bit driven p shifts before the last load shift, inverted p times. On unload it
appears after L - 1 - p shifts, inverted L - p times, and the tail flop is on
``scan_out`` once ``scan_en`` is high, before the first shift. These are the values the scan cells store.
Your ATPG tool works from the netlist, so this matters only when you read a
register by hand.

The flush test shifts the pattern 0011 into every chain, offset by one bit
from one chain to the next so that swapped chains show, and compares from
shift L onward. With the present lengths you expect the complement of the
pattern on every chain.

Shift
~~~~~

#. Enter test mode and wait for bit 14.
#. Set ``clk`` and ``ring_clk`` to 100 MHz.
#. Raise ``scan_en`` while ``clk`` is low, at least the lead given under Scan
   enable timing before the next rising edge.
#. Drive ``scan_in`` and sample ``scan_out`` while ``clk`` is low. Each rising
   edge shifts one bit. A full load or unload takes 1,245 ``clk`` cycles.

Capture
~~~~~~~

#. Lower ``scan_en`` while ``clk`` is low, after the last load shift, and at
   least the lead given under Scan enable timing before the first capture
   edge of ``clk`` and of ``ring_clk``.
#. Switch ``clk`` to 1.0 GHz and ``ring_clk`` to no more than 200 MHz, and give
   the capture cycles your patterns need.
#. Return both clocks to the 100 MHz shift clock, with ``clk`` low.
#. Raise ``scan_en`` as in the shift sequence and unload, loading the next
   pattern at the same time.

Test mode zeroes the key and IV/H read data and the context input, so a
capture cannot load a live key from the macros or the port. ``scan_out`` is 0
whenever ``scan_en`` is low, so it stays 0 through the capture cycles and
shows the chains' tails again when ``scan_en`` rises for the unload. Outside
test mode and before the flag is set, ``scan_en`` has no effect and
``scan_out`` is 0.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``scan_en`` reaches about 21,000 scan enable and clock gate test enable pins
of both clocks' registers through a buffer tree, and the shift constraints
time it to each of them, setup and hold. Counted at the block's ports, each
change of ``scan_en`` must come at least the lead before the next rising edge
of ``clk`` and ``ring_clk``, whether that edge shifts or captures, and at
least the lag after the previous rising edge. A change while ``clk`` is low
at 100 MHz meets the lag, and it meets the lead when it comes early enough in
the low phase.

======  =========  ========
Corner  Lead (ns)  Lag (ns)
======  =========  ========
SS      2.62       0.17
FF      1.77       0.11
======  =========  ========

``make scan-en-timing`` gives these figures from the shift constraints on
the final database and the views' extraction at each corner: the lead is the
period less the latest allowed change after the edge, on the worst setup
path into a register or clock gate pin, and the lag the earliest allowed
change on the worst hold path. The figures above are those of the layout of
run Port reference pass (run Delay flavour pass gives the same), and they change with each layout. The lead is set by
the far end of the enable's buffer tree (a clock gate in ``u_ingress``), and
the lag by the short paths into ``ring_clk``'s registers in
``u_ring_node``, which meet hold there by 155 ps at SS and 119 ps at FF.

Memory BIST
-----------

#. Reset the TAP (6 ``tap_tck`` cycles).
#. Write TEST_CTRL with 011 (18 cycles) and read BIST_STATUS until bit 14 is
   set (30 cycles a read, one read with ``clk`` running).
#. Write TEST_CTRL with 111 (18 cycles). The BIST start rises.
#. Read BIST_STATUS until done is set (30 cycles a read).
#. Read pass, and if it is 0, the macro number and the address.

BIST start acts only on a rise seen after the key-clear flag and BIST select
are set, so you must set it in a write of its own after step 2. Counted in rising ``clk`` edges
after the TEST_CTRL update of step 3, the start passes the synchronizer on
edge 2 and the controller starts on edge 4. March C- then takes 10 operations
a word, one a cycle, over 8 x 256 + 2 x 64 words (21,760 cycles), and a drain
of 3 cycles sets done on edge 21,767 with pass set when no macro failed. That
is 21.8 us at 1.0 GHz, or 37 reads of 30 ``tap_tck`` cycles.

The controller stops at the first failing read, so a failing run ends early.
Its time depends on the fault. For a stuck-at-0 bit in word 200 of macro 5,
done is set on edge 13,976 with macro 5 and address 200.

The data background is solid, every bit of a word taking the same value.
The first March element writes every word, so BIST never reads a live key,
and at the end every macro holds the test pattern. To run BIST again, write 011 and then 111.
Do not clear BIST select between runs, because its fall resets the core and
clears the key-clear flag.

Leaving test mode
-----------------

#. Write TEST_CTRL with 000 (18 ``tap_tck`` cycles).
#. Wait at least 37 ``clk`` cycles before you offer traffic.
#. Optionally read BIST_STATUS (30 cycles), which reads all zeros.

Counted in rising ``clk`` edges after the update, test mode falls out of the
synchronizer on edge 2. The core reset register is set on edge 3, when the
qualified ``scan_en`` and the key-clear flag clear, and it releases on edge 35,
32 cycles later. ``in_tready``, ``ctx_ready`` and ``vrd_ready`` are low from
edge 3 until they rise on edge 37, and a beat or verdict taken on edge 3 is
lost in the reset. Every slot is then not valid, so the control plane must
install its sessions again. Flops without a reset keep their last scanned-in
value until functional traffic overwrites them.

The ring side is cleared as well, without ``ring_rst_n``. The test controller
pulses its ring clear on edge 3, which resets the ring node's request and
response state and the ring side of the register crossing at once and releases
them on the second rising ``ring_clk`` edge after edge 4. Flits keep passing
through the node meanwhile. A request for the node is passed on while the
clear lasts and answered with the error bit from then until the core reset
ends. A request outstanding when test mode falls is lost, with no response.

TAP reset
~~~~~~~~~

Test-Logic-Reset has the same effect as writing TEST_CTRL with 000, and it also
selects IDCODE. You can reach it in two ways:

* Five ``tap_tck`` cycles with ``tap_tms`` high, from any state. TEST_CTRL
  clears on the falling edge in Test-Logic-Reset.
* ``tap_trst_n`` low, with ``tap_tck`` running or stopped. The TAP state,
  the instruction, TEST_CTRL and BIST_STATUS clear as soon as ``tap_trst_n``
  falls. The TAP stays in Test-Logic-Reset for two rising edges after the
  release and follows ``tap_tms`` from the third, so give the six-cycle TAP
  reset after the release to reach Run-Test/Idle.

============================  ===================================================
State at the reset            Result
============================  ===================================================
Functional (TEST_CTRL 000)    The instruction becomes IDCODE. The core is not
                              affected.
Key clear running             Test mode falls and the core is reset for 32
                              cycles. The flag stays clear.
Test mode, flag set           The core is reset for 32 cycles and the flag
                              clears. ``scan_en`` is ignored from ``clk`` edge 3,
                              and the ports open on edge 37 as above.
BIST running                  BIST stops, the core is reset for 32 cycles and
                              BIST_STATUS reads 0. The macros hold part of the
                              March pattern.
BIST finished                 The core is reset and BIST_STATUS reads 0, so
                              read the result before you reset the TAP.
In Shift-DR or Shift-IR       The bits shifted so far are lost. The row for
                              the value TEST_CTRL held applies.
============================  ===================================================

Simulations of the netlist
--------------------------

Four simulations run these sequences on the scan-stitched netlist with the
SRAM simulation models (``make netlist-sims`` on the placement stage and
``make final-sims`` on the final netlist). Each prints the ``tap_tck`` and
``clk`` cycles of every sequence, checks the ``clk`` edge counts given above
by probing the test controller, and fails above 50,000 cycles of either clock.

=================  ==========================================================
Simulation         Sequences
=================  ==========================================================
Scan shift         TAP reset, IDCODE and BYPASS, test-mode entry, a flush
                   of L + 96 shifts on every chain, test-mode exit by a
                   TEST_CTRL write with a check that ``scan_out`` stays 0
BIST               TAP reset, entry with BIST select, BIST to done, exit by
                   a TAP reset through ``tap_tms``, once on good memories
                   and once with a stuck bit in word 200 of macro 5
Key clear          a session with an alert, entry, key flops read, unload,
                   exit by ``tap_trst_n``, a second session, entry, capture
                   of 64 cycles at 1.0 GHz with an install offered, unload
Four-state reset   the three resets from power-up, alone and together, on
                   the RTL and the netlist
=================  ==========================================================

The counts below were printed by the simulations of the final netlist of
run Repaired RTL pass. ``clk``
runs at 100 MHz in the scan shift simulation and at 1.0 GHz in the BIST
simulation. The key clear simulation runs it at 1.0 GHz for traffic and
capture and at 100 MHz otherwise.

================  ===================================  ===========  ========  ===============
Simulation        Sequence                             ``tap_tck``  ``clk``   Edge checked
================  ===================================  ===========  ========  ===============
Scan shift        TAP reset                            6            11
Scan shift        IDCODE read (0x17A11001)             37           74
Scan shift        BYPASS check                         24           48
Scan shift        test-mode entry                      48           96        flag 7, scan 8
Scan shift        shift, L + 96 = 1,342 cycles         671          1,342
Scan shift        test-mode exit by TEST_CTRL          37           74        ports open 37
Scan shift        whole run                            884          1,769
BIST, good        TAP reset                            6            120
BIST, good        entry with BIST select               48           960       flag 7
BIST, good        start and 37 reads to done           1,128        22,560    done 21,767
BIST, good        exit by ``tap_tms``                  6            120       ports open 37
BIST, good        whole run                            1,221        24,430
BIST, fault       start and 24 reads to done           738          14,760    done 13,976
BIST, fault       whole run                            831          16,630
Key clear         TAP reset                            6            120
Key clear         first entry                          48           96        flag 7, scan 8
Key clear         unload                               623          1,246
Key clear         exit by ``tap_trst_n``               19           38        ports open 37
Key clear         second entry                         48           96        flag 7, scan 8
Key clear         capture of 64 cycles                 3            65
Key clear         unload                               623          1,246
Key clear         whole run                            1,388        3,240
Four-state reset  whole run, RTL and netlist           59           1,179
================  ===================================  ===========  ========  ===============

The fault run of BIST has a stuck bit in word 200 of macro 5, and its TAP
reset and entry take the same cycles as the good run.

Known limitations
-----------------

#. A BIST start that rises before the key-clear flag and BIST select are
   both seen in the ``clk`` domain is lost. A single write of 111 from 000,
   or 101 followed by 111, never starts BIST. A write of 111 from 001 starts it
   only when the BIST select and BIST start synchronizers resolve on the same
   ``clk`` edge, which is not assured. BIST_STATUS then shows the flag but
   never done, and nothing reports the lost start. Follow the BIST sequence,
   which sets BIST select first and the start in a write of its own.
#. The BIST compare of each key and IV/H wrapper sees the macro's output
   ahead of the test-mode zeroing, and the wrapper's BIST port registers,
   compare registers and fail flag are scan flops. A scan pattern can load a
   wrapper with a BIST read of any word, and after two capture cycles the fail
   flag, which unloads like any other flop, tells whether that word is all
   zeros or all ones. This gives one bit per word and never the key itself,
   but it is a path from the key macros to the chains.
#. Only the key and IV/H macros are zeroed in test mode. A capture can load
   words of the record-state and TCP-state macros and of the inject buffers
   into scan flops, so an unload can show session state (sequence numbers and
   record positions) and buffered segment data. None of these macros holds key
   material.
#. The TAP serves the block's own test only. It has no boundary-scan register,
   every code other than the three listed selects BYPASS, and the manufacturer
   field of IDCODE is 0 rather than a JEDEC code.
