# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Routed layout of run Release pass](runs/layout.png)

The filled, routed layout of run [Release pass](runs/release_pass.rst), the release run of 1.0, built by `make signoff` in a clean checkout (stages to the detailed route with the files of commit `5b8d5f4`, the ECO stage and everything after it at commit `1579f4d`): the key macros as one facing pair and the IV/H macros as the next in the north row, the state macros south-west, the inject buffers south-east.

## Status

**Release 1.0 is the layout of run [Release pass](runs/release_pass.rst) (commit `1579f4d`), and it is not signed off.** Its `signoff` run ends SIGNOFF FAIL: rtl, routing, drc and lvs fail, slack and electrical are open, and clocks failed only on a stale pending row (now removed). The checks that fail, with their figures, stand in `signoff/pending` and in the run's record:

- DRC, LVS and routing: the routing check finds about 12,900 corner spacing and end-of-line markers on M2 to M6, and notes that no wire has a patch. The GDS misses 15 wire pieces of the database on M2, and breaks V1 enclosure by M2 31,211 times and the M2 and M3 corner spacing 3,365 times in the windows drawn. In this run, and in no earlier one, the ECO stage wrote the routed database from a session that had extracted it, and extraction re-encodes the wires (on the routed database, a DEF written after the extraction keeps 1,393 of the router's 194,871 patches, which widen wire ends around vias). Sign-off's routing check names the cause: extraction drops the patches, so the database must be written before it. Commit `c1cf847` writes the swaps in a session of its own; it has not been run.
- The RTL check: 4,539 registers and 96 macro inputs of the final netlist are not proved equal to the RTL (3 differ, 15 undecided, the rest unmatched). 173 RTL registers and 105 netlist registers have no partner. The same check passed on run Buffered ports pass. On this netlist the equivalence check from synthesis to the final netlist passes, and so do the 24 gate-level runs. The cause has not been found.
- The views' check: one clock-to-output arc (`out_tdata[166]`, whose buffer stands 48 um from its pin beside an inject buffer macro) reads 10.3 ps early in the FF model, against a tolerance of 10 ps.
- Slack: setup is met at SS in every mode. One hold endpoint of 64,938 misses by 0.2 ps at FF in shift (`u_csr_sync.ring_wdata[12]_reg` to `acc_wdata[12]_reg`, where shift times `ring_clk` and `clk` together).
- Electrical: 3 pins over the 320 ps slew limit at SS, worst 338.3 ps.
- Passed: clocks (port register skew 43.1 ps at SS, clock pin slew 56.6 ps at TT), ir (VDD 1.51%, VSS 1.25%), power, sdc, constrained, exceptions, macros, corners and the rest.

Against run Buffered ports pass, the ECO stage now repairs to margins and ends with threshold-voltage swaps that move no cell and no wire. After its new route the block read -49.2 ps of setup, +0.1 ps of hold and 3 slew pins, and one round of 75 swaps took setup to +3.1 ps. The figures below are sign-off's where the table says so, and the flow's own or the own checks' otherwise.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Through traffic | 1 beat per cycle (1,000 beats per kcycle) | 1,000 | bench `workload` (`e2a0f68`) |
| Through latency | at most 9 cycles | 9 | bench `workload` (`e2a0f68`) |
| Alert interval | at most 64 cycles (`GHASH_DIGIT` 16 to 64) | 51 at `GHASH_DIGIT` = 16 | bench `workload` (`e2a0f68`) |
| Core clock at SS | WNS no worse than -50 ps after placement | -1.9 ps after repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Size | at most 175,000 cells (twice the 86,551 of synthesis) | 110,761 instances in the final database (own SLVT count); synthesis gave 89,097 cells; sign-off's size check passes | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Die area (goal) | at most 59,838 um2 | 59,837.6 um2 (308.664 x 193.860 um, frozen) | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Starting utilization | 56% | 56.07% of the core before taps in the floorplan stage; 56.37% with taps after placement (own check) | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| SLVT share | at most 28% of instances | 1.7% (1,918 of 110,761) in the final database | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,244 and 1,245 flops, 6 lockup latches, ordered by clock leaf; the chain check passes | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Hold buffers | under 8% of cell area | 3.06% (7,319 buffers) in the final database | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Clock tree | insertion at most 650 ps, skew at most 150 ps | final layout, extracted: `clk` 342.6 to 411.7 ps, skew 69.2 ps at SS, 54.0 ps at FF; the own check passes | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Port register skew, clock pin slew | 50 ps; 60 ps at TT | sign-off on the final layout: `clk` port register skew 43.1 ps at SS and 34.4 ps at TT, clock pin slew 56.6 ps at TT; passes | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Setup after the clock tree | closed at SS | sign-off on the final layout: met at SS in every mode (the flow's extraction: +3.1 ps) | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Hold after the clock tree | closed at SS and FF | sign-off on the final layout: met at SS and FF in func, capture and bist; in shift at FF one endpoint misses by 0.2 ps (not met) | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Global route | no overflow | no overflow, 21 minutes with the stage's repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Detailed route | no violation | the router's own count: none after 10 iterations (77 minutes at 12 threads, 43.6 GB peak), and after the ECO stage's route none after 19 (95 minutes, 44.2 GB); sign-off's DRC and LVS checks fail on the GDS (see Status) | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Static IR drop | 2.4% per rail at peak load | sign-off on the final layout: VDD 1.51%, VSS 1.25% at 115.2 mW; passes | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Test sequences on the final netlist | each under 50,000 cycles | scan shift 1,767 `clk` cycles (883 `tap_tck`), BIST with good memories 24,430, BIST with a stuck bit 16,630 (names macro 5, address 200), key clear 3,241, four-state reset 1,179; all pass | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Mutants | 26 of 30 and 14 of 20 caught | sign-off's mutants check passes in this run; 30 of 30 and 15 of 20 at `--only mutants` (`f82c329`; `--seed 2`: 28 and 18, `--seed 3`: 30 and 18, both with the bench of commit `27dcf03`) | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Coverage | 90% of lines and branches | sign-off's coverage check passes in this run; 99.6% and 97.7% at `--only coverage` (`f82c329`) | [Release pass](runs/release_pass.rst) (`1579f4d`) |
| Whole `make signoff` | about six hours from a clean checkout | 4 h 20 min from synthesis to GDS (stage times, without the ECO stage's first attempt of 17 minutes), then about an hour for the own checks, simulations, views and the start of sign-off side by side; sign-off itself took 3 h 37 min at 6 jobs, most of it in its timing and constraint checks | [Release pass](runs/release_pass.rst) |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size, a testbench whose twelve runs pass on the RTL and on both netlists, constraints for the four modes, placed timing within the target, scan chain stitching and the chains' order by clock leaf, the frozen outline and the macro positions decided in the floorplan stage, a global route without overflow, detailed routes that the router ends with no violation, a buffer at every port, the hold buffers well under their limit, the clock tree's skew and insertion on the routed wires, sign-off's clocks and static drop checks, setup at SS in every mode on sign-off's timing, the final-netlist simulations, the test procedures (*Grossular-TAI test procedures*), the integration notes (*Grossular-TAI integration notes*), `make views` from the final database, and release 1.0 from run Release pass. What is open: sign-off's DRC, LVS, routing and RTL checks on the release layout (see Status), hold in shift by 0.2 ps on one endpoint, the 3 slew pins at SS, the views' check (one arc 10.3 ps early), a rerun of the ECO stage with the swaps written apart from the extraction, and the rest of `signoff/pending`.

The test procedures list five known limitations of the frozen RTL, among them a BIST start that is lost unless BIST select is set first, and a one-bit path from key material to the scan chains through the BIST compare of the key and IV/H wrappers, which reveals whether a chosen key word is all zeros or all ones (*Grossular-TAI test procedures*, Known limitations).

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which judges every check of the block), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with the `cryptography` package, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, checks that the generated cases are reproduced, runs the unit testbenches, runs `signoff run signoff/grossular_tai.toml --only lock,design,bench,coverage,mutants`, takes the design through global placement with its checks, runs `signoff run --early` on the placed database, stitches the chains with their check, and shows that every check of the project's own fails on a bad input. It ends with a line of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `stitch`, `repair` | one flow stage each, rerun only when the content of an input changes |
| `make cts`, `grt`, `hold`, `route`, `eco`, `final`, `gds` | clock tree, global route with setup repair, hold repair on the global routes, detailed route (`DRT_ITERATIONS`, 30 by default: the router stops sooner once no violation is left), timing ECO, fill and the final views, and the GDS; `final` takes the ECO stage's database unless `SKIP_ECO=1` |
| `make ir-estimate`, `make clock-report` | OpenROAD's static drop estimate on the placed database; the clock figures of the tree stage in func and shift |
| `make timing` | placed timing of the at-speed modes at SS, and the SLVT share |
| `make final-checks`, `make final-sims` | the own checks and the test simulations on the final database and netlist |
| `make signoff` | everything to GDS, the own checks and simulations, the hand-off views, then `signoff run` recorded in `runs/signoff.csv` |
| `make views`, `make check-views` | the hand-off views under `build/views`; their check against the floorplan's pin edges and the block's own timing at SS and FF |
| `make netlist-sims` | scan shift, BIST, key clear and four-state reset on the stitched netlist (about 45 minutes) |
| `make unit`, `make cases`, `make model` | unit testbenches, generated test cases, Murphi models |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/`, `tests/` | the top-level testbench, generated cases, unit testbenches, netlist testbenches and bad-input tests |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | the SDC of each mode and the common clock and port files |
| `flow/`, `scripts/` | the Yosys and OpenROAD stages and the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, integration notes, test procedures, physical implementation, design review, verification and protocol models |
| `runs/` | the table of runs and the record of each run that decided something |
