Top trial: the ECO round's SLVT hold buffers and gates, without SLVT in the flow's hold repairs
=============================================================================================

Run ``engine_eco_trial`` built the top's ECO round and final stage of the flow
settings that follow run ``engine_hold_slvt`` (the commit that adds this
record) on a copy of the eighth pass's build folder: the partition's
databases and views and the top's databases up to detailed routing of run
``eighth_pass`` were taken as they stood (``make -o``). With the flow's own
hold repairs back on the resizer's choice of buffer, the stages up to detailed
routing are those of the eighth pass. The round and the final stage took 42
minutes (01:23 to 02:05 on 2026-12-23), beside the ninth pass's sign-off;
``signoff run signoff/remap_engine.toml --only slack,clocks,electrical`` took
11 more. The check lines are in ``engine_eco_trial/engine_signoff_checks.txt``.

Settings against the eighth pass
--------------------------------

- The ECO round's hold buffer is HB1xp67 SLVT, counted at 25 ps at WC (the
  eighth pass: HB1xp67 LVT at 40 ps).
- Clock gates whose enable has less than 30 ps of setup slack in the ECO setup
  step take the SLVT cell (17 gates here; ``engine_hold_slvt`` swapped 7 at a
  margin of 10 ps).
- Slew repair in the round with a 20% margin (10%).
- Setup repair on the extracted routed database ahead of the touch steps
  (none).

Results
-------

=====================================  ===================  ===================  ===================
Figure (sign-off)                      ``eighth_pass``      ``engine_hold_slvt``  ``engine_eco_trial``
=====================================  ===================  ===================  ===================
setup, func SS                         -24.1 ps, 92         -64.5 ps, 66         -7.1 ps, 22
                                       endpoints            endpoints            endpoints, TNS
                                                                                 -0.04 ns
hold, func FF                          met                  met                  -7.8 ps, 1 endpoint
                                                                                 (``rst_n`` into
                                                                                 ``west_q``)
hold, shift FF                         -22.1 ps, 240        -8.2 ps, 13          -30.7 ps, 257
                                       endpoints            endpoints            endpoints, TNS
                                                                                 -1.22 ns
hold, shift TT                         -9.0 ps, 3           -6.0 ps, 1           -4.2 ps, 6
slew at SS                             2 pins, 320.2 ps     1 pin, 324.8 ps      passes (the check
                                                                                 fails only on its
                                                                                 pending row)
port-register skew at SS               88.9 ps              107.1 ps             97.1 ps, 82 over
=====================================  ===================  ===================  ===================

Read again in OpenSTA on the run's sign-off parasitics, the 22 setup misses
are 18 paths from the landing head pointer copies into the return SRAMs'
staging registers (``beat_in_a_q``, ``beat_in_b_q``) and four from the
dispatch counts into the write staging, the worst -7.1 ps; no host input and
no clock gate enable misses. The 257 hold misses in shift at FF are 200
``host_wdata`` bits into ``write_beat``, 47 ``host_req`` bits, 5 tag bits,
``rst_n`` into ``u_reset_pipeline.west_q`` (-30.7 ps, also -7.8 ps in func),
two scan inputs and the two valid bits; 174 of them within 5 ps. The shift
step again left 310 endpoints for want of func setup slack at WC, as in the
eighth pass: the HB1xp67 SLVT buffer's 25 ps still did not fit the slack that
the host inputs keep in func.

Conclusion: the round's settings close slew, the clock gate enables and most
of the setup misses, and leave the host inputs' hold in shift where the eighth
pass left it. Between this trial and ``engine_hold_slvt`` the host window is
traded, not widened: SLVT hold buffers in the flow's repairs took the shift
hold misses from 257 to 13 and cost 64.5 ps of setup on three bits. This is
the third attempt on that window after the eighth pass's ECO shift step and
``engine_hold_slvt``.

With the ``signoff/pending`` of commit 35a02f1, which drops the slew row, the
same three checks ran again on this trial's databases: electrical PASS (13 of
13 items), slack and clocks open under their rows.
