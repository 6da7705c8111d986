# Remap engine

The remap engine is the wear-leveling stage of a DDR5-attached storage-class memory DIMM controller. It takes 64-byte line reads and writes from the host side, spreads them over four media channels by a fixed address interleave, and remaps each channel's 2,048 regions through an indirection table. Each channel counts the writes that every physical region receives and exchanges its most written region with its least written one, line by line, while traffic continues. The design is in SystemVerilog for ASAP7 at 1.2 GHz: one top (`remap_engine`) and one channel partition (`remap_channel`) that is hardened once and placed four times, with 32 SRAM macros in all.

![Routed partition](runs/remap_channel_final.png)

**Status: not signed off.** The partition `remap_channel` is routed with 0 router violations, streamed to GDS, and its whole `signoff run` ends in SIGNOFF OPEN: 22 checks pass (DRC, LVS, equivalence, RTL comparison, crossings, structure, grid, placement, routing, power, corners, bench, coverage and mutants among them) and gatesim, ir, slack, clocks and electrical stay open, each in `signoff/pending`. The top `remap_engine` has its scan chains and a clock tree, but its first global route overflowed, so it has no GDS and no whole sign-off run yet. The partition's figures come from the flow and `signoff run signoff/remap_channel.toml` on commit fe43f9e (streamed to GDS by the script of b3d1ddd), and the sign-off configuration of commit a0af9ba, whose run wrote `runs/signoff.csv` (RTL of commit 3be7a10, unchanged since). Function figures come from the same run's bench, coverage and mutants. Top timing figures are estimates from placement and the clock tree stage.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| host throughput, mixed reads and writes | at least 32 bytes a cycle | 32.76, at the covered latency of 60 ns | bench run `test=workload`, signoff `bench` |
| covered media read latency (queue depth 12) | 12 to 24 entries, latency scaling with depth | mixed 60 ns, reads 60 ns, writes 100 ns | bench runs `test=workload`, `test=read_stream`, `test=write_stream` |
| latency, host capture to channel queue | at most 8 core cycles | 3 to the queue, 6 ready to issue (7 for a write); media command at 15 (read) and 16 (write) | RTL assertions; bench run `test=latency` |
| counter increment | one cycle from read-data to write-data register, with forwarding | one cycle, forwarding at two points | RTL; bench run `test=ordering` |
| divider phase after reset | identical in all four partitions | identical after every reset | bench run `test=reset` |
| no unknown control output after reset | none | none (after the fix in commit 3fd819e) | `make four-state` |
| partition cells | about 22,000 (ceiling 44,000, synthesis bar 66,000) | 48,218 synthesized, 53,742 routed | signoff `size`; `scripts/outline.tcl` on the routed database |
| top cells, own | about 14,000 (ceiling 28,000) | 29,093 synthesized (trial), 32,744 placed | runs `channel_trial_qd16`, `engine_qd12` |
| partition utilization | 54% | 56.4% routed (54.4% placed) on a 116.64 x 231.12 um die | `scripts/outline.tcl` |
| setup at SS, func, partition | WNS 0 | -26.6 ps (6 endpoints, TNS -93 ps), output budget -2.6 ps | signoff `slack` |
| hold, partition | 0 at SS and FF | -3.9 ps at SS (1 endpoint), -10.6 ps at FF (23) | signoff `slack` |
| setup at SS, func, top | WNS 0 | -252.3 ps on the `scan_in` paths into the partitions; -122.1 ps at the read output clock gate's enable, -109.1 ps at the return buffer's landing heads, -7.9 ps at host input registers (estimate at the clock tree stage, 120 um strip) | clock tree stage, estimate |
| SLVT share | at most 35% of cells | 5.9% (partition, routed), 9.5% (top, placed) | `scripts/cell_share.py` |
| IR drop, partition | 1% of the supply | VDD 1.10%, VSS 2.10% | signoff `ir` |
| clock-pin slew at TT, partition | 60 ps | 75.7 ps on 10 pins of the `clk_dfi` tree | signoff `clocks` |
| DRC, LVS, equivalence, partition | clean | clean | signoff `drc`, `lvs`, `equiv` |
| coverage, both levels | 90% of lines and branches | 99.8% lines, 99.8% branches (partition); 99.9% and 99.9% (top) | signoff `coverage` |
| mutants, partition | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20 | signoff `mutants` |
| mutants, top | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | signoff `mutants` |
| scan chains | 4 a partition, 4 at the top | 4 x 3,443 flops a partition (9 lockups); the top's own 2,192 to 2,193 | `make scan-shift` (partition on its routed netlist, top on its placed one) |
| clock insertion and skew, flat timing, IR summed | 595 / 714 / 100 / 80 ps, 3% | not run: the top is not routed | |

