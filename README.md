# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Routed layout of run Load split pass](runs/layout.png)

The filled, routed layout of run [Load split pass](runs/load_split_pass.rst) (commit `0cd0b4b`): the key macros as one facing pair and the IV/H macros as the next in the north row, the state macros south-west, the inject buffers south-east with rows east of them for the output buffers.

## Status

**Release 1.0 is the layout of run [Second release pass](runs/second_release_pass.rst) (commit `85390c5`), and it is not signed off.** On it sign-off's RTL check fails (4,539 registers and 96 macro inputs of the final netlist not proved equal to the RTL, because synthesis recoded the state register `u_cutter.seg_mode`), and the views' check of the project's own fails on one arc (the clock-to-output of `out_tdata[166]` 10.3 ps early in the FF model, against 10 ps); every other check of the `signoff` command passed on it.

**No layout of the current RTL exists yet.** After commit `44da965` the RTL changed: the ingress takes each input buffer entry's distance at full width (an install no longer waits without bound on a quiet port), the cutter keeps a malformed segment of a pending slot behind its slot's diverted segments, `tap_trst_n` resets the TAP asynchronously, leaving test mode resets the ring node and the ring side of the register crossing, ALERTS and RESETS count as the segment's last beat leaves on `out_`, and `scan_out` is gated by the qualified scan enable; each has a test that failed before it and passes now. The shift constraints now time `scan_en` to every scan enable and clock gate test enable pin, and the flow's hold repairs see those paths. These changes need a new layout from synthesis, which has not been built or signed off at this commit.

**The newest layouts hold the RTL of commit `44da965`.** Run [Crossing repair pass](runs/crossing_repair_pass.rst) is one `make -k -j4 signoff` of that commit from an empty build folder: after the ECO stage setup met at +1.6 ps at SS and hold at +2.8 ps at FF, and the two `clk` to `ring_clk` crossings that run [Load split pass](runs/load_split_pass.rst) missed (-41.5 ps) met. Sign-off passed 19 checks, the RTL, LVS and DRC checks among them, and every timing item of its slack check, which failed only on the pending row written for run Load split pass; its last eight checks (ir, exceptions, clocks, constrained, sdc, macros, routing, goals) had not finished when the session stopped, so that run has no verdict. The own checks, the views' check and the five final-netlist simulations passed on it. Run Load split pass (commit `0cd0b4b`) ended SIGNOFF FAIL on slack alone, with its other 27 checks passed. Under the current shift constraints, which time `scan_en`, both layouts miss shift hold into `ring_clk`'s scan enable pins (-89.7 ps at SS on run Crossing repair pass), since their repairs never timed those paths.

Open items, with their figures, stand in `signoff/pending`:

- A signed-off layout of the current RTL and flow (sign-off's slack check and every other check on it), and with it the scan enable lead and lag of the test procedures, which come from the layout of commit `44da965`.
- One uninterrupted `make signoff` from a clean checkout within about six hours: run Crossing repair pass took 15,570 s (4 h 20 min) from synthesis to GDS, 2 h 47 min of it in the three detailed routes (the route stage, the ECO stage's route and the load split's route), and sign-off takes about 2 h 50 min at 8 jobs beside the simulations and the views, about 7 h 10 min in all.
- Setup is met only with the ECO stage's threshold voltage swaps after the route (259 cells in run Crossing repair pass, setup -34.2 ps before them), since the setup repairs before run without swaps, which crash OpenROAD once the HB delay cells are in the database.
- Release 1.0's two misses (the RTL check and one arc of the views' check), which the newer layouts no longer have.

