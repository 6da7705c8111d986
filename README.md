# Remap engine

The remap engine is the wear-leveling stage of a DDR5-attached storage-class memory DIMM controller. It takes 64-byte line reads and writes from the host side, spreads them over four media channels by a fixed address interleave, and remaps each channel's 2,048 regions through an indirection table. Each channel counts the writes that every physical region receives and exchanges its most written region with its least written one, line by line, while traffic continues. The design is in SystemVerilog for ASAP7 at 1.2 GHz: one top (`remap_engine`) and one channel partition (`remap_channel`) that is hardened once and placed four times, with 32 SRAM macros in all.

![Routed partition](runs/remap_channel_final.png) ![Routed top](runs/remap_engine_final.png)

**Status: not signed off.** Both levels are routed with 0 router violations, streamed to GDS and judged by a whole `signoff run` each (run `third_pass`). The partition `remap_channel`, after its ECO round on the routed database, passes 24 checks, among them DRC, LVS, equivalence, RTL comparison, crossings, electrical, clocks, IR drop, gatesim, coverage and mutants, and only slack stays open (-7.4 ps setup on 3 endpoints, -1.4 ps hold on 1). Its verdict reads FAIL only because the pending rows for electrical and clocks found nothing left to fail, and those rows are now gone. The top `remap_engine` now passes equivalence, RTL comparison, LVS, macro views, gatesim and bench as well, and stays open on slack (-96.9 ps setup, -44.3 ps hold at FF), electrical, clocks and levels. Every open item is in `signoff/pending` with its figure and cause. The top's figures come from the flow of commit f00125c (RTL of commit 4e0c16d), built from an empty build folder, and its sign-off run on that build, with the partition as routed before its ECO round. The partition's figures come from the ECO round of commit 150cabe on that build and its sign-off run at commit 28dd86e. The top has not yet been laid out again against the partition after its round.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| host throughput, mixed reads and writes | at least 32 bytes a cycle | 32.76, at the covered latency of 60 ns | bench run `test=workload`, signoff `bench` |
| covered media read latency (queue depth 12) | 12 to 24 entries, latency scaling with depth | mixed 60 ns, reads 60 ns, writes 100 ns | bench runs `test=workload`, `test=read_stream`, `test=write_stream` |
| latency, host capture to channel queue | at most 8 core cycles | 3 to the queue, 6 ready to issue (7 for a write); media command at 15 (read) and 16 (write) | RTL assertions; bench run `test=latency` |
| counter increment | one cycle from read-data to write-data register, with forwarding | one cycle, forwarding at two points | RTL; bench run `test=ordering` |
| divider phase after reset | identical in all four partitions | identical after every reset | bench run `test=reset` |
| no unknown control output after reset | none | none | `make four-state` |
| partition cells | about 22,000 (ceiling 44,000, synthesis bar 66,000) | 48,218 synthesized, 53,045 routed | signoff `size`; `scripts/outline.tcl` |
| top cells, own | about 14,000 (ceiling 28,000) | 29,841 synthesized, 44,496 routed | `build/remap_engine/synth_stat.txt`; `scripts/outline.tcl` |
| partition utilization | 54% | 54.4% placed, 56.2% routed on a 116.64 x 231.12 um die | `scripts/outline.tcl` |
| partition channels at the top | at most 12 um | 10.08 um | `scripts/outline.tcl` |
| setup at SS, partition | WNS 0 | -7.4 ps in func (3 endpoints); shift +102.4 ps | signoff `slack` |
| hold, partition | 0 at SS and FF | -1.4 ps at FF in func and shift (1 endpoint); +23.9 ps at SS | signoff `slack` |
| setup at SS, top | WNS 0 | -96.9 ps (706 endpoints, TNS -14.7 ns) | signoff `slack` |
| hold, top | 0 at SS and FF | -6.0 ps (SS), -44.3 ps (FF, 1,546 endpoints), host inputs into the write beat registers | signoff `slack` |
| SLVT share | at most 35% of cells | 5.9% (partition), 10.5% (top) | `make slvt-share` |
| IR drop, partition | 1% of the supply | 0.55% | signoff `ir` |
| IR drop, summed over the levels | 3% | 2.17% (0.59% partition before its ECO round, 1.58% top) | `make ir-total` |
| clock-pin slew at TT | 60 ps | partition 52.2 ps at most; 283 ps on 49 top pins | signoff `clocks` |
| clock insertion and skew, flat | 595 / 714 / 100 / 80 ps | WC: `clk_core` 775.9 ps and 426.1 ps of skew, `clk_dfi` 644.2 ps and 69.9 ps, `clk_ca` 633.1 ps and 78.3 ps, crossing skew 60.9 to 61.7 ps; BC: crossing skew 50.5 ps | `make clock-report` |
| DRC, LVS, equivalence, partition | clean | clean | signoff `drc`, `lvs`, `equiv` |
| LVS, equivalence, RTL comparison, top | clean | clean | signoff `lvs`, `equiv`, `rtl` |
| coverage, both levels | 90% of lines and branches | 99.8% lines, 99.8% branches (partition); 99.9% and 99.9% (top) | signoff `coverage` |
| mutants, partition | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 17 of 20 | signoff `mutants` |
| mutants, top | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | signoff `mutants` |
| DRC, top | clean | 0 violations on 375 of 1,872 windows (the command's sample) | signoff `drc` |
| scan chains | 4 a partition, 4 at the top | 4 x 3,443 flops a partition (9 lockups), each 3,445 long from the top's ports with its head and tail flops; the top's own 2,259 to 2,260 | scan stitching reports; `make scan-shift` |

## Closed and open

Closed: the interface specification and the plan in `doc/`, the reference model and the two Murphi models (`make model`), the RTL of both levels at full size, the testbench (twelve runs, all passing at both levels and on both routed netlists), constraints by mode, scan stitching with head flops in the top's RTL and tail flops in the layout, both levels through routing and GDS with their whole sign-off runs, the partition's power grid, its slew and clock-pin slew after the ECO round, crossing skew within each partition (R8), the top's LVS, equivalence and RTL comparison, the floorplan check in CI, the four-state check, the scan shift simulation, and coverage and mutants in CI.

Open, each listed in `signoff/pending` with its figure and cause:

- Top setup, -96.9 ps on the return buffer's landing heads into the return SRAMs' write data. Each head bit fans out to 40 loads and the SRAM is clocked 92 ps before the head. The flow's estimate at global route saw these paths at no worse than -34.5 ps.
- Top hold at FF, -44.3 ps on 1,546 endpoints, the worst host inputs into `u_host_port.write_beat`, whose clock leaf drives 86 fF and arrives about 100 ps late. The top has no fast-corner hold pass after global route.
- Top slew (194 pins at up to 417 ps) and clock-pin slew (49 pins at up to 283 ps), and port-register clock skew (58 of 617 registers up to 102.8 ps from the mean).
- Partition setup, -7.4 ps on the enables of three beat clock gates behind a buffer with 98 loads, and hold, -1.4 ps on one scan input, both left by the ECO round. The round repairs on the extracted wires and routes only the changed nets, and the partition now runs it by default. At the top its setup step stopped with GRT-0703 after removing buffers, since mended, and its second try had not finished (run `third_pass`).
- Clock insertion of `clk_core` over the whole block, 775.9 ps at WC against 595 ps, with 426.1 ps of skew. The top's registers are balanced behind 18 delay buffers to the latency of the partition's view, while the partitions' divider registers take the clock ahead of their trees.
- Flat timing: shift hold -102.7 ps on the media read data, which the top's shift file still times from the mean `scan_clk` arrival. The fix is the partition's form, a change of the shared file that the flow reads.
- Six mutant survivors cannot be caught by a bench that follows the specification; the bars are met.
- Bench weaknesses. `test=scan` flushes the chains with zeros and then only checks that `scan_out` is known and steady, which a chain stuck at a constant also passes; the chains themselves are walked by `make scan-shift` alone. The bench turns every RTL assertion off for the first 16 cycles and from the rise of `test_mode` or `scan_en` until the reset after it, so no assertion watches those windows.
- Flow weaknesses. The partition's hold pass after global route times the nets from placement, where the copy buffer's write data paths looked met, and found them at -18.0 ps once routed globally. The top's `clk_core` latency includes its head flops at the west edge (825 ps at the tree stage), which only the shift mode uses.
- The partition is about twice the planned 22,000 cells, and the top about twice its planned 14,000: the queue entries, the read return path and the landing buffers are flip-flops.

## RTL freeze

RTL freeze is declared at commit 4e0c16d. The third pass calls for no further RTL change: its open items are sizing, hold repair, slew and clock-tree work on the routed databases, and one constraint. Later RTL changes need a reason from a report, a review or a failing test.

The outline at 54% utilization, from the placed areas of the third pass:

| Level | Placed area | Die | Core | Utilization |
|---|---|---|---|---|
| `remap_channel` | 14,246.8 um2 (8,379.8 of cells, 97.5 of taps, 5,769.5 of macros) | 116.64 x 233.28 um (27,209.8 um2), tall 1:2 | 114.48 x 231.12 um (26,458.6 um2) | 53.8% |
| `remap_engine` | 12,503.6 um2 of its own (5,844.8 of cells, 434.4 of taps, 6,224.4 of macros), and the four partitions | 512.928 x 360.72 um (185,023.4 um2) | 510.768 x 358.56 um | partitions 10.08 um apart |

The partition's die width stays at whole sites and M5 tracks of the top (a multiple of 0.432 um) and its height at whole rows (a multiple of 2.16 um), so 54% gives a die 2.16 um taller than the one routed in this pass (54.4% placed). The top's width follows from four partitions 10.08 um apart with margins of 8.064 um, and its height from the partition and the 120 um north strip, rounded to the row grid. The top's own area would fill a strip of 45.3 um at 54%, but a strip of 72 um overflowed in global route (run `engine_north_strip`), so routing, not area, sets the strip. The next placement uses this outline.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command (also `make test`): model tests, the four-state check and its fault case, sign-off function checks of both levels side by side with mutants and coverage, the partition's flow through global placement and scan stitching, the floorplan and scan check with its bad cases, and the early sign-off of both levels; 19 minutes on a shared machine (run `ci_from_empty`, fifth) |
| `make bench`, `make function` | `signoff run --only lock,design,bench` at both levels, and with mutants and coverage |
| `make signoff` | both levels to GDS, then `signoff run` in full at both levels, the own checks, the scan shift simulation and the four-state check; hours, outside CI |
| `make channel-final`, `make engine-final` | one level to its routed, filled database and GDS (`build/LEVEL/final.odb`, `final.gds`); each stage saves a database and is redone only when its inputs' content changes. `ECO_LEVELS` names the levels that get the ECO round (repair on the extracted database, then routing of the changed nets); by default only the partition |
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
