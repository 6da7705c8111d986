Ninth pass: release run of commit 681351e
=========================================

Run ``ninth_pass`` was a whole ``make -k -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` from a clean clone of commit 681351e with an empty build
folder, at 4 threads a stage and 8 for detailed routing, in a folder with the
lock beside it. It started at 23:27 on 2026-12-22; the partition's sign-off
run ended at about 01:38 and the top's at 02:46 on 2026-12-23, followed by
the own checks, the scan shift simulation and the four-state check. Both
sign-off runs compared the lock (``lock`` PASS, 2 of 2 items at each level).

A clean run of commit 03a6bfc had started at 22:38 and was stopped at 23:26,
with the partition in its ECO round and the top in detailed routing, so that
this run could build the top's ECO and hold changes of commit 681351e. Its
partition would have equalled this one's, since neither commit changes the
partition's inputs.

The commit's top settings were tried first on the eighth pass's databases, in
run ``engine_hold_slvt``. This run's top reached the same figures to the
tenth of a picosecond, in the flow's logs and in sign-off.

Verdicts
--------

===============  ==========================================================
Level            Verdict
===============  ==========================================================
partition        **SIGNOFF PASS remap_channel: 28 passed**
top              SIGNOFF OPEN remap_engine (not signed off): 26 passed;
                 open: slack, clocks, electrical
===============  ==========================================================

The check lines are in ``ninth_pass/channel_signoff_checks.txt`` and
``ninth_pass/engine_signoff_checks.txt``. ``signoff run --release`` was not
run, because the top does not pass.

Partition
---------

Every check passes. The partition's databases are the eighth pass's: its
figures in ``runs/signoff.csv`` are the same to the last digit (setup
+10.0 ps, hold +2.8 ps, 48,258 synthesized cells, 86.1 mW), and so are its
register latency (253.0 to 343.3 ps at WC) and its crossing skew.

Top
---

* slack: setup -64.5 ps at SS in func (66 endpoints, TNS -0.49 ns): three
  write-data bits (``host_wdata[76]``, ``[92]``, ``[89]``) behind chains of up
  to 15 BUFx6f SLVT hold buffers, 56 paths from the landing head pointer
  copies into the return SRAMs' registers (worst -13.6 ps) and seven clock
  gate enables from ``host_rdata_ready`` (worst -7.7 ps). Hold in shift -8.2
  ps at FF (13 endpoints, TNS -0.05 ns: eleven request bits and the two valid
  bits), -6.0 ps at TT and -0.5 ps at SS (``host_wdata_valid``). Func hold
  passes at every corner.
* clocks: port-register skew 107.1 ps at SS (35 of 616 over), 99.5 ps at TT
  and 95.8 ps at FF, each ``u_reset_pipeline.west_q``; clock-pin slew passes.
* electrical: one pin at 324.8 ps at SS (``wire12267/A``, a wire buffer's
  input), in func and in shift.
* Passed: lock, size, structure, placement, design, grid, equiv, parasitics,
  corners, crossings, lvs, macros, coverage, bench, power, exceptions,
  constrained, sdc, routing, rtl, ir, gatesim (24 of 24, the bench of commit
  f9a3708 in a whole run for the first time), mutants (survivors 0 and 105,
  as before), drc, levels and goals.
* Power reads 410.8 mW against 66.1 mW in the eighth pass: sign-off now counts
  each of the four partitions with the 86.1 mW of its own run ("each
  remap_channel counts with the 86.1 mW of its own run"). In the eighth pass it
  did not, because the partition's run in the same build had failed on a
  stale pending row; the top's own part is about the same (410.8 less 4 x
  86.1 is 66.4 mW).

The causes are worked through in ``engine_hold_slvt.rst``. The flow's hold
repairs with SLVT buffers only took the top's hold buffers from 3,907 to
7,297 and its SLVT share from 9.4% to 26.2% of cells, and traded setup for
hold in shift on the host inputs. Run ``engine_eco_trial`` then tried the
ECO round's SLVT settings alone on the eighth pass's routed top: setup -7.1
ps and slew met, but hold in shift -30.7 ps on 257 host-input endpoints.

Flow figures of the top
-----------------------

From the flow's own logs, setup at WC and hold at BC.

==========================================  ===============
Figure                                      top
==========================================  ===============
setup at the end of global route            -38.4 ps
hold before and after the global-route      -38.3, +6.9 ps
hold step
ECO setup step, before and after            -62.0, -46.0 ps
ECO hold step, before and after             -30.3, +10.0 ps
clock gates made SLVT                       7
shift step hold buffers, left               153, 59 left
routed setup repair, before and after       -64.4, -64.3 ps
routed hold (touch step), before and after  -21.1, +2.1 ps
setup and hold after the last routing       -64.5, +0.8 ps
==========================================  ===============

Own checks
----------

===================  ======  ==================================================
Check                Result  Figures
===================  ======  ==================================================
flat timing          FAIL    func WC setup -64.5 ps (TNS -537.2 ps); func BC
                             passes (hold 1.9 ps); shift WC hold -0.5 ps;
                             shift BC hold -8.2 ps (TNS -53.8 ps); media ports
                             pass at all four (worst setup 649.2 ps, worst hold
                             3.4 ps)
clock report         FAIL    func WC ``clk_core`` 505.4 to 668.8 ps (limit
                             595, skew 163.4 against 100), ``clk_dfi`` 683.7
                             ps and ``clk_ca`` 644.2 ps (714, met), crossing
                             skew 138.7 to 138.9 ps (80); func BC skew 134.1
                             ps, crossing 92.0 to 92.2 ps; shift skew 163.4 ps
                             (WC) and 134.1 ps (BC)
SLVT share           PASS    7.3% (partition), 26.2% (top)
outline              PASS    both levels as planned
summed IR drop       PASS    0.527% + 1.509% = 2.035% (limit 3%)
scan shift           PASS    both levels
four-state           PASS    control outputs known from cycle 46
===================  ======  ==================================================

Reports: ``runs/clock_report_*.txt`` and ``ninth_pass/flat_*.txt``.
