Physical implementation
=======================

Grossular-TAI is built from its RTL to GDS by ``make``, with Yosys for
synthesis and OpenROAD for every later stage. Each stage writes its own
database under ``build/flow`` and runs again only when the content of one of
its inputs changes, so you can restart the flow at the stage you changed. The
floorplan, the power grid and the clocking that the layout must meet are part
of *Grossular-TAI specification*. This guide covers how the flow reaches them.

Stages
------

===========  =====================  =================================================
Target       Database               What it does
===========  =====================  =================================================
synth        ``synth.v``            Yosys synthesis, flop names and vector ports
                                    kept, state encodings kept, clock gates
                                    instantiated, own don't-use list,
                                    parallel-prefix carries kept
floorplan    ``floorplan.odb``      frozen outline, macros placed by name, halos,
                                    pins by edge
pdn          ``pdn.odb``            rails, M5 straps, M8 and M9 mesh of both rails
taps         ``taps.odb``           well taps
scan         ``scan.odb``           flops swapped for their scan twins, the refused
                                    flops kept
place        ``place.odb``          timing- and routability-driven global placement
                                    at a target density of 0.50
stitch       ``stitch.odb``         16 chains by placement, lockup latches, chain
                                    file ``chains.txt``
repair       ``repair.odb``         a buffer at each input and output pin but
                                    the clocks', electrical and setup repair at
                                    SS and FF
cts          ``cts.odb``            clock tree, gates sized, chains ordered by
                                    leaf (``chains.txt`` again), setup repair,
                                    hold repair
grt          ``grt.odb``            global route, setup repair against its parasitics
hold         ``hold.odb``           hold repair against the global routes' parasitics
route        ``route.odb``          detailed route on M2 to M7
eco          ``eco.odb``            timing ECO on the extracted routed block
eco_delay    ``eco_delay.odb``      delay cells on paths that miss setup one
                                    flavour faster where hold allows
final        ``final.odb``          fill, final DEF and netlist
gds          ``final.gds``          stream-out with the cells' layouts
===========  =====================  =================================================

Synthesis keeps the RTL's encoding of every state register (``-nofsm``).
With Yosys's state machine recoding, the cutter's segment mode
(``u_cutter.seg_mode``, two bits) became a recoded register, and sign-off's
RTL check on the synthesis netlist of run Release pass (its floorplan
database, no scan yet) found 4,539 registers and 96 macro inputs not proved,
three of them reported as different: the same result as on that run's
routed and final databases. With the encodings kept, the same check on a
synthesis netlist of the same RTL passed, 7 of 7 items, with 16 of 62,797
compare points resting on 20,000 random cycles (89,143 cells against
89,097). The layouts of runs Release pass and Second release pass were built
before this change.

``make -k -j4 signoff`` runs every stage and then, side by side, the
sign-off command (whose figures it records in ``runs/signoff.csv``), the own
checks, the netlist simulations below, the hand-off views with their check,
and the layout picture. The sign-off command reads only the synthesis
netlist, the final database and the GDS, so it need not wait for the
simulations, which take about an hour one after the other.

Macro placement
---------------

The north row holds the two key macros as a facing pair and then the two IV/H
macros, because each pair's macros share their write data and their read data
meet in one multiplexer. The key and IV/H context ports are placed on the
north edge above their pair, and the other context and verdict ports west of
the row. No channel carries a blockage. Before run Paired north row pass each
key macro faced the IV/H macro of its slot half, and each write bit crossed
the row on M6.

The SRAMs' signal pins are 24 nm squares (36 nm wide on ``fakeram7_64x256``)
on M4 along one edge, under an obstruction that covers M1 to M4 of the whole
macro, so the detailed router reaches them only in M4 from outside the edge
or by a via up to M5. The floorplan stage places every macro once, by three
rules, and no later stage moves it:

* The centres of its pins lie on M4 tracks in y. The pins sit at 12 nm plus
  a multiple of 48 nm in the macro, so its y is a multiple of 0.048 um.
* The centres of its pins lie on M3 tracks in x at 0.081 um modulo 0.144 um.
  That phase leaves the nearest M5 track 21 nm from a pin's centre, so no M5
  track crosses a pin.
* The window along its pin edge, the pins' x range widened by 2.2 um on
  either side over the macro's height and its 2 um keep-out, meets no M5
  strap pair of the power grid.

