# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Routed layout of run Port reference pass](runs/layout.png)

The filled, routed layout of run [Port reference pass](runs/port_reference_pass.rst) (commit `689a814`): the key macros as one facing pair and the IV/H macros as the next in the north row, the state macros south-west, the inject buffers south-east with rows east of them for the output buffers.

## Status

**Release 1.0 is the layout of run [Second release pass](runs/second_release_pass.rst) (commit `85390c5`), and it is not signed off.** On it sign-off's RTL check fails (4,539 registers and 96 macro inputs of the final netlist not proved equal to the RTL, because synthesis recoded the state register `u_cutter.seg_mode`), and the views' check of the project's own fails on one arc (the clock-to-output of `out_tdata[166]` 10.3 ps early in the FF model, against 10 ps); every other check of the `signoff` command passed on it.

**The newest judged layout, run [Port reference pass](runs/port_reference_pass.rst) (commit `689a814`), is not signed off: sign-off fails its slack check alone, on one setup path.** Its RTL is that of run Repaired RTL pass; its flow mends the two misses of that run's layout. The repair stage now buffers every port but the clocks (`buffer_ports` leaves out a port whose net the constraints hold constant; the stage gives each such port a buffer by `insert_buffer`, here `scan_en` and the 16 `scan_out` ports), and every hold repair and hold figure of the flow times each input from the register clock pin of its clock that arrives first, and each output against the one that arrives last, at SS and FF (the hold view), since the pin that sign-off references the ports to cannot be known in the flow. Its `make -k -j4 signoff` from an empty build folder ran over two sessions on a machine 1.6 to 2.2 times slower than the last one (three detailed routes, with a load split): setup at SS misses by 9.6 ps in func, capture and BIST on one input path (1 of 43,564 endpoints), and every other item of the slack check passes: hold is met in every mode at SS, TT and FF (+3.9 ps at FF), shift included. Electrical passes all 25 items (every port buffered). When this README was written sign-off had passed 23 checks (lock, size, structure, design, bench, coverage, grid, equiv, lvs, rtl, crossings, gatesim, drc, mutants, placement, power, parasitics, electrical, corners, macros and ir among them) and was still running the rest (exceptions, clocks, constrained, sdc, routing, goals), so its verdict line is not known; with slack failed it cannot be SIGNOFF PASS. The own checks, the views' check and every final-netlist simulation passed, and `scan_en` meets setup and hold in shift (`make scan-en-timing`: lead 2.62 ns and lag 0.17 ns at SS).

**The next layout, run [Delay flavour pass](runs/delay_flavour_pass.rst) (commit `375a298`), mends that path, and sign-off's slack and electrical checks pass on it; the other checks have not run on it, so it is not signed off.** The miss was `vrd_alert[5]` into `u_verdict.main_desc_q[5]_reg` at SS, by 9.6 ps in func, capture and BIST: three HB4 delay cells from the hold repairs take 305 ps of the path, and the setup repairs and threshold voltage swaps leave delay cells alone. A last ECO step now swaps each delay cell on a path that still misses setup one flavour faster where hold through it in the hold view keeps 10 ps; on run Port reference pass's block it swapped those three cells to SLVT and took the flow's setup from -25.4 ps to +0.7 ps, with hold unchanged. The layout was built from run Port reference pass's ECO database (the stages before are the same). `signoff run --only slack,electrical` on it: setup met in every mode at SS (+0.7 ps), hold at SS (+7.3 ps), TT (+10.3 ps) and FF (+3.9 ps), electrical 25 of 25; the only failed items were the two pending rows themselves ("nothing fails under the pending row"), which are now removed. Its own checks, the views' check and every final-netlist simulation pass, and `scan_en`'s lead and lag are those above.

**Run [Repaired RTL pass](runs/repaired_rtl_pass.rst) (commit `f27cf4e`) was the first layout of the current RTL.** It holds the repairs after commit `44da965`: the ingress takes each input buffer entry's distance at full width (an install no longer waits without bound on a quiet port), the cutter keeps a malformed segment of a pending slot behind its slot's diverted segments, `tap_trst_n` resets the TAP asynchronously, leaving test mode resets the ring node and the ring side of the register crossing, ALERTS and RESETS count as the segment's last beat leaves on `out_`, and `scan_out` is gated by the qualified scan enable; each has a test that failed before it and passes now. One `make -k -j4 signoff` from an empty build folder built and judged it in 5 h 42 min. Sign-off ended SIGNOFF FAIL with 24 checks passed: hold at FF missed by 4.4 ps on input paths, `scan_en` and the 16 `scan_out` ports had no buffer (both mended by the flow of run Port reference pass), and gatesim and crossings failed on testbench and configuration defects that commits `638de87`, `81dfc43` and `b5d8bd1` mend (each check then passed on that layout with `--only`).

**The layouts before it hold the RTL of commit `44da965`.** Run [Crossing repair pass](runs/crossing_repair_pass.rst) is one `make -k -j4 signoff` of that commit from an empty build folder: setup +1.6 ps at SS and hold +2.8 ps at FF under that commit's constraints, 19 sign-off checks passed and eight unfinished when the session stopped. Run [Load split pass](runs/load_split_pass.rst) (commit `0cd0b4b`) ended SIGNOFF FAIL on slack alone.

Open items, with their figures, stand in `signoff/pending`:

