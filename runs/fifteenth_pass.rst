Run fifteenth_pass: a clean ``make signoff`` of commit a12946a
==============================================================

A clone of commit a12946a with an empty build folder (15 cores),
``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, 03:00 to 07:00
on 2026-12-24, with the lock beside it. The flow is that of commit df3611e:
against ``thirteenth_pass`` it splits slow clock leaves at both levels in the
touch setup session (74080f3) and adds the top's late setup step (7656a1d,
df3611e). Trials ``engine_port_window`` and ``engine_late_hold`` and their
analysis sessions ran beside it, so the stage times are no measure. The check
lines of both levels and the own checks are in
``fifteenth_pass/signoff_checks.txt``.

Verdicts
--------

- ``remap_channel``: **SIGNOFF PASS**, 28 checks passed. Setup +11.6 ps at
  SS, hold +3.4 ps at FF; the touch setup session moved the 9 slow pins of
  ``clknet_leaf_0_u_entries.gen_entry[5].beat1_clk`` onto a sibling buffer,
  and ``clocks`` passes (53.5 ps worst clock-pin slew at TT).
- ``remap_engine``: SIGNOFF OPEN, 28 checks passed, ``slack`` open under its
  pending row. Setup is met at SS, +1.8 ps (``thirteenth_pass``: -13.7 ps).
  Hold misses at FF by 11.0 ps on 40 endpoints, in func and in shift,
  ``u_return_buffer.synth_value_q[3]`` into
  ``u_return_buffer.a_write_data_q[3]`` the worst. ``clocks`` (port-register
  skew 36.3 ps against 41.7, clock-pin slew 52.8 ps at TT), ``levels``,
  ``drc``, ``grid`` and ``ir`` pass.

So the partition is signed off and the top is not; this run is no release.

Before and after
----------------

=====================================  =====================  =====================
Item                                   thirteenth_pass        fifteenth_pass
=====================================  =====================  =====================
partition verdict                      FAIL (clock slew)      PASS
partition setup / hold                 +11.3 / +3.5 ps        +11.6 / +3.4 ps
top setup at SS                        -13.7 ps, 12 endpoints  +1.8 ps
top hold at FF                         +1.8 ps (shift)        -11.0 ps, 40 endpoints
top port-register skew, SS             passes                 36.3 ps
host inputs' hold in shift, FF         +1.8 ps                +1.9 ps
flat func WC setup                     -13.7 ps               -11.8 ps
flat func BC and shift BC hold         +3.1 / +1.8 ps         -11.0 / -11.0 ps
``clk_core`` insertion, WC             613.0 ps               613.0 ps
``clk_core`` skew, WC / BC             129.1 / 123.8 ps       129.1 / 123.8 ps
summed IR drop                         2.040%                 2.040%
=====================================  =====================  =====================

Top hold
--------

The late step read -13.7 ps at WC before its work, the figure of
``thirteenth_pass``'s routed top, then delayed ``u_a_data_gate`` and
``u_b_data_gate`` by one buffer each and resized 9 cells, as trial
``engine_late_setup`` had on that database, and sign-off read setup +1.8 ps
at SS. The gate delay is checked against the hold slack of the branch's
inputs at WC, 18.3 ps there, and at FF the paths from ``synth_value_q``,
which end at the same ``a_write_data_q`` registers as the head pointer
copies' setup paths, fell 11.0 ps short. Commit 2c6b1f9 mends hold at BC
after the late step's setup session, on the first pin of each short path that
can pay for a buffer; trial ``engine_late_hold`` took this run's top to hold
+2.4 ps and setup +5.9 ps with ``clocks`` passing.

Own checks
----------

SLVT share (partition 7.4%, top 12.9% of cells), outline, the summed IR drop
(0.532% + 1.508% = 2.040%, limit 3%), the four-state check and the scan shift
simulation of both levels pass. Flat timing passes in shift at WC and fails
in the other three sessions: hold -11.0 ps at BC in func and in shift (the top's
hold above), and setup -11.8 ps in func at WC from ``scan_head_q[13]`` into
channel 3's ``write_data[157]`` scan input. That path leaves the top on three
buffers and a long wire and passes four RVT hold buffers inside the
partition, which take 200 ps at SS there on the slow edge from the top's
wire; sign-off of the top, which times the partition by its view, read
``u_channel3/scan_in[1]`` at +35.1 ps, so the view is about 47 ps optimistic
on this input. The media ports pass in all four sessions (worst setup
619.4 ps, worst hold 3.2 ps at func BC). The clock report fails on
``clk_core`` insertion at WC (613.0 ps against 595) and on ``clk_core`` and
``scan_clk`` skew (129.1 ps at WC, 123.8 ps at BC, against 100, from
``u_write_staging.b_line_q[4]`` to channel 1's
``u_entries.gen_entry[0].beat1_q[16]``); ``clk_dfi``, ``clk_ca`` and the
crossing skew pass. ``make views`` was not run on this build.