The stage takes the first place east of the one asked that meets all three,
and the next macro of a row is placed from there, so the channels keep their
planned widths. The east strip is then 16.50 um wide, over its 15 um minimum.

The inject buffers' pair is the exception. Stepping east took
``u_sram_buf1`` 5.5 um past the north row's east end, which left 8.9 um of
row east of it after its keep-out, and the row cut drops rows under 14 um.
With no rows there, the placer put the buffers of the output pins on that
stretch of the east edge west of the macro or above it, up to 48 um from
their pins (107 of them over 20 um on the repaired database of run Two-site
padding pass), and the timing model, which leaves out the resistance of that
wire, read those outputs' clock-to-output up to 10.3 ps early (run Second
release pass). The stage now asks the pair further west until
``u_sram_buf1`` ends no further east than the north row, and stops with an
error unless the rows east of it fill the macro's height (173 rows, against
0 before). On the repaired database of run Delay cell pass every output's
buffer stands within 3.0 um of its pin.
The stage's log lists each macro's place and the one asked, and the
floorplan check holds the placed database to the same rules.

Each rule comes from a refusal of the detailed router. In run First routed
pass it found no path to 27 pins of the three R0 SRAMs (DRT-0255), and in
run Second route attempt to 17 pins of the two whose edge lay 1 um from a
strap pair with an M5 track across their pins. Across the later rebuilds
every macro that stopped the router had an M5 track across its pins, and
none of those that routed had one. With its pins between the M4 tracks
the router reached two pins by a via on an M5 track 3 nm outside the pin and
then refused the connection (DRT-0206), and its log warned that every macro
pin lay off the routing grid (DRT-0418, DRT-0419). The strap window comes
from ``u_sram_rec1``, whose edge lay 0.06 um from a strap pair and which
stopped the router on 11 pins. Until run Third routed pass the route stage
put these right after global routing, by moving the macros up to 0.072 um and
cutting the M5 straps and their vias out of the windows. It no longer does
either, so the global routes, the extracted parasitics and the ECO stage see
the same macros and the same grid as the router. Whether the router now
reaches every pin has to be shown by the next route.

Power grid
----------

The power grid stage lays M1 and M2 rails, M5 straps (a VDD and a VSS strap
of 0.216 um, 0.072 um apart, every 5.4 um) and a mesh of both rails on M8
and M9 over the whole core, a 1.6 um strap of each rail every 6.25 um,
joined to the M5 straps by a via stack at every crossing, with the cut
pitches that the deck needs on V5 to V8 and at most four cut rows from M5
to M8. With the rows unlimited the stack's M6 pad spanned the 1.6 um M8
strap, and sign-off's deck found 781 such pads over M6.W.2's 0.64 um on the
routed layout of run Leaf-ordered chains pass; four rows give 0.396 um pads
(in the flow since that run, not yet run). M6 and M7 carry no supply. The
stage fails if any supply shape lies on M5 in an SRAM pin edge window.

``make ir-estimate`` runs OpenROAD's static drop analysis on the placed
database at TT. It feeds each rail at the sign-off configuration's bump
points (``scripts/bump_sources.py`` generates them from the mesh), gives M8
and M9 the extraction rules' resistance, solves each rail once with the
macros' power and once without, and scales the logic's share to the 117 mW
of the sign-off power analysis, since OpenROAD's own power of the logic is
far lower. It prints the worst drop of each rail and its place. It is an
estimate for comparing grids before routing; the sign-off ir check on the
routed block is the judge. Runs Mesh grid pass and Keep-out grid trial give
its figures for the grids tried, and none meets 2.4% on both rails on the
estimate. The denser M5 grid of run Keep-out grid trial lowered the drop but
its via stacks through M6 raised the global route's overflow on M6, the only
horizontal layer over the macros, and it was taken back.

Clock tree
----------

The tree is built by OpenROAD's tree builder with LVT buffers (BUFx24 at the
root, BUFx12f, BUFx8 and BUFx4f below), clusters of at most 20 sinks and
40 um, and the clock wires estimated on M5. The router later takes the clock
nets on M4 to M7. The platform's default estimate is for a far more
resistive layer, which makes the builder insert buffers far too often.

