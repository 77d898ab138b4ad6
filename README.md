# Grossular-TAI

Grossular-TAI is the TLS record tracker and alert injector of a decryption-inspection firewall ASIC. It follows the TLS records of up to 512 TCP sessions on one 200G port, carried as 256-bit AXI4-Stream segments, and on a verdict ends a session cleanly: it cuts the session's next segment at the end of the record in flight, drops the session's later traffic, and sends a fatal TLS 1.3 alert sealed with AES-GCM followed by a TCP reset. The block is one flat level, `grossular_tai`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with ten fakeram SRAM macros, and the chip places it eight times.

![Placement](runs/placement.png)

The picture is the globally placed and repaired block of the run [Fifth placement](runs/fifth_placement.rst): the key and IV/H macros in the north row, the state macros south-west, the inject buffers south-east.

![Layout](runs/layout.png)

The second picture is the filled final layout of run [Third routed pass](runs/third_routed_pass.rst), whose detailed route is the router's initial route with its violations left in place.

## Status

The design is **not signed off**. RTL, testbench, model, constraints and the flow stages from RTL to GDS exist. The block was rebuilt from synthesis in run [Third routed pass](runs/third_routed_pass.rst), with synthesis keeping the RTL's vector ports and a new hold stage between global and detailed routing that repairs hold against the global routes' parasitics: clock tree, global route without overflow, hold stage, then the router's initial route, which reaches every SRAM pin and leaves 65,852 violations. Its search and repair iterations need more memory than 12 threads leave on this machine (47 GB), so the route stage ends after the initial route (`DRT_ITERATIONS` = 0) and the layout is not clean. One whole `signoff` run was made on the GDS of run Third routed pass (SIGNOFF FAIL, figures in `runs/signoff.csv`): lock, design, bench, coverage, mutants, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions and goals pass, and crossings and power failed only on their pending rows, which nothing failed under any more (removed since); gatesim failed one run on the final netlist, which a testbench correction of commit `f82c329` cleared (`signoff run --only bench,gatesim` then passes every run); routing, lvs, drc, slack, clocks, electrical and ir fail, and each miss stands in `signoff/pending` with its figure. An earlier whole run on run [Second routed pass](runs/second_routed_pass.rst) could not run its gate simulations, power and drop analysis on split bus ports. The four final-netlist simulations and the chain, hold buffer and SLVT checks pass on the final netlist and database; the clock skew check does not. The RTL is frozen at commit `ae01fee`; a later RTL change needs a reason from a report, a review or a failing test. The bench figures come from commit `e2a0f68`, the coverage and mutant figures from the bench of commit `f82c329` on the frozen RTL, the placed figures from run Fifth placement, and the clock tree, routing, final-database and sign-off figures from run Third routed pass, made with the flow of commit `9494c20` (RTL `ae01fee`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Through traffic | 1 beat per cycle (1,000 beats per kcycle) | 1,000 | bench `workload` |
| Through latency | at most 9 cycles | 9 | bench `workload` |
| Alert interval | at most 64 cycles (`GHASH_DIGIT` 16 to 64) | 51 at `GHASH_DIGIT` = 16 | bench `workload` |
| Core clock at SS | WNS no worse than -50 ps after placement | -5.2 ps (TNS -46.1 ps) in func, capture and bist | [Fifth placement](runs/fifth_placement.rst) |
| Size | about 50,000 placed instances (estimate) | 94,235 cells after repair, 111,205 after the clock tree, 120,842 after the hold stage | [Third routed pass](runs/third_routed_pass.rst) |
| Starting utilization | 56% | 56.02% after global placement | [Fifth placement](runs/fifth_placement.rst) |
| SLVT share | at most 28% of instances | 2.6% (3,118 of 120,840) in the final database | [Third routed pass](runs/third_routed_pass.rst) |
| Scan chains | 16, lengths within 1% | 16 chains of 1,244 and 1,245 flops, 5 lockup latches; the chain check and the shift through all chains pass on the final database and netlist | [Third routed pass](runs/third_routed_pass.rst) |
| Hold buffers | under 8% of cell area | 7.34% (19,360 buffers) in the final database | [Third routed pass](runs/third_routed_pass.rst) |
| Clock tree | insertion at most 650 ps, skew at most 150 ps | routed wires: SS 413 to 624 ps, skew 210 ps; FF 252 to 407 ps, skew 155 ps (skew not met at either); sign-off's port register skew 66.9 ps at FF against 50 ps and clock pin slew 166.9 ps at TT against 60 ps on 10 pins | [Third routed pass](runs/third_routed_pass.rst) |
| Setup after the clock tree | closed at SS | -111.6 ps (TNS -5.4 ns) after the hold stage; sign-off -107.7 ps on 436 endpoints | [Third routed pass](runs/third_routed_pass.rst) |
| Hold after the clock tree | closed at SS and FF | -14.1 ps after the hold stage; sign-off -19.9 ps at FF (181 endpoints) in func, and -323.5 ps in shift between the two clocks | [Third routed pass](runs/third_routed_pass.rst) |
| Global route | no overflow | no overflow (31.5% of tracks) | [Third routed pass](runs/third_routed_pass.rst) |
| Detailed route | no violation | every SRAM pin reached; the initial route left 65,852 violations, which the stage leaves in place | [Third routed pass](runs/third_routed_pass.rst) |
| Static IR drop | 2.4% per rail at peak load | 16.1% on VDD, 24.7% on VSS (sign-off's ir check) | [Third routed pass](runs/third_routed_pass.rst) |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 15 of 20 (`--seed 2`: 28 and 18, `--seed 3`: 30 and 18, both with the bench of commit `27dcf03`) | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.6% and 97.7% | `signoff run --only coverage` |

What is closed: the specification and its review table, the two protocol models, the reference model, the full RTL at its full size, a testbench whose twelve runs pass on the RTL and on both netlists, constraints for the four modes, placed timing within the target, scan chain stitching, the clock tree, global routing and hold stages, pin access to every SRAM pin in detailed routing, the final-netlist simulations, the hand-off views, and one whole sign-off run on a routed GDS. What is open: a clean detailed route (65,852 violations after the router's initial route, in the logic between the macro rows; its repair iterations need more memory than 12 threads leave), the static drop (16.1% and 24.7% against 2.4%: the M8 and M9 straps run only under the bumps), the setup miss and the last hold misses after the tree, hold in shift between the two clocks, the clock skew and port register skew, slew on the routed wires, the ECO stage, which has not passed, and the items in `signoff/pending`.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which judges every check of the block), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with the `cryptography` package, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, checks that the generated cases are reproduced, runs the unit testbenches, runs `signoff run signoff/grossular_tai.toml --only lock,design,bench,coverage,mutants`, takes the design through global placement with its checks, runs `signoff run --early` on the placed database, stitches the chains with their check, and shows that every check of the project's own fails on a bad input. It ends with a line of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `stitch`, `repair` | one flow stage each, rerun only when the content of an input changes |
| `make cts`, `grt`, `hold`, `route`, `eco`, `final`, `gds` | clock tree, global route with setup repair, hold repair on the global routes, detailed route (`DRT_ITERATIONS`, 0 by default: the initial route only), timing ECO, fill and the final views, and the GDS; `final` takes the routed database without the ECO unless `SKIP_ECO=0` |
| `make timing` | placed timing of the at-speed modes at SS, and the SLVT share |
| `make final-checks`, `make final-sims` | the own checks and the test simulations on the final database and netlist |
| `make signoff` | everything to GDS, the own checks and simulations, then `signoff run` recorded in `runs/signoff.csv` |
| `make views` | the hand-off views under `build/views` |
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
| `doc/` | specification, interface, integration notes, physical implementation, design review, verification and protocol models |
| `runs/` | the table of runs and the record of each run that decided something |
