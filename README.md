# Remap engine

The remap engine is the wear-leveling stage of a DDR5-attached storage-class memory DIMM controller. It takes 64-byte line reads and writes from the host side, spreads them over four media channels by a fixed address interleave, and remaps each channel's 2,048 regions through an indirection table. Each channel counts the writes that every physical region receives and exchanges its most written region with its least written one, line by line, while traffic continues. The design is in SystemVerilog for ASAP7 at 1.2 GHz: one top (`remap_engine`) and one channel partition (`remap_channel`) that is hardened once and placed four times, with 32 SRAM macros in all.

![Routed top with its four partitions](runs/remap_engine_final.png)

**Status: not signed off.** Release 1.0 was made from run `fifth_pass` (`runs/fifth_pass.rst`), a whole `make signoff` from a clean clone with an empty build folder. Its partition `remap_channel` passes 25 checks and reads SIGNOFF FAIL: slack and electrical stay open, and the clocks check, whose items all pass, failed only because `signoff/pending` still listed it. Its top `remap_engine` passes 23 checks and reads SIGNOFF FAIL: routing and DRC failed on the trunk's double-width wires, a rule that is dropped for the next build (commit 24c736c), and slack, clocks, electrical and levels stay open. Every figure below comes from that run (RTL of commit 0849f63, flow of commit a240bfb, see the record for the ECO script of each level) unless its row names another.