## Closed and open

Closed: the interface specification and the plan in `doc/`, the reference model and the two Murphi models (`make model`), the RTL of both levels at full size, the testbench (twelve runs, all passing at both levels), constraints by mode, scan stitching at both levels, the partition through routing and GDS with its whole sign-off run, the floorplan check in CI, the four-state check, the scan shift simulation, and coverage and mutants in CI.

Open, each listed in `signoff/pending` with its figure and cause:

- The top is not routed. Its first global route, with a north strip of 72 um, overflowed by 116,546 on M2, M4 and M6 at the strip's centre, because only M7 passes over the partitions and the buses to and from all four cross the strip. With a strip of 120 um (die 512.928 x 358.56 um) the first routing pass left an overflow of 1,004, and the top is being routed again. Its clock tree stage missed setup by up to 252 ps on the `scan_in` paths into the partitions in func mode, which a flop per partition chain at the west edge would fix, as it does for `scan_out`.
- The top's clock tree stage misses setup by 122 ps at the enable of the read output clock gate and by 109 ps at the return buffer's landing heads, whose FIFO head is read through a multiplexer after the tree. Holding the head in its own register, as the placement run foresaw, is an RTL change.
- The partition misses setup by 26.6 ps at SS on six paths from the copy buffer, output budget by 2.6 ps, and hold by 3.9 ps (SS) and 10.6 ps (FF, 23 scan inputs); 22 pins exceed the slew limit after routing; 10 `clk_dfi` clock pins exceed the 60 ps clock slew at TT. No ECO stage exists yet.
- In shift mode the partition's constraints time the forwarded clock ports as data against the 50% budget (-792 ps) and give the media inputs an input delay of 0 (hold -371 ps on 292 endpoints). The shift constraints of those ports need rework.
- The partition's IR drop is 1.10% (VDD) and 2.10% (VSS) against its 1% share, with the worst drop at the south edge, far from the M6 supply pins.
- Gate simulation fails in seed 3 only, at time 0: the return buffer's overwrite assertion fires before the reset has passed the reset pipeline from a random power-up state. The assertion needs arming after the first reset, which is an RTL change.
- Six mutant survivors cannot be caught by a bench that follows the specification (the top's 0, 30 and 105, the partition's 9, 90 and 106, with reasons in the mutant report); the bars are met.
- The partition is about twice the planned 22,000 cells, and the top about twice its planned 14,000: the queue entries, the read return path and the landing buffers are flip-flops. The queue depth was lowered to 12, the accepted depth nearest the plan, which sets the covered latency at 60 ns. A read could leave its 512-bit queue entry when it issues, since only writes use the entry's data, which would decouple the covered latency from the queue depth; that is an architecture change for a later review.

## RTL freeze

RTL freeze is not declared. The gate simulation calls for one RTL change (the assertion above) and the top's clock tree stage for two more (the return buffer's head and the read output gate's enable), and the top has not been routed yet. The RTL has not changed since commit 3be7a10.

The partition's routed area in this pass (8,907.9 um2 of cells, 97.5 um2 of taps and 5,769.5 um2 of macros) gives a core of 27,361 um2 at 54%. A tall 1:2 outline on whole sites and rows is then a die of 119.232 x 237.60 um (core 117.07 x 235.44 um, 53.6%). With channels of 10.08 um and the 120 um north strip, the top would be 523.296 x 365.04 um. The top's figure rests on a strip height that its global route has not confirmed yet.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command (also `make test`): model tests, the four-state check and its fault case, sign-off function checks of both levels side by side with mutants and coverage, the partition's flow through global placement and scan stitching, the floorplan and scan check with its bad cases, and the early sign-off of both levels; 34 minutes on a loaded machine (run `ci_from_empty`) |
| `make bench`, `make function` | `signoff run --only lock,design,bench` at both levels, and with mutants and coverage |
| `make signoff` | both levels to GDS, then `signoff run` in full at both levels, the own checks, the scan shift simulation and the four-state check; hours, outside CI |
| `make channel-final`, `make engine-final` | one level to its routed, filled database and GDS (`build/LEVEL/final.odb`, `final.gds`); each stage saves a database and is redone only when its inputs' content changes |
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