Every clock gate with more than 24 sinks is split into copies of about 16
sinks each, grouped by place, each copy an ICGx2 at the centre of its group
with the same enable, test enable and clock. A group that spans more than
30 um (half-perimeter) is halved across its longer side until no part does,
and so is a gate of fewer sinks that spans more. Since the gates drive their
registers directly, the wire of the gate's net sets the edge at its far
registers: at a span of 60 um the tree stage of run Leaf-ordered chains pass
read up to 73.0 ps of clock pin slew at TT on 23 pins, against sign-off's
60 ps, where the SS figure was 78.1 ps. The 30 um span is in the flow since
that run and has not yet been run.
A gate of several hundred sinks would sit at the root of a deep subtree,
where its enable loses the whole subtree's delay, and registers strung along
a die edge, as those of the context port are, would share one copy with a
slow clock edge at the far ones.

The builder builds the tree of the clock ports' nets alone (``clk``,
``ring_clk``, ``tap_tck``), so every clock gate and gate copy drives its
registers directly. Until run Leaf-ordered chains pass the builder also built
a tree under each gate net: a root buffer and two branch buffers, all BUFx24,
under each of about 1,000 nets of at most 16 registers. Those 3,000 buffers
(0.44 um2 each, larger than the flops that they clocked) lay in the densest
logic, and the tree stage raised the utilization of the centre's 25 um
squares from 64% to 86%. Each gate is now sized for its load instead: while
the slowest of its register clock pins sees more than 70 ps of slew at SS,
it takes the next of ICGx2, ICGx3, ICGx4, ICGx5 and ICGx8DC. The same load
gives about two thirds of that slew at TT, under sign-off's 60 ps.

