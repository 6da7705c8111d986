Run fourteenth_pass: ``make signoff`` of commit df3611e, resumed once
=====================================================================

A clone of commit 74080f3 with an empty build folder (15 cores),
``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, started 22:38
on 2026-12-23 beside the sign-off of ``thirteenth_pass`` and two trials of the
late step. At 23:32 the kernel stopped the partition's first detailed route
of the ECO round for want of memory (three routing jobs and a sign-off ran
together). The clone was then moved to commit df3611e, which differs from
74080f3 only in the ECO round's late step (sizing after the gate delays; the
partition skips that step), and the same ``make`` was started again at 00:00
in the same build folder. Make found the inputs of both levels' ECO stamps
changed and ran both ECO rounds and everything after them again; the stages
before the ECO round kept their results, whose inputs are the same at both
commits. This is therefore not a run from a clean checkout, and it is no
release. The check lines are in ``fourteenth_pass/signoff_checks.txt``.

Verdicts
--------

- ``remap_channel``: **SIGNOFF PASS**, 28 checks passed. Setup +11.6 ps at
  SS, hold +3.4 ps at FF. The touch setup session moved the 9 slow pins of
  ``clknet_leaf_0_u_entries.gen_entry[5].beat1_clk`` onto a sibling buffer,
  and ``clocks`` passes.
- ``remap_engine``: setup at SS met, +7.4 ps (``thirteenth_pass``: -13.7 ps).
  ``slack`` stays open on hold in shift at FF: -7.2 ps on 14 endpoints, the
  host request inputs, ``host_req[14]`` into ``u_host_port.req_pin_q[14]``
  the worst. ``clocks`` fails on port-register skew: ``scan_head_q[7]`` at
  491.5 ps against the mean of 537.4 ps at SS, 45.9 ps against 41.7, 40 of
  616 port registers over. Verdict SIGNOFF FAIL, 27 checks passed (``levels``
  and ``drc`` among them), ``clocks`` failed, ``slack`` open. The own checks
  had not ended when this record was written and are not reported here.

Top setup
---------

The touch setup step delayed ``u_b_data_gate`` by two buffers (capture
-19.8 ps) and read +5.1 ps after its repair. On the routed database the late
step found no gated branch under 5 ps, read setup at -5.8 ps at WC on
``host_req[5]`` into ``u_host_port.req_pin_q[5]`` (the ``scan_en`` bound
aside, which is the flow's own), and resized 40 cells (32 up, 8 Vt). Routed
again, the ``clk_core`` paths read +5.0 ps at WC, and sign-off read +7.4 ps at
SS.

Host window
-----------

The routed shift hold step left host request inputs with -7.1 to -0.1 ps of
hold in the flow's timer, each with 7.9 to 23.6 ps of func setup at WC, short
of the 26 ps (one buffer's 20 and the 6 ps margin) that another hold buffer
needs, and sign-off read the same worst path at -7.2 ps. In
``thirteenth_pass`` the same step left its worst at +3.3 ps. The host window
remains the open item of the top's slack.

Port-register skew
------------------

The ECO round's setup step put the scan heads at 534.8 ps against the top
registers' mean of 562.4 ps at WC, gave their chain one more buffer and
estimated them at 554.3 ps. Sign-off put ``scan_head_q[7]`` at 491.5 ps at
SS. Where the 60 ps went between that estimate and the routed heads was not
read in this session.