- A full sign-off of run Delay flavour pass (commit `375a298`), in every mode at SS and FF, with `--record`; with SIGNOFF PASS, a release from it with `signoff run --release`. On this machine a full sign-off takes about four hours.
- The flow's setup figures take the port delays from the SDC's own reference pin with SS and FF loaded, which at SS arrives 16 ps after the pin that sign-off takes, so the flow reads input paths' setup worse than sign-off does; only hold is bounded to the first and last registers.
- Setup is met only with the ECO stage's threshold voltage swaps after the route (46 cells in run Repaired RTL pass, setup -8.3 ps before them), since the setup repairs before run without swaps, which crash OpenROAD once the HB delay cells are in the database.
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
| Starting utilization | 56% | 56.40% with taps after placement (own check; 56.07% of the core before taps in the floorplan stage) | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| SLVT share | at most 28% of instances | 1.8% (1,923 of 108,633) in the final database | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,245 and 1,246 flops, 4 lockup latches, ordered by clock leaf; the chain check passes | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| Hold buffers | under 8% of cell area | 2.58% (4,409 buffers, 451.1 um2) in the final database | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| Clock tree | insertion at most 650 ps, skew at most 150 ps | final layout, extracted: `clk` 332.0 to 401.9 ps, skew 69.9 ps at SS, 49.5 ps at FF; the own check passes | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| Port register skew, clock pin slew | 50 ps; 60 ps at TT | sign-off on the final layout: `clk` port register skew 27.0 ps at SS and 24.1 ps at TT, clock pin slew 56.3 ps at TT; passes | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Setup after the clock tree | closed at SS | sign-off's slack check on the final layout: met at SS in every mode, +0.7 ps (`u_tcp_tracker.s3_valid_reg` to `u_cutter.flags4[0]_reg`), after the delay cell step (run Port reference pass: -9.6 ps on `vrd_alert[5]`) | [Delay flavour pass](runs/delay_flavour_pass.rst) (`375a298`) |
| Hold after the clock tree | closed at SS and FF | sign-off on the final layout: met in every mode at SS (+7.3 ps), TT (+10.3 ps) and FF (+3.9 ps), shift with `scan_en` timed included | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| Global route | no overflow | no overflow, 21 minutes with the stage's repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Detailed route | no violation | the router's own count: none after the route stage (1 h 57 min at 12 threads, 43.4 GB), the ECO stage's route (1 h 53 min, 44.3 GB) and the load split's route (1 h 58 min); sign-off's DRC and LVS checks pass on the GDS | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| Static IR drop | 2.4% per rail at peak load | sign-off on the final layout: VDD 9.9 mV (1.41%), VSS 11.7 mV (1.66%) at 116 mW; passes | [Repaired RTL pass](runs/repaired_rtl_pass.rst) (`f27cf4e`) |
| Test sequences on the final netlist | each under 50,000 cycles | scan shift 1,769 `clk` cycles (884 `tap_tck`), BIST with good memories 24,430, BIST with a stuck bit 16,630 (names macro 5, address 200), key clear 3,240, four-state reset 1,179; all pass | [Port reference pass](runs/port_reference_pass.rst) (`689a814`) |
| Mutants | 26 of 30 and 14 of 20 caught | sign-off's mutants check passes in this run; 30 of 30 and 16 of 20 at `--only bench,coverage,mutants` with the bench of commit `18bdaaa` (15 of 20 at `f82c329`; `--seed 2`: 28 and 18, `--seed 3`: 30 and 18, both with the bench of commit `27dcf03`) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Coverage | 90% of lines and branches | sign-off's coverage check passes in this run; 99.6% and 97.7% at `--only coverage` (`f82c329`) | [Load split pass](runs/load_split_pass.rst) (`0cd0b4b`) |
| Whole `make signoff` | about six hours from a clean checkout | 11,034 s (3 h 4 min) from synthesis to GDS in one `make -k -j4 signoff` from an empty build folder (two detailed routes; no load split was needed), then sign-off, 2 h 38 min at 8 jobs beside the simulations and views: 20,537 s (5 h 42 min) in all, within the target, though the verdict is SIGNOFF FAIL | [Repaired RTL pass](runs/repaired_rtl_pass.rst) (`f27cf4e`) |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size with the repairs listed above, a testbench whose twelve runs pass on the RTL (the tests of those repairs among them), constraints for the four modes with `scan_en` timed in shift, placed timing within the target, scan chain stitching and the chains' order by clock leaf, a buffer at every port but the clocks', the frozen outline and the macro positions decided in the floorplan stage, a global route without overflow, detailed routes that the router ends with no violation, the hold buffers well under their limit, the clock tree's skew and insertion on the routed wires; on the layout of run Port reference pass hold in every mode at SS, TT and FF, the electrical check (every port buffered), `scan_en`'s timing, 23 further sign-off checks passed when this README was written, the views' check, the own checks and the final-netlist simulations; one uninterrupted `make signoff` from a clean checkout in 5 h 42 min (run Repaired RTL pass); the test procedures (*Grossular-TAI test procedures*), the integration notes (*Grossular-TAI integration notes*), `make views` from the final database, and release 1.0 from run Second release pass. On the layout of run Delay flavour pass sign-off's slack and electrical checks pass. What is open: a full sign-off of that layout, so no layout is signed off; the rest of run Port reference pass's sign-off, still running when this README was written; a release from a signed-off layout with `signoff run --release`; and the rest of `signoff/pending`. Release 1.0 keeps its two misses (the RTL check and one arc of the views' check), which the newer layouts no longer have.

Figures and status in this README come from commit `689a814` (run Port reference pass) and commit `375a298` (run Delay flavour pass), as each row and paragraph names.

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
