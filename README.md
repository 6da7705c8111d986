# Remap engine

The remap engine is the wear-leveling stage of a DDR5-attached storage-class memory DIMM controller. It takes 64-byte line reads and writes from the host side, spreads them over four media channels by a fixed address interleave, and remaps each channel's 2,048 regions through an indirection table. Each channel counts the writes that every physical region receives and exchanges its most written region with its least written one, line by line, while traffic continues. The design is in SystemVerilog for ASAP7 at 1.2 GHz: one top (`remap_engine`) and one channel partition (`remap_channel`) that is hardened once and placed four times, with 32 SRAM macros in all.

![Routed partition](runs/remap_channel_final.png) ![Routed top](runs/remap_engine_final.png)

**Status: not signed off.** Both levels are routed with 0 router violations, streamed to GDS and judged by a whole `signoff run` each (run `second_pass`). The partition `remap_channel` passes 22 checks, among them DRC, LVS, equivalence, RTL comparison, IR drop, crossings, coverage and mutants, and slack, clocks, electrical and gatesim stay open. The top `remap_engine` passes lock, size, design, bench, coverage, mutants, constraints and exceptions, and placement, grid, routing, power, IR drop, DRC, corners and parasitics have nothing left to fail (their verdict is FAIL only because pending rows of the last pass remained). Structure and crossings pass in a later partial run with the corrected configuration. Slack, electrical, clocks, LVS (5 shorts at partition pins), the partition abstract, gatesim, equivalence and RTL comparison stay open. Every open item is in `signoff/pending` with its figure and cause. The layout figures come from the flow of commit df76b46 (RTL of commit 7b2856b for the top and 3be7a10 for the partition) and `signoff run` on that commit. Commit 11aefa1 has since changed the top's read pin registers, which has been judged only at the clock tree stage.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| host throughput, mixed reads and writes | at least 32 bytes a cycle | 32.76, at the covered latency of 60 ns | bench run `test=workload`, signoff `bench` |
| covered media read latency (queue depth 12) | 12 to 24 entries, latency scaling with depth | mixed 60 ns, reads 60 ns, writes 100 ns | bench runs `test=workload`, `test=read_stream`, `test=write_stream` |
| latency, host capture to channel queue | at most 8 core cycles | 3 to the queue, 6 ready to issue (7 for a write); media command at 15 (read) and 16 (write) | RTL assertions; bench run `test=latency` |
| counter increment | one cycle from read-data to write-data register, with forwarding | one cycle, forwarding at two points | RTL; bench run `test=ordering` |
| divider phase after reset | identical in all four partitions | identical after every reset | bench run `test=reset` |
| no unknown control output after reset | none | none | `make four-state` |
| partition cells | about 22,000 (ceiling 44,000, synthesis bar 66,000) | 48,211 synthesized, 53,743 routed | signoff `size`; `scripts/outline.tcl` |
| top cells, own | about 14,000 (ceiling 28,000) | 30,429 synthesized, 45,898 routed | `build/remap_engine/synth_stat.txt`; `scripts/outline.tcl` |
| partition utilization | 54% | 56.4% routed on a 116.64 x 231.12 um die | `scripts/outline.tcl` |
| partition channels at the top | at most 12 um | 10.08 um | `scripts/outline.tcl` |
| setup at SS, partition | WNS 0 | -73.7 ps in func (11 endpoints); shift +48.8 ps | signoff `slack` |
| hold, partition | 0 at SS and FF | func -0.2 ps (SS), -12.5 ps (FF, 18 scan inputs); shift -387 ps (292, media inputs and divided branches) | signoff `slack` |
| setup at SS, top | WNS 0 | -194.3 ps (1,185 endpoints); -23.1 ps at the tree stage with commit 11aefa1 | signoff `slack`; run `engine_read_paths` |
| hold, top | 0 at SS and FF | -53.6 ps (SS), -41.4 ps (FF), partition read data into the landing registers | signoff `slack` |
| SLVT share | at most 35% of cells | 5.9% (partition), 11.6% (top) | `make slvt-share` |
| IR drop, partition | 1% of the supply | 0.63% (VSS), after the grid change of commit 7ba43e2 (was 2.10%) | signoff `ir` |
| IR drop, summed over the levels | 3% | 2.00% (0.63% partition, 1.37% top) | `make ir-total` |
| clock-pin slew at TT | 60 ps | 91.8 ps on 2 partition pins; 222 ps on 12 top pins | signoff `clocks` |
| clock insertion and skew, flat | 595 / 714 / 100 / 80 ps | WC: `clk_core` 716 ps and 404 ps of skew, `clk_dfi` 748 ps and 110 ps, crossing skew 167 to 170 ps; BC: crossing skew 83 to 85 ps | `make clock-report` |
| DRC, LVS, equivalence, partition | clean | clean | signoff `drc`, `lvs`, `equiv` |
| coverage, both levels | 90% of lines and branches | 99.8% lines, 99.8% branches (partition); 99.9% and 99.9% (top) | signoff `coverage` |
| mutants, partition | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20 | signoff `mutants` |
| mutants, top | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | signoff `mutants` |
| DRC, top | clean | 0 violations on 375 of 1,872 windows (the command's sample) | signoff `drc` |
| scan chains | 4 a partition, 4 at the top | 4 x 3,443 flops a partition (9 lockups), each 3,445 long from the top's ports with its head and tail flops; the top's own 2,181 to 2,193 | `make scan-shift` on both routed netlists |

## Closed and open

Closed: the interface specification and the plan in `doc/`, the reference model and the two Murphi models (`make model`), the RTL of both levels at full size, the testbench (twelve runs, all passing at both levels), constraints by mode, scan stitching with head and tail flops at the top, both levels through routing and GDS with their whole sign-off runs, the partition's power grid (IR 0.63%), the floorplan check in CI, the four-state check, the scan shift simulation on both routed netlists, and coverage and mutants in CI.

Open, each listed in `signoff/pending` with its figure and cause:

- Top setup. The routed top misses by up to 194 ps on the return buffer's SRAM data paths and the read pin registers. Commit 11aefa1 clocks the read pin registers in gated groups and keeps the ready pin off every D pin, which took the tree stage from -104.4 to -23.1 ps (TNS -33.8 ns to -0.58 ns) in a separate build; the top has not been routed with it yet.
- Top hold (-53.6 ps at SS, -41.4 ps at FF) from the partitions' read data into the landing registers. The top leaves fast-corner hold after global route to the ECO round, which has no working run yet: on this pass's partition its first step stopped with EST-0104 after splitting the slow clock leaves.
- Top slew: the `test_mode` nets to the partitions are unbuffered (5.27 ns), because case analysis keeps the flow's repair off them, and the `scan_en` tree to the landing registers reaches 1.41 ns.
- Top LVS: 5 shorts where the top's wires meet partition pins (`req_offset[39]` to VSS, `req_region[11,13,14]`, `req_offset[46]`), and the partition's routed abstract differs from the placed one in 12 obstruction layers.
- Gate simulation. At the top every run fails from every start, and at the partition from start 3, because the bench's clock monitor judges the divided clocks 47 ns into reset, before reset has acted. At the partition `test=scan` fails too: the bench expects `scan_out` low, as the RTL ties it, but the netlist's chains are stitched, and the dispatch check fires while the partition shifts. These are faults of the bench and of the checks' arming, not of the netlists.
- Top equivalence and RTL comparison: the 16 partition `scan_in` pins are driven by the top's head flops in the layout and by ports in the RTL. `[[inserted]]` names ports only, so the head flops belong in the RTL.
- Clock tree: at WC the top's `clk_core` reaches 716 ps of insertion (limit 595) with 404 ps of skew, and the crossing registers of each partition lie 167 to 170 ps apart against 80 ps (R8), so the divided-clock spines and the top's trunk need rework.
- Partition setup -73.7 ps (11 endpoints) and hold -12.5 ps at FF, 17 slew pins and 2 clock pins at TT: the ECO round that repairs them exists but has not completed a run.
- Shift mode: 128 `media_rdata` hold misses that the mode file cannot move onto the forwarded clock (the shared file can, at the next placement), and 164 D-pin hold paths into the delayed divided branches, which would also fail a capture cycle clocked by `scan_clk` (run `channel_shift_constraints`).
- Six mutant survivors cannot be caught by a bench that follows the specification (the top's 0, 30 and 105, the partition's 9, 90 and 106); the bars are met.
- The partition is about twice the planned 22,000 cells, and the top about twice its planned 14,000: the queue entries, the read return path and the landing buffers are flip-flops.

## RTL freeze

RTL freeze is not declared. The routed top still calls for RTL work on its read path (commit 11aefa1 is its first step, not yet routed), and the gate simulation calls for mending the bench and the checks' arming around scan.

The partition's routed area in this pass (8,908.6 um2 of cells, 97.5 um2 of taps and 5,769.5 um2 of macros) gives a core of 27,361 um2 at 54%. A tall 1:2 outline on whole sites and rows is then a die of 119.232 x 237.60 um (core 117.07 x 235.44 um, 53.6%). With channels of 10.08 um and the 120 um north strip, which the top's global route has now confirmed (0 overflow), the top would be 523.296 x 365.04 um.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command (also `make test`): model tests, the four-state check and its fault case, sign-off function checks of both levels side by side with mutants and coverage, the partition's flow through global placement and scan stitching, the floorplan and scan check with its bad cases, and the early sign-off of both levels; 31 minutes on a loaded machine (run `ci_from_empty`, fourth) |
| `make bench`, `make function` | `signoff run --only lock,design,bench` at both levels, and with mutants and coverage |
| `make signoff` | both levels to GDS, then `signoff run` in full at both levels, the own checks, the scan shift simulation and the four-state check; hours, outside CI |
| `make channel-final`, `make engine-final` | one level to its routed, filled database and GDS (`build/LEVEL/final.odb`, `final.gds`); each stage saves a database and is redone only when its inputs' content changes. `ECO_LEVELS=remap_channel` adds the ECO round (repair on the extracted database, then routing again) to that level; it has not yet completed a run, so no level runs it by default |
| `make views` | hand-off views of both levels in `build/views`: GDS, abstract LEF, netlist, SDC, and Liberty and SPEF at WC, TC and BC |
| `make scan-shift`, `make scan-shift-cases` | the scan shift simulation through every chain of each level's routed netlist, and its bad cases |
| `make own-checks`, `make own-check-cases` | flat timing, clock insertion and skew (`make clock-report`), SLVT share, outline and summed IR drop, from the sign-off runs' outputs, and their bad cases |
| `make four-state` | the four-state simulation after reset (Icarus) |
| `make bench-cases` | the bench on each fault case in `tests/cases/bench_*.patch` (Verilator), where the run that the case names must fail; about 25 minutes, outside CI |
| `make model` | reference model tests and the Murphi models (outside CI) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the top-level testbench and its media model |
| `model/` | reference model, its tests and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings through synthesis and the project's own Tcl stages to GDS |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |
