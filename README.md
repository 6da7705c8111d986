# Remap engine

The remap engine is the wear-leveling stage of a DDR5-attached storage-class memory DIMM controller. It takes 64-byte line reads and writes from the host side, spreads them over four media channels by a fixed address interleave, and remaps each channel's 2,048 regions through an indirection table. Each channel counts the writes that every physical region receives and exchanges its most written region with its least written one, line by line, while traffic continues. The design is in SystemVerilog for ASAP7 at 1.2 GHz: one top (`remap_engine`) and one channel partition (`remap_channel`) that is hardened once and placed four times, with 32 SRAM macros in all.

![Routed top with its four partitions](runs/remap_engine_final.png)

**Status: not signed off.** Release 1.0 is built from run `eighth_pass` (`runs/eighth_pass.rst`), a whole `make signoff` from a clean clone of commit 6385a73 with an empty build folder. The partition `remap_channel` reads **SIGNOFF PASS** (27 checks passed), in a second sign-off run on the same databases after commit f83ba59 removed a pending row that no longer failed. The top `remap_engine` reads SIGNOFF FAIL with 23 checks passed: gatesim failed (12 of 24 runs, a fault of the bench's reset count on one random start, fixed in commit f9a3708: 24 of 24 on the same netlists in a run of its own) and slack (setup -24.1 ps, hold -22.1 ps in shift), clocks (one port register 88.9 ps from the mean), electrical (2 pins at 320.2 ps) and levels stay open; `levels` passes its item when run after the partition's second run. Every figure below comes from that run unless its row names another.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| host throughput, mixed reads and writes | at least 32 bytes a cycle | 32.76, at the covered latency of 60 ns; reads alone 32.0, writes alone 32.0 | bench runs `test=workload`, `test=read_stream`, `test=write_stream`, signoff `bench` |
| covered media read latency (queue depth 12) | 12 to 24 entries, latency scaling with depth | mixed 60 ns, reads 60 ns, writes 100 ns | bench runs `test=workload`, `test=read_stream`, `test=write_stream` |
| latency, host capture to channel queue | at most 8 core cycles | 3 to the queue, 6 ready to issue (7 for a write); media command at 15 | RTL assertions; bench run `test=latency` |
| counter increment | one cycle from read-data to write-data register, with forwarding | one cycle, forwarding at two points | RTL; bench run `test=ordering` |
| a table or counter write cancels a pending renormalization | always | holds, also when the sweep ends while the write is in flight (fixed in commit 0849f63) | bench runs `test=renormalization`, `test=renormalization_table` |
| divider phase after reset | identical in all four partitions | identical after every reset | bench run `test=reset` |
| no unknown control output after reset | none | none | `make four-state` |
| partition cells | about 22,000 (ceiling 44,000, synthesis bar 66,000) | 48,258 synthesized | signoff `size` |
| top cells, own | about 14,000 (ceiling 28,000) | 32,688 synthesized | signoff `size`, `runs/signoff.csv` |
| outline | partition at most 27,210 um2, top at most 185,024 um2 | 116.64 x 233.28 um (27,209.8 um2), 512.928 x 360.72 um (185,023.4 um2) | signoff `goals`, `make outline` |
| setup at SS, partition | WNS 0 | met, +10.0 ps | signoff `slack` |
| hold, partition | 0 at SS, TT and FF | met, +2.8 ps | signoff `slack` |
| setup at SS, top | WNS 0 | -24.1 ps (92 endpoints, TNS -0.68 ns): host inputs into port registers and clock gate enables, and the landing head pointer copies into the return SRAMs' registers (-21.5 ps) | signoff `slack` |
| hold, top | 0 at SS, TT and FF | func met; shift -22.1 ps at FF (240 endpoints, host inputs and `rst_n`), -9.0 ps at TT (3) | signoff `slack` |
| slew | 320 ps | partition passes; top 2 pins at 320.2 ps at SS | signoff `electrical` |
| clock-pin slew at TT | 60 ps | both levels pass | signoff `clocks` |
| port-register clock skew | 41.7 ps from the mean | partition passes; top 88.9 ps at SS (66 of 616 over), 82.5 ps at TT, 79.1 ps at FF, the `rst_n` register | signoff `clocks` |
| gate-level simulation | every run passes | partition 24 of 24; top 12 of 24 in the run, every run on the synthesized netlist from random start 2 failing in the bench's reset check; 24 of 24 with the bench of commit f9a3708 (`runs/eighth_pass/engine_gatesim_checks.txt`) | signoff `gatesim` |
| IR drop, partition | 1% of the supply | 0.527% | signoff `ir`, `make ir-total` |
| IR drop, top and summed over the levels | 2% at the top, 3% summed | top 1.384%, summed 1.911% | signoff `ir`, `make ir-total` |
| SLVT share | at most 35% of cells | 7.3% (partition), 9.4% (top) | `make slvt-share` |
| clock insertion, flat, func | `clk_core` 595 ps, `clk_dfi` and `clk_ca` 714 ps | WC: `clk_core` 654.1 ps, `clk_dfi` 709.6 ps, `clk_ca` 670.1 ps | `make clock-report`, `runs/clock_report_func_WC.txt` |
| clock skew, flat | 100 ps for each clock over the block | func WC `clk_core` 151.5 ps, BC 159.8 ps; shift WC `scan_clk` 157.0 ps, BC 159.8 ps; `clk_dfi` and `clk_ca` met | `make clock-report` |
| crossing skew in each partition | 80 ps | 138.7 to 138.9 ps at WC, 92.0 to 92.1 ps at BC | `make clock-report` |
| top trunk | at most 230 ps at SS, pins within 15 ps | 280.2 ps on average at WC in run `fifth_pass`; not measured in `eighth_pass` | `runs/fifth_pass.rst` |
| partition register latency | at most 330 ps at SS | 253.0 to 343.3 ps at WC (175.1 to 244.7 ps at BC): over by 13.3 ps | `runs/eighth_pass/channel_register_latency.txt` |
| flat timing | passes in func and shift at WC and BC | func WC setup -24.1 ps; shift BC hold -22.1 ps; func BC and shift WC pass (shift WC setup 2,873.0 ps, fifth pass -153.1 ps) | `make flat-timing` |
| media ports at the top, flat | 750 ps data, 1,330 ps command against the forwarded clocks | all 12 groups met in all four sessions: worst setup 649.2 ps (func WC), worst hold 3.4 ps (func BC) | `make flat-timing` |
| DRC, LVS, equivalence, routing rules | clean at both levels | clean; the top's DRC on the command's sample of 385 of 1,924 windows, the partition's on 58 of 288 | signoff `drc`, `lvs`, `equiv`, `routing`, `rtl` |
| coverage, both levels | 90% of lines and branches | 99.8% and 99.8% (partition); 99.9% and 99.9% (top) | signoff `coverage` |
| mutants, partition | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20 | signoff `mutants` |
| mutants, top | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 19 of 20 | signoff `mutants` |
| scan chains | 4 a partition, 4 at the top | every chain of both routed netlists shifts (pass at both levels) | `make scan-shift` |
| hand-off views | both levels, checked against their layouts | written from this run's final databases and checked: LEF, GDS, Liberty and SPEF at WC, TC and BC, netlist, SDC by mode | `make views`, `scripts/check_views.py` |

The clock figures follow one rule. The divider registers of each partition are the roots of `clk_dfi` and `clk_ca` in func and lead the `clk_core` registers by design, so the `clk_core` insertion and skew are taken over every other register that `clk_core` clocks at both levels, and the divider registers' arrival and lead are printed on a line of their own. In shift no divided clock exists, so every register, the divider registers included, counts in the `scan_clk` figures. Crossing paths are the functional ones, so paths into scan inputs are left out, and the flat port budgets count from the register that the top's own sign-off takes as its reference.

## Closed and open

Closed: the interface specification and the plan in `doc/`, the reference model and the two Murphi models (`make model`), the RTL of both levels at full size, the testbench, constraints by mode, scan stitching, both levels through routing and GDS on the locked outline from one `make signoff`, the ECO round at both levels with hold repair in shift and on the routed database, the partition's sign-off (SIGNOFF PASS in `eighth_pass`), the top's DRC, LVS, routing rules, equivalence and RTL comparison, the top's clock-pin slew, the hand-off views and their check, the four-state check, the scan shift simulation, flat timing of the media ports and of `scan_en` in shift, SLVT share, outline, summed IR drop, and coverage and mutants at both levels.

Open, each listed in `signoff/pending` or among the own checks with its figure and cause:

- Top setup, -24.1 ps at SS, and top hold in shift, -22.1 ps at FF. The host input paths have no window left: their budgets count from a reference register's clock pin, so each loses the 5% derates of both clock latencies, and a hold buffer costs three times at SS what it gives at FF (worked through in `runs/eighth_pass.rst`). The landing head pointer copies miss setup by up to 21.5 ps.
- The `rst_n` port register, 88.9 ps late at SS against the 41.7 ps of port skew, on a leaf that the flow's repair lengthened.
- Two slew pins at 320.2 ps at SS.
- Top gatesim in the run: 12 of 24, the bench's reset check judging the power-up reset one edge early. Commit f9a3708 fixes the count (24 of 24 on the same netlists, run alone); no whole `make signoff` has run with it yet.
- The own clock report: `clk_core` insertion 654.1 ps against 595 ps, skew 151.5 ps against 100, crossing skew 138.9 ps against 80. Flat timing fails with the top's own two misses.
- The partition's register latency, 343.3 ps at WC against 330 ps, and the top's trunk (280.2 ps in `fifth_pass` against 230 ps).
- Flow weaknesses. Make takes a stage's stamp when the level starts, so a script changed during a run leaves a stamp that does not match its output. The flow's `scan_en` bound to the partitions' pins counts the port's input delay from the reference register's clock and so leaves the wire about 440 ps, not 1 ns (flow only; sign-off holds `scan_en` constant). The lock is compared only where the checkout has the lock beside it: the clone of `eighth_pass` had none, and the lock was compared apart.
- Bench weaknesses. The assertions rest while `test_mode` or `scan_en` is high and until `rst_n` has been low for 6 edges. A table write during a renormalizing sweep that has already started does not cancel it, which the interface's word "pending" allows but does not state.
- The partition is about twice the planned 22,000 cells, and the top about twice its planned 14,000: the queue entries, the read return path and the landing and skid buffers are flip-flops.

## Next pass

1. Run `make signoff` from a clean checkout of the newest commit, with the lock beside the checkout, so that gatesim runs with the fixed bench.
2. Widen the host input window at the top: delay that does not scale with the corner (wire) in place of hold buffers, or port registers with a shorter setup time, then hold in shift on the same paths.
3. Put the `rst_n` register on a short leaf near the mean, add a slew margin to the ECO round's repair, and give the head pointer copies' paths setup margin in the ECO setup step.
4. Shorten the top's trunk and the partition's deepest leaves (register latency 343.3 ps), which also sets the clock report's insertion and skew.

## Release 1.0

Release 1.0 is the design of commit 6385a73 (RTL, bench, constraints, flow and sign-off configuration) as built and judged by run `eighth_pass`: one `make signoff` from a clean clone with an empty build folder, followed by a second sign-off run of the partition on the same databases after commit f83ba59, which changed only `signoff/pending`. The block is not signed off.

| Level | Verdict | Passed | Failed or open |
|---|---|---|---|
| `remap_channel` | SIGNOFF PASS (second run); the first run read SIGNOFF FAIL only on its stale pending row | 27 checks | none |
| `remap_engine` | SIGNOFF FAIL | 23 checks | gatesim failed (12 of 24 runs; 24 of 24 with the bench of commit f9a3708, run alone); slack open (setup -24.1 ps, hold -22.1 ps at FF in shift); clocks open (port skew 88.9 ps); electrical open (2 pins, 320.2 ps); levels open in the run, passing alone after the partition's second run |

The own checks of that run: SLVT share, outline, summed IR drop (1.911%), the four-state check and the scan shift simulation pass; the clock report and flat timing fail with the figures above. The hand-off views of both levels were written from the run's final databases by `make views` and agree with the layouts (`scripts/check_views.py`), in `build/views` of that build. `signoff run --release` was not run, because the top does not pass. Every open item is in the list above and in `signoff/pending`, with its figure and cause.

The earlier releases of this document rested on run `fifth_pass` (commit 0849f63 with the flow of a240bfb: partition SIGNOFF FAIL with 25 checks passed, top SIGNOFF FAIL with 23) and run `release_e6d481e`; their records stay in `runs/`.

The shipped queue depth is 12, whose covered media read latency is 60 ns for mixed and all-read traffic and 100 ns for all-write traffic.

## RTL freeze

RTL freeze was declared at commit 4e0c16d. Commit 30f3726 changed the RTL after it, with the third pass's reports as its reason: the register stage ahead of the return SRAMs, the host port's count of beats in flight with a six-entry read skid, and the divider registers' own clock mux (review finding C4). Commit 0849f63 changed it again, with a failing bench test as its reason: a table or counter write now invalidates the cold result from its start, so that a sweep that ends while the write is in flight cannot start a renormalization. Commit 435e028 changed it a third time, with the sixth pass's setup report (-91.4 ps from one head pointer bit into the return SRAMs' write data) as its reason: each landing head is selected through eight copies of its pointer. The outline is the one fixed at the freeze and now locked as goals: partition 116.64 x 233.28 um (core 114.48 x 231.12 um, 53.8% from the third pass's placed 14,246.8 um2), top 512.928 x 360.72 um with the partitions 10.08 um apart and a 120 um north strip, which routing, not area, sets (run `engine_north_strip`).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command (also `make test`): model tests, the four-state check and its fault case, sign-off function checks of both levels side by side with mutants and coverage, the partition's flow through global placement and scan stitching, the floorplan and scan check with its bad cases, and the early sign-off of both levels; 17 minutes on a shared machine (run `ci_from_empty`, tenth, commit c96ff25) |
| `make bench`, `make function` | `signoff run --only lock,design,bench` at both levels, and with mutants and coverage |
| `make signoff` | both levels to GDS, then `signoff run` in full at both levels (the partition's beside the rest of the top's flow; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), the own checks, the scan shift simulation and the four-state check; hours, outside CI |
| `make channel-final`, `make engine-final` | one level to its routed, filled database and GDS (`build/LEVEL/final.odb`, `final.gds`); each stage saves a database and is redone only when its inputs' content changes. `ECO_LEVELS` names the levels that get the ECO round (repair on the extracted database, then routing of the changed nets); by default both |
| `make views`, `make views-check-cases` | hand-off views of both levels in `build/views`: GDS, abstract LEF, netlist, SDC by mode, and Liberty and SPEF at WC, TC and BC, then their check against the layout; and the bad views that the check must reject |
| `make scan-shift`, `make scan-shift-cases` | the scan shift simulation through every chain of each level's routed netlist, and its bad cases |
| `make own-checks`, `make own-check-cases` | flat timing with the media ports' table, clock insertion and skew in func and shift at WC and BC (`make clock-report`), SLVT share, outline and summed IR drop, from the sign-off runs' outputs, and their bad cases |
| `make four-state` | the four-state simulation after reset (Icarus) |
| `make bench-cases` | the bench on each fault case in `tests/cases/bench_*.patch` (Verilator), where the run that the case names must fail; about 3.5 minutes a case, outside CI |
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
