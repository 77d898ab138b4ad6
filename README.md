# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Routed layout of run Load split pass](runs/layout.png)

The filled, routed layout of run [Load split pass](runs/load_split_pass.rst) (commit `0cd0b4b`): the key macros as one facing pair and the IV/H macros as the next in the north row, the state macros south-west, the inject buffers south-east with rows east of them for the output buffers.

## Status

**Release 1.0 is the layout of run [Second release pass](runs/second_release_pass.rst) (commit `85390c5`), and it is not signed off.** On it sign-off's RTL check fails (4,539 registers and 96 macro inputs of the final netlist not proved equal to the RTL, because synthesis recoded the state register `u_cutter.seg_mode`), and the views' check of the project's own fails on one arc (the clock-to-output of `out_tdata[166]` 10.3 ps early in the FF model, against 10 ps); every other check of the `signoff` command passed on it.

**The newest layout, run [Load split pass](runs/load_split_pass.rst) (commit `0cd0b4b`), is not signed off either.** It is built from the synthesis that keeps every state encoding (commit `42545f4`) through the flow of commit `c396916` and the ECO stage's load split (commits `4fe52d2` to `a62f06a`). Sign-off ended SIGNOFF FAIL on one check, slack (hold in shift mode); its other 27 checks passed, the RTL check among them. On that layout the RTL check passes (7 of 7), the views' check passes (every clock-to-output arc within 0.91 ps at SS and 0.85 ps at FF, setup and hold arcs within 0.01 ps, every LEF pin on its edge), the own checks pass, and the four final-netlist simulations pass. Open items, with their figures, stand in `signoff/pending`:

