# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Routed layout of run Buffered ports pass](runs/layout.png)

The filled, routed layout of run [Buffered ports pass](runs/buffered_ports_pass.rst), built by `make signoff` in a clean checkout (stages to the detailed route at commit `0abb408`, the ECO stage and everything after it at commit `80a8cb3`): the key macros as one facing pair and the IV/H macros as the next in the north row, the state macros south-west, the inject buffers south-east.

## Status

The design is **not signed off**. A whole `signoff` run on the final layout of run [Buffered ports pass](runs/buffered_ports_pass.rst) (commit `80a8cb3`, configuration of commit `600a7a1`) is recorded in that run's record; its misses stand in `signoff/pending` with their figures and causes. RTL, testbench, model, constraints and the flow stages from RTL to GDS exist, and the RTL is frozen at commit `ae01fee`.

Run Buffered ports pass is the first built by one `make signoff` in a clean checkout. It buffers every port at its pin, splits clock gates at a 30 um span, gives the grid's via stacks four cut rows, and times the ECO stage's new nets on the placement's estimate. On its final layout sign-off's DRC, LVS, routing, placement, power, parasitics, crossings, bench, coverage, mutants, gate-level simulation and equivalence checks pass, and the port buffer rule now passes. What still misses: setup by -14.2 ps at SS on 23 endpoints and hold by -2.0 ps at FF on one endpoint (the ECO's repair met both on its own view, and the new route of every net took back 24 ps of setup and 7 ps of hold), 32 pins over the slew limit at SS, and the views' check (195 clock-to-output arcs more than 10 ps early in the models, up to 26.9 ps). The figures below are sign-off's where the table says so, and the flow's own or the own checks' otherwise.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Through traffic | 1 beat per cycle (1,000 beats per kcycle) | 1,000 | bench `workload` (`e2a0f68`) |
| Through latency | at most 9 cycles | 9 | bench `workload` (`e2a0f68`) |
| Alert interval | at most 64 cycles (`GHASH_DIGIT` 16 to 64) | 51 at `GHASH_DIGIT` = 16 | bench `workload` (`e2a0f68`) |
| Core clock at SS | WNS no worse than -50 ps after placement | -1.9 ps after repair | [Buffered ports pass](runs/buffered_ports_pass.rst) (`0abb408`) |
| Size | at most 175,000 cells (twice the 86,551 of synthesis) | 109,496 instances in the final database (own SLVT count); synthesis gave 89,097 cells | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Die area (goal) | at most 59,838 um2 | 59,837.6 um2 (308.664 x 193.860 um, frozen) | [Buffered ports pass](runs/buffered_ports_pass.rst) (`0abb408`) |
| Starting utilization | 56% | 56.07% of the core before taps in the floorplan stage; 56.37% with taps after placement (own check) | [Buffered ports pass](runs/buffered_ports_pass.rst) (`0abb408`) |
| SLVT share | at most 28% of instances | 1.3% (1,473 of 109,496) in the final database | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,244 and 1,245 flops, 6 lockup latches, ordered by clock leaf; the chain check passes | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Hold buffers | under 8% of cell area | 2.89% (6,854 buffers) in the final database | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Clock tree | insertion at most 650 ps, skew at most 150 ps | final layout, extracted: `clk` 341.9 to 410.6 ps, skew 68.6 ps at SS, 53.3 ps at FF; the own check passes | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Port register skew, clock pin slew | 50 ps; 60 ps at TT | own check on the final layout: `clk` skew 68.6 ps at SS; sign-off's clocks check of this layout had not finished at this commit (run Third routed pass: 66.9 ps and 166.9 ps, not met) | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Setup after the clock tree | closed at SS | sign-off on the final layout: -14.2 ps at SS on 23 endpoints in func, capture and bist (TNS -0.10 ns); met at FF, TT and in shift (not met) | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Hold after the clock tree | closed at SS and FF | sign-off on the final layout: -2.0 ps at FF on one endpoint in every mode; met at SS (not met) | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Global route | no overflow | no overflow, 19 minutes with the stage's repair | [Buffered ports pass](runs/buffered_ports_pass.rst) (`0abb408`) |
| Detailed route | no violation | none after 10 iterations (73 minutes at 12 threads, 43.5 GB peak), and after the ECO stage's route none after 13 (70 minutes, 44.3 GB); sign-off's routing, DRC and LVS checks pass | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Static IR drop | 2.4% per rail at peak load | sign-off's ir check of this layout had not finished at this commit; run [Leaf-ordered chains pass](runs/leaf_ordered_chains_pass.rst) (`14807a2`), with six cut rows in the via stacks: VDD 1.44%, VSS 1.04% at 111.4 mW | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Test sequences on the final netlist | each under 50,000 cycles | scan shift 1,767 `clk` cycles (883 `tap_tck`), BIST with good memories 24,430, BIST with a stuck bit 16,630 (names macro 5, address 200), key clear 3,241, four-state reset 1,179; all pass | [Buffered ports pass](runs/buffered_ports_pass.rst) (`80a8cb3`) |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 15 of 20 (`--seed 2`: 28 and 18, `--seed 3`: 30 and 18, both with the bench of commit `27dcf03`) | `signoff run --only mutants` (`f82c329`) |
| Coverage | 90% of lines and branches | 99.6% and 97.7% | `signoff run --only coverage` (`f82c329`) |
| Whole `make signoff` | about six hours from a clean checkout | 3 h 45 min from synthesis to GDS (stage times), then 57 min of own checks and simulations, about 15 min of views and sign-off's own time; the run was resumed twice after fixes | [Buffered ports pass](runs/buffered_ports_pass.rst) |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size, a testbench whose twelve runs pass on the RTL and on both netlists, constraints for the four modes, placed timing within the target, scan chain stitching and the chains' order by clock leaf, the frozen outline and the macro positions decided in the floorplan stage, a global route without overflow, a detailed route with no violation (sign-off's routing, DRC and LVS checks pass on it), a buffer at every port, the hold buffers well under their limit, the clock tree's skew and insertion on the routed wires, the final-netlist simulations, the test procedures (*Grossular-TAI test procedures*), the integration notes (*Grossular-TAI integration notes*), and `make views` from the final database. What is open: setup (-14.2 ps at SS) and hold (-2.0 ps at FF) on the routed layout, 32 slew pins at SS, the clock pin slew at TT and the port register skew as sign-off reads them, the views' check (clock-to-output arcs up to 26.9 ps early in the models), sign-off's verdict on this layout, release 1.0, and the rest of `signoff/pending`.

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
