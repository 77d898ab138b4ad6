# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Placement](runs/placement.png)

The picture is the globally placed and repaired block of the run [Third placement](runs/third_placement.rst): the key and IV/H macros in the north row, the state macros south-west, the inject buffers south-east.

## Status

The design is **not signed off**. RTL, testbench, model, constraints and the flow through global placement exist and run, but timing is open and the flow stops before the clock tree. The bench, coverage and mutant figures come from commit `12e60c5` (the CI run of `make ci`), the placed figures from the RTL of commit `12e60c5` (run Third placement), and the netlist test runs from the stitched netlist of the first placement.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Through traffic | 1 beat per cycle (1,000 beats per kcycle) | 1,000 | bench `workload` |
| Through latency | at most 9 cycles | 9 | bench `workload` |
| Alert interval | at most 64 cycles (`GHASH_DIGIT` 16 to 64) | 51 at `GHASH_DIGIT` = 16 | bench `workload` |
| Core clock at SS | WNS no worse than -50 ps after placement | -430 ps (TNS -12.4 ns) | [Third placement](runs/third_placement.rst) |
| Size | about 50,000 placed instances (estimate) | 93,526 placed instances, 19,473 scan flops | [Third placement](runs/third_placement.rst) |
| Starting utilization | 56% | 55.94% after global placement | [Third placement](runs/third_placement.rst) |
| SLVT share | at most 28% of instances | 2.1% | [Third placement](runs/third_placement.rst) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,155 and 1,156 flops, 3 lockup latches | stitch on the first placement |
| Test runs on the netlist | under 50,000 cycles each | 1,408 (shift), 23,710 (BIST), 3,019 (key clear), 1,179 (reset) | stitched placed netlist, before the clock tree |
| Setup and hold in every mode at SS and FF | closed on the routed block | not run | the flow stops before the clock tree |
| Hold buffers | under 8% of cell area | not run | |
| Static IR drop | 2.4% per rail at peak load | not run | |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 15 of 20 (another draw, `--seed 2`, on commit `b5fc77e`: 24 of 30 and 18 of 20) | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | passes | `signoff run --only coverage` |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size, a testbench whose ten runs pass, constraints for the four modes, the flow through global placement with its checks, scan chain stitching and the test simulations on the placed netlist. What is open: placed timing, the clock tree, routing, GDS and every sign-off item that needs them, and the items in `signoff/pending`.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which judges every check of the block), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with the `cryptography` package, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, checks that the generated cases are reproduced, runs the unit testbenches, runs `signoff run signoff/grossular_tai.toml --only lock,design,bench,coverage,mutants`, takes the design through global placement with its checks, runs `signoff run --early` on the placed database, stitches the chains with their check, and shows that every check of the project's own fails on a bad input. It ends with a line of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `repair` | one flow stage each, rerun only when its inputs change |
| `make timing` | placed timing of the at-speed modes at SS, and the SLVT share |
| `make stitch` | scan chains on the placed database, with the chain check |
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
| `doc/` | specification, interface, integration notes, design review, verification and protocol models |
| `runs/` | the table of runs and the record of each run that decided something |