- Hold in shift mode (sign-off's slack check, 81 of 84 items): two crossings from `clk` into `ring_clk` registers miss, `u_csr_sync.core_ack_reg` into `u_ack_sync.sync_stage1_reg` by 41.5 ps at SS, 27.4 ps at TT and 19.4 ps at FF, and `core_error_reg` into `ring_rsp_error_reg` (2 endpoints at SS and FF, 3 at TT). `ring_clk` reaches its registers 42 ps after the mean of `clk` at SS (415.7 against 373.7 ps), and every hold repair of the flow timed these crossings as false, as the functional constraints have them; the swaps after the route time them but found no cell that could go slower. Commit `3ad9f8f` makes the ECO stage's hold repair time them as shift does: on the same routed database it puts an HB4xp67 on each path, which then read +8.2 ps and +17.4 ps at FF on the repair's own view. The ECO stage's route, load split and swaps after that repair, and a sign-off of the result, have not run.
- One uninterrupted `make signoff` from a clean checkout within about six hours: the stages take about 4 h 5 min (14,700 s) now that the ECO stage routes the block twice in detail (the route stage 55 min, the ECO route 47 min, the load split's route 59 min), and sign-off 2 h 50 min at 8 jobs beside the simulations and the views, so the whole comes to about 6 h 55 min (run Load split pass, whose stages ran in one checkout in two sessions and by hand for the ECO steps, not as one `make signoff`). Release 1.0 was not made by one clean `make signoff` either: its stages ran in two checkouts (runs Release pass and Second release pass).
- Setup was met only with the ECO stage's threshold voltage swaps after the route (271 cells, setup -19.7 ps before them), since the setup repairs before run without swaps, which crash OpenROAD once the HB delay cells are in the database.

The figures below are sign-off's where the table says so, and the flow's own or the own checks' otherwise; each row names the run and the commit that gave it.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Through traffic | 1 beat per cycle (1,000 beats per kcycle) | 1,000 | bench `workload` (`e2a0f68`) |
| Through latency | at most 9 cycles | 9 | bench `workload` (`e2a0f68`) |
| Alert interval | at most 64 cycles (`GHASH_DIGIT` 16 to 64) | 51 at `GHASH_DIGIT` = 16 | bench `workload` (`e2a0f68`) |
| Core clock at SS | WNS no worse than -50 ps after placement | -1.9 ps after repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Size | at most 175,000 cells (twice the 86,551 of synthesis) | 106,378 instances in the final database (own SLVT count); synthesis gave 89,133 cells; sign-off's size check passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Die area (goal) | at most 59,838 um2 | 59,837.6 um2 (308.664 x 193.860 um, frozen) | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Starting utilization | 56% | 56.43% with taps after placement (own check; 56.07% of the core before taps in the floorplan stage of run Release pass) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| SLVT share | at most 28% of instances | 2.3% (2,496 of 106,378) in the final database | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,244 and 1,245 flops, 6 lockup latches, ordered by clock leaf; the chain check passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Hold buffers | under 8% of cell area | 2.13% (3,592 buffers) in the final database | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Clock tree | insertion at most 650 ps, skew at most 150 ps | final layout, extracted: `clk` 339.8 to 411.3 ps, skew 71.5 ps at SS, 56.7 ps at FF; the own check passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Port register skew, clock pin slew | 50 ps; 60 ps at TT | sign-off on the final layout: `clk` port register skew 27.0 ps at SS and 24.1 ps at TT, clock pin slew 56.3 ps at TT; passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Setup after the clock tree | closed at SS | sign-off on the final layout: met at SS in every mode, +2.3 ps (func, `u_cutter.main_entry[439]_reg` to the enable of `u_cutter.u_s5_gate.u_icg_copy20`), after 271 threshold voltage swaps of the ECO stage | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Hold after the clock tree | closed at SS and FF | not met: sign-off on the final layout misses in shift at every corner, -41.5 ps at SS, -27.4 ps at TT, -19.4 ps at FF (`u_csr_sync.core_ack_reg` to `u_ack_sync.sync_stage1_reg`, a `clk` to `ring_clk` crossing; 2 to 3 endpoints); met in func, capture and bist, worst +4.8 ps at FF; the fix (commit `3ad9f8f`) is not yet built. Release 1.0 met hold in every mode (+2.3 ps, run Second release pass) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Global route | no overflow | no overflow, 21 minutes with the stage's repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Detailed route | no violation | the router's own count: none after 7 iterations in the route stage (55 minutes at 12 threads, 43.5 GB, run Delay cell pass), after the ECO stage's route (47 minutes, 44.3 GB) and after the load split's route (59 minutes, 44.8 GB); sign-off's routing, DRC and LVS checks pass on the GDS | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Static IR drop | 2.4% per rail at peak load | sign-off on the final layout: VDD 1.56%, VSS 1.29% at 111.2 mW; passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Test sequences on the final netlist | each under 50,000 cycles | scan shift 1,767 `clk` cycles (883 `tap_tck`), BIST with good memories 24,430, BIST with a stuck bit 16,630 (names macro 5, address 200), key clear 3,241, four-state reset 1,179; all pass | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Mutants | 26 of 30 and 14 of 20 caught | sign-off's mutants check passes in this run; 30 of 30 and 16 of 20 at `--only bench,coverage,mutants` with the bench of commit `18bdaaa` (15 of 20 at `f82c329`; `--seed 2`: 28 and 18, `--seed 3`: 30 and 18, both with the bench of commit `27dcf03`) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Coverage | 90% of lines and branches | sign-off's coverage check passes in this run; 99.6% and 97.7% at `--only coverage` (`f82c329`) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Whole `make signoff` | about six hours from a clean checkout | not met: about 14,700 s (4 h 5 min) of stage time from synthesis to GDS (runs Delay cell pass and Load split pass), of which the three detailed routes took 2 h 41 min, then sign-off, 2 h 50 min at 8 jobs beside the simulations and views; about 6 h 55 min in all | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size, a testbench whose twelve runs pass on the RTL and on both netlists, constraints for the four modes, placed timing within the target, scan chain stitching and the chains' order by clock leaf, the frozen outline and the macro positions decided in the floorplan stage, a global route without overflow, detailed routes that the router ends with no violation, a buffer at every port, the hold buffers well under their limit, the clock tree's skew and insertion on the routed wires; on the layout of run Load split pass sign-off's RTL, routing, DRC, LVS, electrical, clocks and static drop checks and setup in every mode, with 27 of its 28 checks passed, and there the views' check, the own checks and the final-netlist simulations; the test procedures (*Grossular-TAI test procedures*), the integration notes (*Grossular-TAI integration notes*), `make views` from the final database, and release 1.0 from run Second release pass. What is open: hold in shift mode on the layout of run Load split pass (two `clk` to `ring_clk` crossings, -41.5 ps at SS; the fix, commit `3ad9f8f`, has not been built through its route and sign-off), so no layout is signed off; a release from a signed-off layout with `signoff run --release`; one uninterrupted `make signoff` from a clean checkout within about six hours (about 6 h 55 min now); and the rest of `signoff/pending`. Release 1.0 keeps its two misses (the RTL check and one arc of the views' check), which the newer layout no longer has.

The test procedures list four known limitations of the frozen RTL, among them a BIST start that is lost unless BIST select is set first, and a one-bit path from key material to the scan chains through the BIST compare of the key and IV/H wrappers, which reveals whether a chosen key word is all zeros or all ones (*Grossular-TAI test procedures*, Known limitations).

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
| `make -k -j4 signoff` | everything to GDS, then side by side: `signoff run` recorded in `runs/signoff.csv`, the own checks, the final-netlist simulations, the hand-off views with their check, and the layout picture |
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