A later whole run, `sixth_pass` (`runs/sixth_pass.rst`, flow of commits d70fad6 and 8b43b87), brought the partition to one check short of a pass: SIGNOFF FAIL with 27 checks passed, setup met and electrical and clocks passing, and hold 1.7 ps short at FF on three scan inputs. Its top run had not ended when the session stopped (setup -91.4 ps at SS, hold -16.1 ps at FF in shift, 4 slew pins up to 330.9 ps), and its build folder was lost with the machine, so no view, picture or `runs/signoff.csv` of it exists. Rows that name `sixth_pass` come from that run's logs. Commits 6ef17a0, d17f233, 3c60963 and 435e028 are not yet built to a routed database (`runs/seventh_pass.rst`).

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
| partition cells | about 22,000 (ceiling 44,000, synthesis bar 66,000) | 48,258 synthesized, 52,543 placed at the end | signoff `size` |
| top cells, own | about 14,000 (ceiling 28,000) | 32,237 synthesized | `build/remap_engine/synth_stat.txt` |
| outline | partition at most 27,210 um2, top at most 185,024 um2 | 116.64 x 233.28 um (27,209.8 um2), 512.928 x 360.72 um (185,023.4 um2) | signoff `goals` |
| partition utilization | 54% | 53.8% placed, 55.5% routed | flow reports, signoff `placement` |
| setup at SS, partition | WNS 0 | met in `sixth_pass`; fifth pass -22.7 ps in func (167 endpoints, TNS -1.56 ns), host write data inputs behind hold buffers | signoff `slack` |
| hold, partition | 0 at SS, TT and FF | `sixth_pass`: -1.7 ps at FF in func and in shift, 3 scan inputs; fifth pass func -8.3 ps at FF (66), shift -3.5 ps at FF (1) | signoff `slack` |
| setup at SS, top | WNS 0 | `sixth_pass`: -91.4 ps (305 endpoints, TNS -6.1 ns), a landing head pointer bit into the return SRAMs' write data registers; fifth pass -36.2 ps (69 endpoints, TNS -0.62 ns) | signoff `slack` |
| hold, top | 0 at SS, TT and FF | `sixth_pass`: shift -16.1 ps at FF (157 host input endpoints), -1.1 ps at TT; fifth pass func -7.7 ps at FF (6), shift up to -27.3 ps at FF on 303 host input endpoints | signoff `slack` |
| slew | 320 ps | `sixth_pass`: partition passes; top 4 pins at SS up to 330.9 ps and 2 at TT. Fifth pass: partition 10 pins at FF up to 327.3 ps, top 1 pin at 322 ps | signoff `electrical` |
| clock-pin slew at TT and port skew, partition, `sixth_pass` | 60 ps, 41.7 ps | pass | signoff `clocks` |
| clock-pin slew at TT | 60 ps | partition 54.0 ps; top 23 pins up to 134.5 ps behind one ECO split buffer | signoff `clocks` |
| port-register clock skew | 41.7 ps from the mean | partition 37.9 ps (passes); top 56.9 ps (16 of 617, the scan heads) | signoff `clocks` |
| IR drop, partition | 1% of the supply | 0.59% (4.13 mV) | signoff `ir` |
| IR drop, top and summed over the levels | 2% at the top, 3% summed | top 1.51% (10.57 mV), summed 2.10% | signoff `ir`, `make ir-total` |
| SLVT share | at most 35% of cells | 7.3% (partition), 15.2% (top) | `make slvt-share` |
| clock insertion, flat, func | `clk_core` 595 ps, `clk_dfi` and `clk_ca` 714 ps | WC: `clk_core` 637.0 ps, `clk_dfi` 659.9 ps, `clk_ca` 650.9 ps (fourth pass: 670.5, 729.5, 774.4) | `make clock-report`, `runs/clock_report_func_WC.txt` |
| clock skew, flat | 100 ps for each clock over the block | func WC `clk_core` 136.4 ps, BC 119.4 ps; shift WC `scan_clk` 136.4 ps, BC 123.8 ps, each from the scan heads (fourth pass: 266.9, 219.4, 272.4, 219.4) | `make clock-report` |
| crossing skew in each partition | 80 ps | 129.7 to 129.8 ps at WC, up to 80.0 ps at BC, just over the limit in two partitions (fourth pass 211.8 ps at WC under the same rule) | `make clock-report` |
| top trunk | at most 230 ps at SS, pins within 15 ps | 280.2 ps on average at WC on the routed wires, in the ECO round (fourth pass about 313 to 328 ps) | `runs/fifth_pass.rst` |
| partition register latency | at most 330 ps at SS | 241.2 to 325.9 ps at WC (164.8 to 229.8 ps at BC) | partition views, `remap_channel_WC.latency` |
| flat timing | passes in func and shift at WC and BC | func WC setup -42.4 ps, hold -3.1 ps; func BC hold -7.7 ps; shift WC setup -153.1 ps (`scan_en` into the partitions' beat clock gates), hold -19.3 ps; shift BC hold -27.3 ps (fourth pass func WC setup -183.7 ps, counted from a partition register) | `make flat-timing` |
| media ports at the top, flat | 750 ps data, 1,330 ps command against the forwarded clocks | all 12 groups met: worst setup 640.1 ps (WC), worst hold 2.4 ps (BC) | `make flat-timing` |
| DRC, LVS, equivalence, partition | clean | clean | signoff `drc`, `lvs`, `equiv` |
| routing rules, top | clean | 112 markers, all on the trunk's double-width nets (spacing on M4 and M5, shorts to the partitions at their clock pins) | signoff `routing` |
| DRC, LVS, equivalence, RTL comparison, top | clean | LVS, equivalence and RTL comparison clean; DRC 18 markers on the command's sample of 385 of 1,924 windows, 16 of M4.W.3 (width an even multiple of the minimum) and 2 of M5.AUX.3 (bend), all on the trunk's double-width wires | signoff `drc`, `lvs`, `equiv`, `rtl` |
| coverage, both levels | 90% of lines and branches | 99.8% and 99.8% (partition); 99.9% and 99.9% (top) | signoff `coverage` |
| mutants, partition | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 16 of 20; 28 of 30 and 18 of 20 with the bench of commit 0348f2e (run of its own) | signoff `mutants` |
| mutants, top | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | signoff `mutants` |
| scan chains | 4 a partition, 4 at the top | 4 x 3,443 flops a partition, each 3,445 long from the top's ports with its head and tail flops, and the top's own 2,525 to 2,526; every chain shifts (pass at both levels) | `make scan-shift` |
| hand-off views | both levels, checked against their layouts | written from the run's final databases and checked: LEF, GDS, Liberty and SPEF at WC, TC and BC, netlist, SDC by mode | `make views` stages, `scripts/check_views.py` |

The clock figures follow one rule. The divider registers of each partition are the roots of `clk_dfi` and `clk_ca` in func and lead the `clk_core` registers by design, so the `clk_core` insertion and skew are taken over every other register that `clk_core` clocks at both levels, and the divider registers' arrival and lead are printed on a line of their own. In shift no divided clock exists, so every register, the divider registers included, counts in the `scan_clk` figures. Crossing paths are the functional ones, so paths into scan inputs are left out, and the flat port budgets count from the register that the top's own sign-off takes as its reference.

## Closed and open

Closed: the interface specification and the plan in `doc/`, the reference model and the two Murphi models (`make model`), the RTL of both levels at full size, the testbench, constraints by mode, scan stitching, both levels through routing and GDS on the locked outline from one `make signoff`, the ECO round at both levels with hold repair in shift, the partition's register latency budget, its clock checks and its DRC, LVS and equivalence, the top's LVS, equivalence and RTL comparison, the hand-off views and their check, the four-state check, the scan shift simulation, and coverage and mutants at both levels.

Open, each listed in `signoff/pending` or among the own checks with its figure and cause:

- Partition hold, -1.7 ps at FF on three scan inputs in `sixth_pass`, the only check of that run's partition that failed. The ECO route step routes every SE and SI net again after the hold step has timed them; commit d17f233 times the routed database again and mends what routing left (not yet built). The fifth pass's partition setup miss (-22.7 ps) and slew miss are closed in `sixth_pass` by counting port budgets from the flow's own parasitics (commit 1d50bc1) and by the fast-corner slew repair.
- Top setup, -91.4 ps in `sixth_pass` (-36.2 ps in the fifth pass) from a landing head pointer bit, which selected all 263 bits of its head, into the return SRAMs' write data registers; commit 435e028 selects each head through eight copies of its pointer (bench, coverage, mutants and the four-state check pass on it; not yet built). The top's port-register skew of the fifth pass (the scan heads 57 ps ahead of the mean) was fixed for the next build in commit 489382e; the sixth pass's clocks check did not end.
- Top hold in shift on the host inputs, up to -27.3 ps at FF, because the shift hold step left every port path out (fixed for the next build in commit d2e9096), and 23 register clock pins up to 134.5 ps at TT behind one ECO split buffer placed at the centroid of a spread leaf.
- The top's trunk, 280.2 ps against 230 ps, and its double-width rule, which broke sign-off's routing rules 112 times (the rule is dropped in commit 24c736c).
- The top's `levels` check, open while the partition's run is not PASS.
- The own clock report and flat timing fail. `clk_core` insertion is 637.0 ps against 595 ps and its skew 136.4 ps, from the scan heads to the register behind the ECO split buffer. The crossing skew is 129.8 ps at WC. Flat setup in shift misses by 153.1 ps from `scan_en` into the partitions' beat clock gates, and flat hold by up to 27.3 ps, on the same host inputs as the top's sign-off.
- Flow weaknesses. Make takes a stage's stamp when the level starts, so a script changed during a run leaves a stamp that does not match its output. The router once could not load the guides that the partition's ECO setup step wrote (`map::at`), and the round then routes every net globally again. The ECO round's detailed route stopped on flip-flop pins without access points, which it now avoids by unrouting every SE and SI net ahead of the first attempt.
- Bench weaknesses. The RTL has no stitched chains, so the scan run cannot tell a netlist whose chains are all stuck low from the RTL, and gatesim runs the other level as RTL. The assertions rest while `test_mode` or `scan_en` is high and until `rst_n` has been low for 6 edges. A table write during a renormalizing sweep that has already started does not cancel it, which the interface's word "pending" allows but does not state. The bench of commit 0348f2e, which catches the partition's survivors 92 and 95, was run alone, not in the fifth pass's sign-off.
- The partition is about twice the planned 22,000 cells, and the top about twice its planned 14,000: the queue entries, the read return path and the landing and skid buffers are flip-flops.

## Next pass

1. Run `make signoff` from a clean checkout of the newest commit, which builds commits 6ef17a0 (the top's `scan_en` bound in the flow), d17f233 (the ECO round's touch steps after routing), 3c60963 (synthesis steps in order) and 435e028 (head pointer copies), and copy its reports, pictures and `runs/signoff.csv` into `runs/` as soon as each level's run ends.
2. Read the top's shift hold misses on the host inputs (-16.1 ps at FF in `sixth_pass`) against the shift step's list of endpoints that it left for lack of func setup slack.
3. Trace the top's slew misses at SS (330.9 ps), which the ECO round's repair left.
4. Shorten the top's trunk further, which at four stages still takes 280 to 295 ps, nearly all of it in the cells.

## Release 1.0

Release 1.0 is the design of commit 0849f63 (RTL, bench, constraints and sign-off configuration) with the flow of commit a240bfb, as built and judged by run `fifth_pass`: one `make signoff` from a clean clone with an empty build folder. The clone was moved forward from 0849f63 to a240bfb while its partition was in detailed routing, and each step changed only `flow/scripts/eco.tcl`. The partition's ECO round ran that script as of commit b377462, the top's as of a240bfb (see the record). The block is not signed off.

| Level | Verdict | Passed | Failed or open |
|---|---|---|---|
| `remap_channel` | SIGNOFF FAIL | 25 checks | clocks failed on a stale pending row (all its items pass); slack open (setup -22.7 ps, hold -8.3 ps); electrical open (10 pins at FF, 327.3 ps) |
| `remap_engine` | SIGNOFF FAIL | 23 checks | routing (112 markers) and DRC (18 markers on the sample) failed, both on the trunk's double-width wires; slack open (setup -36.2 ps, hold -27.3 ps in shift); clocks open (port skew 56.9 ps, clock-pin slew 134.5 ps at TT); electrical open (1 pin, 322 ps); levels open |

The own checks of that run: SLVT share, outline, summed IR drop (2.10%), the four-state check and the scan shift simulation pass; the clock report and flat timing fail with the figures above. The hand-off views of both levels were written from the run's final databases by the hand-off stages and agree with the layouts (`scripts/check_views.py`), in `build/views` of that build. Every open item is in the list above and in `signoff/pending`, with its figure and cause.

An earlier whole `make signoff` from a clean clone of commit e6d481e (run `release_e6d481e`) gave SIGNOFF OPEN for the partition (25 passed; setup -0.9 ps, hold -16.3 ps at FF in shift, 6 slew pins at 367.4 ps, one port register 42.1 ps from the mean) and no verdict for the top, whose ECO round stopped on pins without access points after four attempts. `signoff run --release` was not run, because neither level passed.

The shipped queue depth is 12, whose covered media read latency is 60 ns for mixed and all-read traffic and 100 ns for all-write traffic.

## RTL freeze

RTL freeze was declared at commit 4e0c16d. Commit 30f3726 changed the RTL after it, with the third pass's reports as its reason: the register stage ahead of the return SRAMs, the host port's count of beats in flight with a six-entry read skid, and the divider registers' own clock mux (review finding C4). Commit 0849f63 changed it again, with a failing bench test as its reason: a table or counter write now invalidates the cold result from its start, so that a sweep that ends while the write is in flight cannot start a renormalization. The outline is the one fixed at the freeze and now locked as goals: partition 116.64 x 233.28 um (core 114.48 x 231.12 um, 53.8% from the third pass's placed 14,246.8 um2), top 512.928 x 360.72 um with the partitions 10.08 um apart and a 120 um north strip, which routing, not area, sets (run `engine_north_strip`).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command (also `make test`): model tests, the four-state check and its fault case, sign-off function checks of both levels side by side with mutants and coverage, the partition's flow through global placement and scan stitching, the floorplan and scan check with its bad cases, and the early sign-off of both levels; 15 minutes on a shared machine (run `ci_from_empty`, eighth, commit 0348f2e) |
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
