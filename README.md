# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Routed layout of run Second release pass](runs/layout.png)

The filled, routed layout of run [Second release pass](runs/second_release_pass.rst), the release run of 1.0: the key macros as one facing pair and the IV/H macros as the next in the north row, the state macros south-west, the inject buffers south-east. Its stages up to the ECO stage's repair are those of run [Release pass](runs/release_pass.rst) (files of commits `5b8d5f4` and `1579f4d`); the ECO stage's detailed route, its swaps and every later step ran at commit `85390c5`.

## Status

**Release 1.0 is the layout of run [Second release pass](runs/second_release_pass.rst) (commit `85390c5`), and it is not signed off.** Sign-off's RTL check does not pass on it; every other check of the `signoff` command passes on that layout. As run, the command ended SIGNOFF FAIL: the RTL check stood open on its pending row, and routing, drc, lvs, slack and electrical passed every item but failed on their own pending rows, which had gone stale and are now removed. The command was not run again after that, so the verdict that the layout now gets (expected: SIGNOFF OPEN, with the RTL check open) has not been shown by a run. Open items, with their figures, stand in `signoff/pending`:

- The RTL check: 4,539 registers and 96 macro inputs of the final netlist are not proved equal to the RTL (3 reported as different, the rest unmatched). It fails alike on the synthesis netlist of the same run, so the cause is in synthesis: Yosys recoded the state register `u_cutter.seg_mode`. A synthesis that keeps every state encoding (commit `42545f4`) passes the same check on its synthesis netlist, 7 of 7 items, and reaches the hold stage with setup -2.0 ps and hold +5.0 ps ([State encoding trial](runs/state_encoding_trial.rst)). Its detailed route has not yet ended clean: in runs [Stopped clean pass](runs/stopped_clean_pass.rst) and [One-site padding pass](runs/one_site_padding_pass.rst) the router stalled at 1,917 and 1,208 violations in one knot at the key ports on the north edge, where the input buffers, their hold chains and the key write gates fill 82% (76% with the hold and input buffers padded by one site) of a 14 x 11 um box. Run [Two-site padding pass](runs/two_site_padding_pass.rst) (commit `d60c5cf`, from an empty build folder) padded them by two sites, and its route stalled in the same place (1,814 of 1,837 violations there after iteration 5), so it was stopped. The cause found: every hold buffer was a BUFx2 RVT, since OpenROAD's hold repair picks its buffer from a pruned list of the least leaky threshold voltage and so never used the HB delay cells (LVT only), and the key ports need four to five of them each, because the key registers' clock gates are clocked about 84 ps after the mean register arrival at FF. Commit `c396916` turns buffer pruning off before each hold repair, so that it takes HB4xp67, and runs the setup repairs without threshold voltage swaps, which crash with delay cells present ([HB hold trial](runs/hb_hold_trial.rst)). Run [Delay cell pass](runs/delay_cell_pass.rst) (commit `c396916`) reached the hold stage with 3,165 hold buffers (6,144 before), setup -6.6 ps and hold -4.9 ps, and the key port box at 56% and 2,451 pins (run Release pass: 59% and 2,816); its detailed route ended with no violation after iteration 7, in 55 minutes (run Release pass: 77), so the knot is gone. Its ECO stage's repair took the routed block from setup -27.0 ps and hold -5.1 ps (run Release pass: -54.0 ps and -4.5 ps); after its route (no violation after iteration 7) and swaps it reads setup -15.0 ps, hold +5.9 ps and 10 pins over slew, so setup is not yet closed on this layout (the setup repairs now run without threshold voltage swaps); the final stage and sign-off have not run, and sign-off's RTL check on that layout decides this item. Run Buffered ports pass passed the check with the same synthesis inputs; what changed since is not known.
- The views' check (`make check-views`, the project's own): one clock-to-output arc (`out_tdata[166]`) reads 10.3 ps early in the FF model, against a tolerance of 10 ps. The timing model leaves out the resistance of the wire from a port buffer to its pin, and the floorplan has no rows east of the inject buffer macros below y 50 um, so the 96 outputs with pins below y 30 um on that edge have their buffers 25 to 48 um away. They read 4.8 ps early on average at FF; the 258 outputs whose buffers stand within 10 um read at most 1.5 ps apart. The floorplan of commit `c396916` keeps rows on that stretch, and on the repaired database of run Delay cell pass every output buffer stands within 3.0 um of its pin; views of a layout with that floorplan have not been written or checked yet.
- Passed on the release layout: drc and lvs (no wire missing from the GDS, no short or open, no rule broken in the windows drawn beyond a stock block's), routing (no violation), slack (setup +3.1 ps at SS, hold +2.3 ps at FF in shift and +3.0 ps in the other modes), electrical (worst slew 311.6 ps of 320), clocks (port register skew 43.1 ps at SS, clock pin slew 56.6 ps at TT), ir (VDD 1.51%, VSS 1.25%), and the rest.

Against run Release pass, the ECO stage writes its threshold-voltage swaps into the routed database in a session that reads no parasitics, so the router's wire patches reach the GDS; it times the hold of the crossings between `ring_clk` and `clk` as shift does, and may swap a flip-flop that drives a net over the slew limit. The figures below are sign-off's where the table says so, and the flow's own or the own checks' otherwise.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Through traffic | 1 beat per cycle (1,000 beats per kcycle) | 1,000 | bench `workload` (`e2a0f68`) |
| Through latency | at most 9 cycles | 9 | bench `workload` (`e2a0f68`) |
| Alert interval | at most 64 cycles (`GHASH_DIGIT` 16 to 64) | 51 at `GHASH_DIGIT` = 16 | bench `workload` (`e2a0f68`) |
| Core clock at SS | WNS no worse than -50 ps after placement | -1.9 ps after repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Size | at most 175,000 cells (twice the 86,551 of synthesis) | 110,761 instances in the final database (own SLVT count); synthesis gave 89,097 cells; sign-off's size check passes | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Die area (goal) | at most 59,838 um2 | 59,837.6 um2 (308.664 x 193.860 um, frozen) | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Starting utilization | 56% | 56.07% of the core before taps in the floorplan stage; 56.37% with taps after placement (own check) | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| SLVT share | at most 28% of instances | 1.7% (1,919 of 110,761) in the final database | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,244 and 1,245 flops, 6 lockup latches, ordered by clock leaf; the chain check passes | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Hold buffers | under 8% of cell area | 3.06% (7,319 buffers) in the final database | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Clock tree | insertion at most 650 ps, skew at most 150 ps | final layout, extracted: `clk` 342.6 to 411.7 ps, skew 69.2 ps at SS, 54.0 ps at FF; the own check passes | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Port register skew, clock pin slew | 50 ps; 60 ps at TT | sign-off on the final layout: `clk` port register skew 43.1 ps at SS and 34.4 ps at TT, clock pin slew 56.6 ps at TT; passes | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Setup after the clock tree | closed at SS | sign-off on the final layout: met at SS in every mode, +3.1 ps (func, `u_cutter.skid_valid_reg` to `u_ingress.s1_keep[7]_reg`) | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Hold after the clock tree | closed at SS and FF | sign-off on the final layout: met in every mode at SS, TT and FF; worst +2.3 ps at FF in shift (`u_csr_sync.ring_wdata[25]_reg` to `acc_wdata[25]_reg`), +3.0 ps in the other modes | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Global route | no overflow | no overflow, 21 minutes with the stage's repair | [Release pass](runs/release_pass.rst) (`5b8d5f4`) |
| Detailed route | no violation | the router's own count: none after 10 iterations (77 minutes at 12 threads, 43.6 GB peak, run Release pass), and after the ECO stage's route none after 19 (73.5 minutes, 44.0 GB); sign-off's routing, DRC and LVS checks pass on the GDS | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Static IR drop | 2.4% per rail at peak load | sign-off on the final layout: VDD 1.51%, VSS 1.25% at 115.2 mW; passes | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Test sequences on the final netlist | each under 50,000 cycles | scan shift 1,767 `clk` cycles (883 `tap_tck`), BIST with good memories 24,430, BIST with a stuck bit 16,630 (names macro 5, address 200), key clear 3,241, four-state reset 1,179; all pass | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Mutants | 26 of 30 and 14 of 20 caught | sign-off's mutants check passes in this run; 30 of 30 and 16 of 20 at `--only bench,coverage,mutants` with the bench of commit `18bdaaa` (15 of 20 at `f82c329`; `--seed 2`: 28 and 18, `--seed 3`: 30 and 18, both with the bench of commit `27dcf03`) | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Coverage | 90% of lines and branches | sign-off's coverage check passes in this run; 99.6% and 97.7% at `--only coverage` (`f82c329`) | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |
| Whole `make signoff` | about six hours from a clean checkout | not met: 14,737 s (4 h 6 min) of stage time from synthesis to GDS (runs Release pass and Second release pass), of which the two detailed routes took 2 h 35 min, then sign-off, 3 h 23 min at 8 jobs (its timing audits run one mode at a time); about 7 h 30 min in all, now that `make -k -j4 signoff` runs the simulations beside sign-off (commit `d71a3c3`) | [Second release pass](runs/second_release_pass.rst) (`85390c5`) |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size, a testbench whose twelve runs pass on the RTL and on both netlists, constraints for the four modes, placed timing within the target, scan chain stitching and the chains' order by clock leaf, the frozen outline and the macro positions decided in the floorplan stage, a global route without overflow, detailed routes that the router ends with no violation, a buffer at every port, the hold buffers well under their limit, the clock tree's skew and insertion on the routed wires, and on the release layout sign-off's routing, DRC, LVS, slack (setup and hold in every mode at every corner), electrical, clocks and static drop checks; the final-netlist simulations, the test procedures (*Grossular-TAI test procedures*), the integration notes (*Grossular-TAI integration notes*), `make views` from the final database, and release 1.0 from run Second release pass. What is open: sign-off's RTL check (the fix, a synthesis that keeps the state encodings, is committed; its layout, run Delay cell pass at commit `c396916`, routed clean, and its ECO stage and sign-off have not run yet), the views' check (one arc 10.3 ps early on release 1.0; the floorplan fix is committed and its views not yet checked), a sign-off run that shows the verdict without the stale rows, one uninterrupted `make signoff` from a clean checkout within about six hours (the stages take about 4 h and sign-off about 3 h 23 min), and the rest of `signoff/pending`.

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
