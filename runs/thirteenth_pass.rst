Run thirteenth_pass: a clean ``make signoff`` of commit ade3203
===============================================================

A clone of commit ade3203 with an empty build folder (15 cores),
``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, 20:43 on
2026-12-23 to 00:46 on 2026-12-24, with the lock beside it. Against
``twelfth_pass`` it adds the tied supplies of the top's ``scan_clk`` chain and
the final stage's check for supply pins on no net (commit 9b3493f), and the
partition's scan lockup latches on the divider registers' clock placed beside
their mux (commit 8c07ddf). The check lines of both levels and the own checks
are in ``thirteenth_pass/signoff_checks.txt``.

Verdicts
--------

- ``remap_channel``: SIGNOFF FAIL, 27 checks passed; ``clocks`` failed on
  clock slew at TT: 8 of 13,782 register clock pins over 60 ps, the worst
  ``u_entries.gen_entry[5].beat1_q[146]`` at 65.8 ps, in func and in shift.
  Setup +11.3 ps at SS, hold +3.5 ps at FF.
- ``remap_engine``: SIGNOFF FAIL, 27 checks passed; ``levels`` failed because
  the partition failed, and ``slack`` stays open on setup alone: -13.7 ps at
  SS (12 endpoints, -0.045 ns in all),
  ``u_return_buffer.g_landing[3].head_copy_q[5]`` into
  ``u_return_buffer.a_write_data_q[73]`` the worst. Hold +1.8 ps (shift at
  FF), so the host window held this time. ``grid`` and ``ir`` pass.

Before and after
----------------

=====================================  =====================  =====================
Item                                   twelfth_pass           thirteenth_pass
=====================================  =====================  =====================
top setup at SS                        -18.5 ps, 32 endpoints  -13.7 ps, 12 endpoints
top hold (shift, FF)                   -1.4 ps, 2 endpoints   +1.8 ps
top grid, ir                           fail (4 cells)         pass
partition clock slew at TT             passes                 65.8 ps, 8 pins
partition setup / hold                 +10.0 / +2.8 ps        +11.3 / +3.5 ps
flat func WC setup                     -24.5 ps               -13.7 ps
flat shift BC hold                     -1.4 ps                +1.8 ps
``clk_core`` insertion, WC             627.8 ps               613.0 ps
``clk_core`` skew, WC / BC             123.7 / 125.4 ps       129.1 / 123.8 ps
``scan_clk`` skew, WC / BC             129.3 / 125.4 ps       129.1 / 123.8 ps
crossing skew, WC / BC                 138.9 / 92.2 ps        63.3 / 54.4 ps
summed IR drop                         no figure              2.040%
=====================================  =====================  =====================

The lockup latch beside the divider registers' mux brought the crossing skew
within its 80 ps budget at both corners, as trial ``channel_lockup`` had
estimated at the tree stage.

Partition clock slew
--------------------

The ECO round's setup step left no register clock pin over 60 ps at WC. Its
route step, which routes every flip-flop's scan and data nets again, left the
leaf ``clknet_leaf_0_u_entries.gen_entry[5].beat1_clk`` with 9 pins at up to
69.4 ps at WC, and at the partition no later step split clock nets: only the
top ran the touch setup step. Commit 74080f3 runs that step's clock split at
both levels, ahead of the hold mending. Run on this pass's routed partition
in a scratch folder, it moved the 9 pins onto a sibling of the leaf's buffer,
left no pin over 60 ps on the estimate and kept hold at BC at +3.4 ps.

Top setup
---------

The touch setup step read the write data gate's worst capture at -9.5 ps and
delayed both write data gates by one buffer. It also split two slow pins off
``clknet_leaf_29_core_clock_regs``, the leaf that launches g_landing[3]'s
head pointer copies, so the touch steps timed that leaf from placement until
the last routing, 96.5 ps earlier than its routed wire. The miss was timed on
every database and read +97.2 ps before the last routing and -13.7 ps after it
(trial ``engine_late_setup``), which is how twelfth_pass's miss arose too.
Commits 7656a1d and df3611e add a late step after that routing, which trial
``engine_late_setup`` took to +1.8 ps at WC on this pass's routed top.

Own checks
----------

SLVT share (partition 7.4%, top 12.9% of cells), outline, the summed IR drop
(0.532% + 1.508% = 2.040%, limit 3%), the four-state check and the scan shift
simulation of both levels pass. Flat timing passes in shift at WC and BC and
in func at BC, and fails in func at WC on the top's setup above (media ports
pass in all four sessions: worst setup 619.4 ps, worst hold 3.2 ps at func
BC). The clock report fails on ``clk_core`` insertion at WC (613.0 ps against
595) and on ``clk_core`` and ``scan_clk`` skew (129.1 ps at WC, 123.8 ps at
BC, against 100, from ``u_write_staging.b_line_q[4]`` to channel 1's
``u_entries.gen_entry[0].beat1_q[16]``); ``clk_dfi`` and ``clk_ca`` and the
crossing skew pass. ``make views`` was not run on this build.