The figures below are sign-off's where the table says so, and the flow's own or the own checks' otherwise; each row names the run and the commit that gave it.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Through traffic | 1 beat per cycle (1,000 beats per kcycle) | 1,000 | bench `workload` (`e2a0f68`) |
| Through latency | at most 9 cycles | 9 | bench `workload` (`e2a0f68`) |
| Alert interval | at most 64 cycles (`GHASH_DIGIT` 16 to 64) | 51 at `GHASH_DIGIT` = 16 | bench `workload` (`e2a0f68`) |
| Core clock at SS | WNS no worse than -50 ps after placement | -1.9 ps after repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Size | at most 175,000 cells (twice the 86,551 of synthesis) | 106,378 instances in the final database (own SLVT count); synthesis gave 89,133 cells; sign-off's size check passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Die area (goal) | at most 59,838 um2 | 59,837.6 um2 (308.664 x 193.860 um, frozen) | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Starting utilization | 56% | 56.43% with taps after placement (own check; 56.10% of the core before taps in the floorplan stage) | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| SLVT share | at most 28% of instances | 2.4% (2,527 of 106,391) in the final database | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,244 and 1,245 flops, 6 lockup latches, ordered by clock leaf; the chain check passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Hold buffers | under 8% of cell area | 2.13% (3,608 buffers, 368.4 um2) in the final database | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| Clock tree | insertion at most 650 ps, skew at most 150 ps | final layout, extracted: `clk` 339.6 to 410.0 ps, skew 70.4 ps at SS, 56.1 ps at FF; the own check passes | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| Port register skew, clock pin slew | 50 ps; 60 ps at TT | sign-off on the final layout: `clk` port register skew 27.0 ps at SS and 24.1 ps at TT, clock pin slew 56.3 ps at TT; passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Setup after the clock tree | closed at SS | sign-off's timing reports on the final layout: met at SS in every mode, +1.6 ps (func, capture and bist, `u_cutter.skid4_valid_reg` to `u_cutter.s5_part[0][10]_reg`), after 259 threshold voltage swaps of the ECO stage; the sign-off run did not finish | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| Hold after the clock tree | closed at SS and FF | met under the constraints of commit `44da965` in every mode, worst +2.8 ps at FF, shift +3.0 ps at SS (sign-off's timing reports; the two crossings of run Load split pass now met); not met under the current shift constraints, which time `scan_en`: -89.7 ps at SS and -43.2 ps at FF into `ring_clk`'s scan enable pins (`make scan-en-timing` on the same layout), paths that layout's repairs never timed. No layout of the current RTL and flow exists | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| Global route | no overflow | no overflow, 21 minutes with the stage's repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Detailed route | no violation | the router's own count: none after the route stage (56 minutes at 12 threads, 43.8 GB), the ECO stage's route (50 minutes, 43.9 GB) and the load split's route (48 minutes, 44.4 GB); sign-off's DRC and LVS checks pass on the GDS, and its routing check had not finished when the session stopped (it passed on run Load split pass) | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| Static IR drop | 2.4% per rail at peak load | sign-off on the final layout: VDD 1.56%, VSS 1.29% at 111.2 mW; passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Test sequences on the final netlist | each under 50,000 cycles | scan shift 1,767 `clk` cycles (883 `tap_tck`), BIST with good memories 24,430, BIST with a stuck bit 16,630 (names macro 5, address 200), key clear 3,241, four-state reset 1,179; all pass | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |
| Mutants | 26 of 30 and 14 of 20 caught | sign-off's mutants check passes in this run; 30 of 30 and 16 of 20 at `--only bench,coverage,mutants` with the bench of commit `18bdaaa` (15 of 20 at `f82c329`; `--seed 2`: 28 and 18, `--seed 3`: 30 and 18, both with the bench of commit `27dcf03`) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Coverage | 90% of lines and branches | sign-off's coverage check passes in this run; 99.6% and 97.7% at `--only coverage` (`f82c329`) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Whole `make signoff` | about six hours from a clean checkout | not met: 15,570 s (4 h 20 min) from synthesis to GDS in one `make -k -j4 signoff` from an empty build folder, of which the three detailed routes took 2 h 47 min, then sign-off, about 2 h 50 min at 8 jobs beside the simulations and views (run Load split pass; in run Crossing repair pass it had not finished after 4,020 s); about 7 h 10 min in all | [Crossing repair pass](runs/crossing_repair_pass.rst) (`44da965`) |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size with the repairs listed above, a testbench whose twelve runs pass on the RTL (the tests of those repairs among them), constraints for the four modes with `scan_en` timed in shift, placed timing within the target, scan chain stitching and the chains' order by clock leaf, the frozen outline and the macro positions decided in the floorplan stage, a global route without overflow, detailed routes that the router ends with no violation, a buffer at every port, the hold buffers well under their limit, the clock tree's skew and insertion on the routed wires; on the layout of run Crossing repair pass (RTL of commit `44da965`) setup and hold in every mode under that commit's constraints and 19 of sign-off's checks, the RTL, LVS and DRC checks among them, and there the views' check, the own checks and the final-netlist simulations; the test procedures (*Grossular-TAI test procedures*), the integration notes (*Grossular-TAI integration notes*), `make views` from the final database, and release 1.0 from run Second release pass. What is open: a layout of the current RTL, and its sign-off, so no layout is signed off; a release from a signed-off layout with `signoff run --release`; one uninterrupted `make signoff` from a clean checkout within about six hours (about 7 h 10 min now); and the rest of `signoff/pending`. Release 1.0 keeps its two misses (the RTL check and one arc of the views' check), which the newer layouts no longer have.

The test procedures list four known limitations of the RTL, among them a BIST start that is lost unless BIST select is set first, and a one-bit path from key material to the scan chains through the BIST compare of the key and IV/H wrappers, which reveals whether a chosen key word is all zeros or all ones (*Grossular-TAI test procedures*, Known limitations).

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
| `make -k -j4 signoff` | everything to GDS, then side by side: `signoff run` recorded in `runs/signoff.csv`, the own checks, the final-netlist simulations, the hand-off views with their check, the scan enable report, and the layout picture |
| `make scan-en-timing` | the least time between a change of `scan_en` and the clocks' rising edges at the ports (lead and lag) at SS and FF, from the shift constraints on the final layout and the views' extraction |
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
