Eighth pass: partition signed off, top short on slack, clocks and slew
======================================================================

Run ``eighth_pass`` was a whole ``make -k -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` from a clean clone of commit 6385a73 with an empty build
folder, at 4 threads a stage and 8 for detailed routing. It built commits
6ef17a0 (the top's ``scan_en`` bound in the flow), d17f233 (the ECO round's
touch steps after routing), 3c60963 (synthesis steps in order) and 435e028
(head pointer copies) for the first time. It started at 16:57 and the top's
sign-off run ended at 20:05; the partition's run ended at 18:55.

The clone stood in a folder with no lock beside it, so both runs read ``lock``
as not applicable. The lock was compared at commit f83ba59 in the work tree
with ``signoff run --only lock`` on each level: PASS, 2 of 2 items each.

Verdicts
--------

========================  ===============================================
Run                       Verdict
========================  ===============================================
partition, first run      SIGNOFF FAIL, 26 passed; slack failed only on
                          its pending row: "nothing fails under the
                          pending row remap_channel:slack: remove the row"
partition, second run     **SIGNOFF PASS remap_channel: 27 passed**
top                       SIGNOFF FAIL, 23 passed; failed: gatesim; open:
                          slack, clocks, electrical, levels
top, ``levels`` alone     FAIL only on its pending row: "nothing fails
                          under the pending row remap_engine:levels"
========================  ===============================================

The second partition run judged the same databases and views as the first.
Commit f83ba59 removed the stale ``remap_channel:slack`` row, the clone was
moved to it (only ``signoff/pending`` changed), and ``signoff run
signoff/remap_channel.toml -j 6 --record --out build/signoff/remap_channel``
ran again by hand. The top's run started while that second run was emptying
its folder, so the top's ``levels`` check found no partition run; run alone
after it (``--only levels --out build/signoff/levels_engine``), the check
passes its item and fails only on the stale ``remap_engine:levels`` row, which
this commit removes. The check lines are in ``eighth_pass/``:
``channel_signoff_first_checks.txt``, ``channel_signoff_checks.txt``,
``engine_signoff_checks.txt`` and ``engine_levels_checks.txt``.

Flow figures
------------

From the flow's own logs, setup at WC and hold at BC.

==========================================  ===============  ===============
Figure                                      partition        top
==========================================  ===============  ===============
setup at global route, before repair        not logged       -143.5 ps
setup at global route, after repair         not read         -3.0 ps
setup at the end of global route            +1.6 ps          -29.4 ps
hold before the global-route hold step      -27.4 ps         -77.0 ps
hold after the global-route hold step       +10.0 ps         +4.3 ps
ECO setup step, before and after            -1.2, +10.5 ps   -81.3, +2.4 ps
ECO hold step, before and after             -8.4, +10.1 ps   -28.4, +10.0 ps
shift step (shift SDC), before              -232.3 ps        -11.9 ps
routed hold (touch step), before and after  -1.7, +2.8 ps    -10.2, +0.3 ps
routed shift hold, left                     none             -22.2 ps
setup and hold after the last routing       +10.0, +17.3 ps  -55.5, +14.8 ps
==========================================  ===============  ===============

The partition's shift-step figure (-232.3 ps) is on paths that the step
leaves out by design, launched by the forwarded media clocks, which this timer
does not pass through their clock gate. Sign-off times them and they pass.

The top's -55.5 ps after routing is the flow's own ``scan_en`` bound to the
partitions' ``scan_en`` pins, which only the flow SDC sets: the bound counts
the port's input delay from the reference register's clock pin (558.6 ps at
WC), so the wire has about 440 ps, not 1 ns. Sign-off holds ``scan_en``
constant in both modes; flat timing in shift, which times ``scan_en`` into the
partitions' clock gates, passes with 2,873.0 ps of setup slack at WC (fifth
pass -153.1 ps). The worst ``clk_core`` setup after routing was -24.1 ps, the
figure that sign-off read.

The touch steps closed the partition: the routed database's hold at BC was
-1.7 ps on the scan inputs that the route step had routed again, five hold
buffers took it to +2.8 ps, and the ten changed nets routed in one attempt.

The head pointer copies took the top's setup at global route from -85.6 ps
(sixth pass, after repair -53.0 ps) to -3.0 ps after repair.

Partition sign-off
------------------

Every check passes: slack 36 of 36 items (setup +10.0 ps, hold +2.8 ps, from
``runs/signoff.csv``), electrical 13 of 13, clocks 16 of 16, drc, lvs, equiv,
routing, gatesim 24 of 24, mutants 2 of 2 (survivors 9, 18, 90 and 108 of the
draw of this commit, within the limits), coverage, bench and the rest.

Top sign-off
------------

* slack: setup -24.1 ps at SS in func (92 endpoints, TNS -0.68 ns). The
  endpoints are host inputs into the port registers (``host_req``,
  ``host_req_tag``, ``host_wdata``, ``host_req_valid``: 24), the enables of
  the read pin groups' clock gates from ``host_rdata_ready`` (9, the worst,
  -24.1 ps behind one 38 ps hold buffer), the landing head pointer copies into
  the return SRAMs' staging and write data registers (53, worst -21.5 ps) and
  the dispatch counts into the write staging (6). Hold in shift -22.1 ps at FF
  (240 endpoints, TNS -0.83 ns: 192 ``host_wdata`` into ``write_beat``, 41
  ``host_req``, ``rst_n`` into ``u_reset_pipeline.west_q`` and four others)
  and -9.0 ps at TT (3).
* clocks: port-register skew 88.9 ps at SS against 41.7 ps (66 of 616 port
  registers over), 82.5 ps at TT and 79.1 ps at FF (one register each):
  ``u_reset_pipeline.west_q``, the ``rst_n`` register by the west edge, 612 ps
  against a mean of 523 ps at SS, behind a wire buffer that the flow's repair
  put on its leaf. Clock-pin slew at TT passes (fifth pass 134.5 ps).
* electrical: two pins at 320.2 ps against 320 ps at SS, in func and in shift
  (``_37381_/Y``, ``_37388_/Y``).
* gatesim: 12 of 24 runs fail, each a run on the synthesized netlist from
  random start 2, with "host ready high 4 edges into reset" and
  "host_rdata_valid high 4 edges into reset" at 3,000 ps. The same runs pass
  from all ones and from starts 1 and 3, and all runs on the final netlist
  pass. Cause: the reset check counts the edges since ``rst_n`` was first
  sampled low, and for the power-up reset it started that count at 1 where
  every later reset starts it at 0, so at power-up it judged the outputs one
  edge earlier. The top's logic takes ``rst_n`` through four registers
  (``west_q``, two stages and ``core_reset_q``), and from random start 2 the
  synthesized netlist's ``req_ready_q`` and ``rdata_valid_q`` still held 1
  at the fourth edge, which the pipeline's reset reaches at the fifth. Commit f9a3708 starts the power-up count at edge 0 like the
  others. ``signoff run --only gatesim`` on this run's netlists with that
  bench: 24 of 24 (``eighth_pass/engine_gatesim_checks.txt``), and on the
  partition's netlists 24 of 24 as well
  (``eighth_pass/channel_gatesim_checks.txt``). The new bench
  case ``bench_reset_one_edge_late`` (the top's reset one register later)
  fails ``test=reset`` with "host ready high 4 edges into reset", so the
  check still holds every reset to its four edges.
* levels: see above.
* Passed: lock (compared apart), size, structure, placement, design, grid,
  equiv, parasitics, corners, crossings, lvs, macros, coverage, bench, power,
  exceptions, constrained, sdc, routing (fifth pass: 112 markers), rtl, ir,
  mutants (survivors 0 and 105, as before), drc (fifth pass: 18 markers) and
  goals.

Why the host input paths fail
-----------------------------

The top's sign-off report for ``host_wdata_valid`` into
``u_host_port.wdata_valid_pin_q`` in shift at FF shows the cause. The input
delay counts from the reference register's clock pin at its early arrival
(473.0 ps), and the capturing register's clock comes at its late arrival
(534.4 ps). The two share the clock path to ``clkbuf_2_2_0_core_clock_regs``,
which arrives at 419.0 ps early and 476.1 ps late: 57 ps of the miss is the
5% derates on a shared path, which a port budget counted from a reference pin
does not credit back. The same happens at SS for setup, the other way. Each
host input path thus loses about a tenth of the clock latency at FF and again
at SS, and a hold buffer that adds 12 ps at FF takes about 38 ps at SS. For
``wdata_valid_pin_q`` the func setup slack at SS is 36.5 ps and the shift hold
slack at FF -16.0 ps: no number of buffers meets both. The ECO round's shift
step left 310 such endpoints, each for want of func setup slack at WC. What
can still widen the window is delay that does not scale with the corner (wire
rather than cells), a register with a shorter setup time at the ports, or a
shorter clock latency at the top; none was tried in this pass.

Own checks
----------

===================  ======  ==================================================
Check                Result  Figures
===================  ======  ==================================================
flat timing          FAIL    func WC setup -24.1 ps (TNS -688.0 ps), func BC
                             passes, shift WC passes (setup 2,873.0 ps), shift
                             BC hold -22.1 ps (TNS -832.8 ps); media ports pass
                             at all four (worst setup 649.2 ps, hold 3.4 ps)
clock report         FAIL    func WC ``clk_core`` 502.6 to 654.1 ps (limit
                             595, skew 151.5 against 100), ``clk_dfi`` 709.6
                             ps and ``clk_ca`` 670.1 ps (714, met), crossing
                             skew 138.7 to 138.9 ps (80); func BC skew 159.8
                             ps, crossing 92.0 to 92.1 ps; shift skew 157.0 ps
                             (WC) and 159.8 ps (BC)
SLVT share           PASS    7.3% (partition), 9.4% (top)
outline              PASS    both levels as planned
summed IR drop       PASS    0.527% + 1.384% = 1.911% (limit 3%)
scan shift           PASS    both levels
four-state           PASS
===================  ======  ==================================================

Reports: ``runs/clock_report_*.txt`` and ``eighth_pass/flat_*.txt``.

Views and pictures
------------------

``make views`` in the clone wrote both levels' hand-off views from the final
databases of this run without running any flow stage again, and
``scripts/check_views.py`` found them in agreement with the layouts ("the
views of remap_channel agree", "the views of remap_engine agree").
``remap_channel_final.png`` and ``remap_engine_final.png`` show the routed
levels (``make channel-picture engine-picture PICTURE_STAGE=final``).