The gates' clock pins are the sinks of the builder's macro tree, whose
leaves are clusters of at most 8 gates within 20 um (the builder's default
is 50 of each). A gate whose clock pin still sees more than 60 ps at SS
afterwards, because the builder left it on an upper branch, is grouped with
its neighbours on that net, at most 8 within 20 um, and each group gets a
BUFx12f at its centre fed from the net. A branch buffer with at least three
loads that stands more than 30 um from their centre is moved to it, twice,
so that a parent follows its moved children. Where a point of the H-tree
falls on a macro, the builder's buffer lands well away from its branch: on
the placement of run Paired north row pass the level-5 buffer over the key
pair's channel sat 106 um from its 12 leaf buffers (245 ps of slew at them,
129 ps in the leaf below), and the level-4 buffer of the context port's
gates 99 um from its 33 loads (480 ps at the gates' clock pins). Those were
the late leaves of the key pair's channel.

After the tree is built, every branch buffer of the builder's that drives more
than eight clock buffers gets the root buffer's master (BUFx24). The builder
drives wide branches with one BUFx8; in run Balanced tree trial one drove 19
leaf buffers and a dummy load (74 fF, 128 ps slew, 91 ps), and the worst
setup path launched below it 86 ps after its capture. Run Mesh grid pass
swapped 30.

Then the gated and the free branches are balanced at SS
on the estimated wires. The mean arrival of each gate's registers is compared
with the mean arrival of all registers of its clock. A gate whose registers
are more than 10 ps early gets a line of BUFx4f in front of its clock pin,
one buffer for each 20 ps. A gate whose registers are more than 10 ps late
is left as built and counted. Until run Leaf-ordered chains pass such a gate
had its clock pin moved up the tree to the net whose arrival was nearest the
one wanted, but that net's buffer could lie far from the gate: 47 gates of
the context port so moved hung on one level-4 net of 172 fF, their delay rose
to 175 ps at FF and their registers came later still (hold -167 ps at FF on
the context port's inputs before repair). This runs twice, the second time for what
the first left. Port registers are ordinary sinks of the tree, so the
registers of every interface sit on the builder's leaves or on balanced gate
copies.

The ten SRAM clock pins are taken off the clock net before the tree is built,
because the builder would otherwise give them a tree of their own. Afterwards
each SRAM gets its own BUFx12f beside its clock pin, driven from the register
tree two levels above the leaf nearest the pin. The SRAM is then clocked a
little ahead of its registers, which eases the 50 ps hold time of its inputs.
*Grossular-TAI specification*, Clocks and modes, counts this lead apart from
the skew and bounds it.

The ring clock's tree is small and would reach its registers about 400 ps
before the core clock reaches its. In shift the tester drives both clocks and
the paths between them are timed together, so a line of BUFx4f is put between
the ``ring_clk`` port and its root buffer until the ring registers' mean
arrival at SS matches that of ``clk``. The TAP clock is left as built,
because no mode checks hold between ``tap_tck`` and another clock.

Then every chain is ordered again by leaf. The stitch stage strings each
chain through its stripe of the placement before the tree exists, so in run
Paired north row pass 14,542 of the 19,919 chain links joined flops on
different leaves, and those links took 12,741 of the 18,216 hold buffers
(same-leaf links took 109). The tree stage walks each chain from its
``scan_in`` port in the database, keeps its flops, its lockup latches and
its clock order, groups each clock's flops by the net at their clock pins
(the leaves in the order of their flops' mean place in the old order, each
leaf's flops in the old order), connects the scan inputs, the lockup latch
and the tail again, removes the buffers left without load, and writes
``chains.txt`` again, which the chain check then reads against ``cts.odb``.
No chain ends on a synchronizer's first stage.

Setup is repaired first, then hold at SS and FF with a margin of 5 ps. Hold
repair runs with ``scan_en`` free and with the crossings between ``ring_clk``
and ``clk`` timed, as the shift mode times them, so that the scan shift paths
and the paths of ``scan_en`` into both clocks' registers are repaired
together with the functional ones, and it may use the HB delay cells, which
are kept out of every other step. OpenROAD's hold repair takes its buffer
from a pruned list that keeps only the least leaky threshold voltage, and the
HB cells exist only in LVT, so up to run Two-site padding pass it never used
them: all of that run's 6,144 hold buffers were BUFx2 RVT, about 15 ps a cell
at FF. Each stage therefore turns buffer pruning off just before its hold
repair, its last repair (``allow_hold_delay_cells`` in
``flow/clock_rules.tcl``), and the repair takes HB4xp67, the buffer with the
most hold delay per area. On the placement of run Two-site padding pass the
clock tree stage then inserted 2,852 hold buffers, all HB4xp67, against
5,416 BUFx2 before.

The constraints reference every port delay to one register clock pin, the one
that ``at_mean_arrival`` finds nearest the registers' mean arrival in the
session that reads them. Sign-off reads them in a session of its own for each
mode and corner, and the pin that it takes there need not be the flow's: it
can lie anywhere in the spread of the registers' arrivals (the run record
*Repaired RTL pass*, Sign-off). Since that pin cannot be known in the flow,
every hold repair and every hold figure of the clock tree, hold and ECO
stages, and the threshold voltage swaps, time the ports from the bounding
registers instead: ``read_tree_sdc`` records the port delays as the
constraints set them, and the hold view (``shift_hold_view`` in
``flow/clock_rules.tcl``) sets them again with every input delay referenced to
the register clock pin of its clock that arrives first, and every output delay
to the one that arrives last, at SS and FF; no pin that sign-off can take
makes the ports' hold harder. The stage logs name the two pins of each clock
(``Ports:`` lines).

``make clock-report`` reads ``cts.odb`` in func at SS, FF and TT and in shift
at SS and FF, and prints the arrivals of each clock's registers and SRAMs, the
register on a port path farthest from the mean arrival, the largest clock pin
slew, the worst slacks, hold between ``ring_clk`` and ``clk`` both ways, the
worst scan output hold, and in shift the worst setup and hold of ``scan_en``
into each clock.

Routing
-------

The global route stage first buffers the qualified scan enable. The
functional constraints, which the stages read, hold ``scan_en`` at 0 by case
analysis, so no earlier slew repair sees its net of about 21,000 scan enable
pins, and the stage repairs it with ``scan_en`` free.

The repair stage puts a buffer at each port's pin with ``buffer_ports``,
which leaves out a port whose net the constraints hold constant: ``scan_en``
and the 16 ``scan_out`` ports, which the scan output gate drives from the
qualified scan enable. The stage therefore gives every port that still meets
anything but one buffer (the clocks aside, which meet their tree's root
buffer) a BUFx4f by ``insert_buffer`` at its pin, and stops if a port is left
without one.

Signals are routed on M2 to M7, with clocks on M4 to M7. Power is on M1 and M2
(rails), M5 (straps) and M8 and M9 (the mesh). Global routing
keeps 35% of M2's tracks and 20% of the other layers' for the detailed
router. It runs with congestion allowed, so that a congested block still
reaches the detailed router, and the final congestion report in the stage's
log gives the overflow that the runs record. ``build/flow/reports`` keeps the
congestion map. The stage repairs setup against the global routes'
parasitics. Hold is repaired in a stage of its own, ``hold``, which reads the
global-routed database, repairs hold at SS and FF against the global routes'
parasitics with ``scan_en`` free, the crossings between ``ring_clk`` and
``clk`` timed and the HB delay cells allowed, legalizes
and routes the changed nets again incrementally. It takes about 35 minutes at
4 threads; in run Third routed pass it inserted 7,741 buffers and took hold
from -97.2 ps to -14.1 ps, for setup -107.3 ps to -111.6 ps. An earlier
attempt at the same repair inside the global route stage had run over 40
minutes without finishing, which is why it is a stage that can be restarted
on its own.

The clock tree and hold stages legalize the hold and input buffers with two
sites of padding on each side. The key ports sit 66 to a 14 um stretch of
the north edge, and each has an input buffer, a hold chain of about eight
buffers and a write gate. Unpadded, these filled a 14 x 11 um box there to
82% of its area, and the detailed route stalled in it at about 1,900
violations (run Stopped clean pass). One site left it at 76% (run One-site
padding pass), and two sites bring it to 68% (run Two-site padding pass),
where run Release pass routed. The padding costs hold at global route
(-40.2 ps against -12.0 ps with one site), which the hold stage and the ECO
stage repair.

The detailed router ends after its iteration numbered ``DRT_ITERATIONS``
(its ``-droute_end_iter``, counted from 0), a make variable that is part of
the route stage's key, 30 by default. It stops sooner once no violation is
left. With the congested placements before run Paired north row pass the
initial route alone took 53 to 59 minutes at 12 threads and left 52,698 and
65,852 violations, mostly end-of-line, spacing and shorts on M2 to M4 in the
logic between the macro rows, and the first search and repair iteration
grew to 46.2 GB, beyond the machine's 47 GB. Run Paired north row pass left
58,120 after its initial route, where the tree stage had taken 25 um squares
to 80% to 89% of their free area. Once the gates drove their registers
directly and the chains followed the leaves (run Leaf-ordered chains pass,
no square over 62% after the tree stage), the initial route took 16 minutes
and left 38,545, and the router reached no violation after its 17th
iteration, 48 minutes in all at 12 threads, peaking at 44.05 GB. The route
stage runs with nothing beside it: its iterations leave 3.5 to 4 GB of the
machine's memory free.

The ECO stage extracts the routed block and repairs slew, capacitance,
setup and hold on the extracted wires. The nets that the repair creates or
changes are timed on the placement's estimate, and each repair works to a
margin, because the route that follows gives every net new wires: setup to
30 ps, hold to 8 ps, slew and capacitance to 20% under their limits. Hold
is repaired with the scan enable free and with the crossings between
``ring_clk`` and ``clk`` timed as the shift mode times them. Before commit
``3ad9f8f`` the repair left those crossings out, and on the final layout of
run Load split pass sign-off found two of them short in shift, -41.5 ps at
SS and -19.4 ps at FF (``u_csr_sync.core_ack_reg`` into
``u_ack_sync.sync_stage1_reg``, and ``core_error_reg`` into
``ring_rsp_error_reg``): on that layout ``ring_clk`` reaches its registers
at 415.7 ps at SS, 42 ps after the mean of ``clk``'s, and the swaps after the
route can make no cell on those paths slower. With them timed, the repair on
the same routed database put one HB4xp67 on each path, and they read +8.2 and
+17.4 ps at FF on the repair's own view (a session at 4 threads; that
repair's route has not run). In run
Buffered ports pass, with a setup margin of 10 ps and the flow's hold margin
of 5 ps, the repair met +10.1 ps of setup, +5.0 ps of hold and no slew miss
on its own view, and the new route then read -14.2 ps, -2.0 ps and 32 pins
over the slew limit (worst 364.4 ps, 14% over). A hold margin of 15 ps put
6,921 endpoints of the routed block of run Release pass under it, and the
repair stopped at its cap of new buffers (RSZ-0060, 2,324 inserted), which
ended the stage. Should the cap be reached again, the buffers stay and the
stage goes on with the misses that are left.
Only the new and resized cells are legalized (a cell is kept in place only
when its place and master are unchanged). The repair session then routes the
whole block globally and writes ``eco_groute.odb``. A second session, at the
route stage's thread count, destroys every signal wire and routes the block
again in detail from those global routes, as the route stage does, and a
third session extracts the result and prints its slacks.

Two sessions then split the nets that the new route left over the slew
limit (``flow/eco_split_plan.tcl``, ``flow/eco_split.tcl``). Such a net is
one whose far loads hang on a long wire, which a faster driver does not
mend: in run Delay cell pass one net, a BUFx24 SL driving 45 loads over
63 um, was left with its 10 farthest loads at 320.9 to 326.9 ps against
320, and the 12 setup misses that the run kept after its swaps all ran
through it (100.6 ps of wire delay, then 107 ps in the OA211x2 behind it).
The first session reads the block on extracted wires and, for each such
net, parts its loads into two clusters, one held at the driver and one
that moves to the centre of the loads nearer to it than to the driver. When
that centre lies 20 um or more from the driver, it plans a BUFx4f SL half
way from the driver to it, so that the driver and the buffer each drive half
the length (the delay of an unbuffered wire grows with the square of its
length), and it writes no database. The second adds the
buffers, moves the far loads onto them, legalizes the new buffers alone
(every other cell locked), routes the split nets globally in the incremental
mode, and then routes the whole block in detail again from its guides, as
the route before it does, and writes the database. A detailed route of the
split nets alone inside the routed block stopped in run Load split pass with
DRT-1231 (a scan enable pin without access point on a net that it had not
touched), having read 42.4 GB at 40% of its first pass. The sessions print
each net that they do not split, and why.

A fifth session extracts the block again and mends what is left by swapping
cells between the L, R and SL flavours of one cell (``flow/eco_vt.tcl``). The
flavours of a cell have the same LEF but for their implant layers, so a swap
moves no cell, keeps every wire, and leaves the extracted parasitics valid.
Clock gates, latches, hold cells and the cells of the clock network are left
alone, and flip-flops too except as the driver of a net over the slew limit.
Hold is read with the scan enable free and with the crossings between
``ring_clk`` and ``clk`` timed, which the functional constraints leave
untimed and the shift mode times (*Grossular-TAI specification*, Clocks
and modes): in run Release pass sign-off found the one hold miss, 0.2 ps at FF,
on such a crossing in shift mode, which the stage had not timed. In rounds,
each on the extracted wires:

* setup: every cell on a path that misses at SS goes one flavour faster
  (R to L, L to SL) where hold through the cell keeps 10 ps;
* hold: every cell on a path under 2 ps goes one flavour slower where setup
  through it keeps 20 ps;
* slew: the driver of each net with a pin over the limit, a flip-flop
  included, goes one flavour faster where hold through it keeps 10 ps; the
  session prints each driver that stays, and why. In run Release pass the
  three pins left over the limit were on one scan net, driven by a
  flip-flop's output over about 105 um.

The session prints the slacks after each round and writes the list of
swaps. A last session (``flow/eco_swaps.tcl``) puts them into the routed
database, checking that each new master has the old one's size, and reads
no parasitics: extraction re-encodes the wires of the database that it
reads (on the routed database of run Release pass, a DEF written after
``extract_parasitics`` keeps 1,393 of the router's 194,871 patches, which
widen wire ends around vias),
and in that run the database written from the extraction session streamed
to a GDS that sign-off's DRC and LVS checks failed (below).

A last step (``flow/eco_delay_plan.tcl``) takes the delay cells that the
hold repairs put in (HB*), which the swaps above leave alone. On the swapped
block, with the fifth session's extracted wires, each delay cell on a path
that still misses setup at SS goes one flavour faster where hold through
it, in the hold view, keeps 10 ps; the step prints the slacks and the hold
view's misses before and after. Such a path is an input path whose hold
repair was made against the first-arriving register while its setup is
timed from a later one. On the swapped block of run Port reference pass it
swapped the three HB4 cells of ``vrd_alert[5]`` into
``u_verdict.main_desc_q[5]_reg`` to SLVT and took setup from -25.4 ps to
+0.7 ps, hold unchanged. Its swaps go into a copy of the database,
``eco_delay.odb``, in a session that reads no parasitics
(``flow/eco_delay_write.tcl``), and the final stage reads that copy.

Each of these choices replaced one that failed on this block:

* Routing only the changed nets inside the routed block outgrew the machine
  in run Leaf-ordered chains pass: 49 GB in the repair's session, and alone
  41.5 GB at 20% of the first pass at 12 threads (20.8 GB at 10% at 6
  threads), where the route stage needs 26.8 GB, before the kernel stopped
  it.
* With no source of estimates OpenROAD times a new net with no wire at all
  (EST-0027). In run Leaf-ordered chains pass the repair met setup at
  +0.14 ps, and after the new route a clone that it had placed 30 um from its
  driver gave -49.4 ps, and 35 pins of its new wire buffers broke the slew
  limit.
* With the global routes as the source, ``repair_timing`` crashed (signal 11)
  in its first pass on the routed database of run Leaf-ordered chains pass.
  With the placement's estimate inside an incremental global route it
  stopped on GRT-0703 in the first ECO attempt of run Buffered ports pass.

With nothing to repair the stage passes the routed database on unchanged.
``make final`` takes the delay cell step's copy of the ECO stage's
database; ``SKIP_ECO=1`` fills and streams the routed database without
either.

Hand-off views
--------------

``make views`` writes the views that *Grossular-TAI integration notes*, Hand-off
views, lists. It runs one OpenROAD session for the abstract, one for the
chain definitions and, for each of SS and FF, one that extracts the corner's
SPEF and one that writes its timing model from that SPEF. The extraction
session stops if any signal net of the final database has no routed wire,
because the extractor would leave such a net out of the SPEF with only a
warning. The chain session walks every chain of the stitch stage's
``chains.txt`` through the final database and stops if a chain no longer runs
in the stitched order.

``write_timing_model`` takes about a minute at each corner on the 119,000
instances of the clock-tree-stage database, and a whole corner session about
two minutes at 4 threads. On that database, with placement estimates for
parasitics, the view check showed why the models are written as they are.
An SS model written with the input drivers kept was off in 4,512 arcs, by up
to 34.5 ps. An FF model written with both corners loaded had every
clock-to-output arc at about the slow figure, up to 299 ps late, although its
setup and hold arcs were right.

Own checks
----------

These scripts are the project's own. Each fails with a message on a bad
input, as ``tests/checks`` shows.

==========================  ================================================
Script                      Rule
==========================  ================================================
``check_floorplan.tcl``     macro places and orientations, keep-outs, pin
                            sides, routing layers
``check_utilization.tcl``   starting utilization within 0.5 points of 56%
``check_slvt.tcl``          at most 28% of instances SLVT
``check_chains.tcl``        16 chains within 1% of one another, every scan
                            flop on one chain, refused flops off them,
                            lockup latches at clock changes, no chain ending
                            on a synchronizer's first stage
``check_hold_buffers.tcl``  hold buffers under 8% of the cell area
``check_clock_tree.tcl``    insertion delay and skew of each clock at one
                            corner, against the limits of the clocking section
``check_views.py``          every view present and newer than the final
                            database, LEF pins on the edges of their groups,
                            and the timing models' setup, hold and
                            clock-to-output arcs within 10 ps of the block's
                            own timing at each corner
==========================  ================================================

``make check-views`` runs ``check_views.py`` after timing the final database
at SS and FF with each corner's SPEF, in four OpenROAD sessions of one thread
(two halves of the ports at each corner). The block is timed as the model is
written: with no input drivers, port delays or derates, each input launched at
its clock's edge, and 10 fF on every output, the constraints' port load, at
which the clock-to-output tables are read. The check fails on a missing or
stale file, a port, pin or arc that is in one of the two and not in the other,
a line it cannot read, or a difference of more than 10 ps. That tolerance is
the hold uncertainty that the constraints give every clock, so a model error
within it is covered at the top as long as the top carries the same
uncertainty. ``tests/checks/run.sh views`` shows it failing on a copy of the
views with a pin moved to the wrong edge, the slow clock-to-output in the fast
model and a hold arc dropped. The check took about 11 minutes on the
clock-tree-stage database, nearly all of it in the inputs, where each edge of
each input needs a timing search of its own.

The block is one flat level, so flat timing across a hierarchy of hardened
blocks does not apply. The SDC sets no slew limit on clock paths, so the flow
has no own clock slew check. The sign-off command's clock checks hold the
clock pin slew to its own limit.

Netlist simulations
-------------------

Four short Icarus simulations run on the final netlist (``make final-sims``),
each under 50,000 cycles: a shift through all 16 chains with an alternating
flush while the qualified scan enable stays high, BIST on good memories and
with a stuck bit that must be named by macro and address, the key flops
reading zero after test-mode entry, after a TAP reset and re-entry and with
``ctx_valid`` high during capture, and a four-state reset after which no
control output is unknown.
