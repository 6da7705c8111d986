# Remap engine

The remap engine is the wear-leveling stage of a DDR5-attached storage-class memory DIMM controller. It takes 64-byte line reads and writes from the host side, spreads them over four media channels by a fixed address interleave, and remaps each channel's 2,048 regions through an indirection table. Each channel counts the writes that every physical region receives and exchanges its most written region with its least written one, line by line, while traffic continues. The design is in SystemVerilog for ASAP7 at 1.2 GHz: one top (`remap_engine`) and one channel partition (`remap_channel`) that is hardened once and placed four times, with 32 SRAM macros in all.

![Placed top with its four partitions](runs/remap_engine_place.png)

**Status: not signed off.** Both levels are placed at full size with scan flops swapped in; neither has a clock tree or routing yet, so no level has a whole sign-off run. The function figures below come from a CI run of `.ci/run` on a clean clone of commit 7e557ea, whose RTL and bench are those of this commit (about 21 minutes; the early run of the top was repeated on cd18ca2 after its typical view was named). The placement figures come from the runs in `runs/` on the same RTL. Timing figures are estimates from placement (ideal clocks, SRAMs timed by their typical-only views with a 10% derate).

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| host throughput, mixed reads and writes | at least 32 bytes a cycle | 32.76, at the covered latency of 60 ns | bench run `test=workload`, signoff `bench` |
| covered media read latency (queue depth 12) | 12 to 24 entries, latency scaling with depth | mixed 60 ns, reads 60 ns, writes 100 ns | bench runs `test=workload`, `test=read_stream`, `test=write_stream` |
| latency, host capture to channel queue | at most 8 core cycles | 3 to the queue, 6 ready to issue (7 for a write); media command at 15 (read) and 16 (write) | RTL assertions; bench run `test=latency` |
| counter increment | one cycle from read-data to write-data register, with forwarding | one cycle, forwarding at two points | RTL; bench run `test=ordering` |
| divider phase after reset | identical in all four partitions | identical after every reset | bench run `test=reset` |
| no unknown control output after reset | none | none (after the fix in commit 3fd819e) | `make four-state` |
| partition cells | about 22,000 (ceiling 44,000, synthesis bar 66,000) | 48,218 synthesized | run `channel_qd12` |
| top cells, own | about 14,000 (ceiling 28,000) | 29,093 synthesized (trial), 32,744 placed | runs `channel_trial_qd16`, `engine_qd12` |
| partition utilization | 54% | 54.4% on a 116.64 x 231.12 um die | `scripts/check_floorplan.tcl`, run `channel_qd12` |
| setup at SS, func, partition | WNS 0 | 0 ps (worst +37.9 ps) at detailed placement, estimate | run `channel_qd12` |
| setup at SS, func, top | WNS 0 | -266.5 ps (TNS -1.81 ns) on 12 `scan_out` ports; every other endpoint meets, estimate | run `engine_qd12` |
| SLVT share | at most 35% of cells | 9.3% (partition), 9.6% (top) | synthesis, runs `channel_qd12`, `channel_trial_qd16` |
| mutants, partition | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20 | signoff `mutants`, CI |
| mutants, top | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 18 of 20 (26 of 30 sits exactly on the bar) | signoff `mutants` |
| hold, clock insertion and skew, IR drop, DRC, LVS | specification's limits | not run yet | |

## Closed and open

Closed: the interface specification and the plan in `doc/`, the reference model and the two Murphi models (`make model`), the RTL of both levels at full size, the testbench (twelve runs, all passing at both levels), constraints by mode, the flow through detailed placement at both levels, the floorplan check in CI, and the four-state check.

Open, each listed in `signoff/pending` with its cause:

- The top's `scan_out` ports miss their 50% budget in func mode from the east partitions. The chains are not stitched yet; a top-level flop near the west edge at the end of each partition chain is planned with the stitching.
- Scan stitching, clock trees, routing, GDS and hand-off views, and the whole sign-off run at both levels.
- Five survivors of the two mutant draws (listed by `signoff run --only mutants`) have no test that can catch them. The top's mutants 0, 30 and 105 and the partition's 9 and 90 change nothing at the ports that the specification fixes, and the partition's 106 needs 2^26 swaps. The bars are met.
- The partition is about twice the planned 22,000 cells, and the top about twice its planned 14,000: the queue entries, the read return path and the landing buffers are flip-flops. The queue depth was lowered to 12, the accepted depth nearest the plan, which sets the covered latency at 60 ns. A read could leave its 512-bit queue entry when it issues, since only writes use the entry's data, which would decouple the covered latency from the queue depth; that is an architecture change for a later review.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command (also `make test`): model tests, the four-state check and its fault case, sign-off function checks of both levels with mutants, the partition's flow through global placement, the floorplan check with its bad cases, and the early sign-off of both levels; about 21 minutes |
| `make bench`, `make function` | `signoff run --only lock,design,bench` at both levels, and with mutants |
| `make four-state` | the four-state simulation after reset (Icarus) |
| `make bench-cases` | the bench on each fault case in `tests/cases/bench_*.patch` (Verilator), where the run that the case names must fail; about 25 minutes, outside CI |
| `make model` | reference model tests and the Murphi models (outside CI) |
| `make channel-place`, `make engine-place` | each level through detailed placement |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the top-level testbench and its media model |
| `model/` | reference model, its tests and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings through synthesis and the project's own Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |
