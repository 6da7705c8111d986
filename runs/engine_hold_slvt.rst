Top trial: SLVT hold buffers, SLVT clock gates and a routed setup repair
========================================================================

Run ``engine_hold_slvt`` built the top of commit 681351e from the tree stage
to GDS on a copy of the eighth pass's build folder: the partition's databases
and views of run ``eighth_pass``, and the top's databases up to detailed
placement, which the commit does not change. Make was told to take the
partition's databases and views and the top's detailed placement as they
stood (``make -o``). Sign-off then ran ``slack``, ``clocks`` and
``electrical`` alone (``signoff run signoff/remap_engine.toml --only
slack,clocks,electrical``). The top's flow took 88 minutes from the tree
stage (23:25 to 00:53 on 2026-12-22 and 23), beside the start of the ninth
pass; the three checks took 11 minutes. The check lines are in
``engine_hold_slvt/engine_signoff_checks.txt``.

Reason
------

The eighth pass left the top's host inputs with no window between setup in
func at SS and hold in shift at FF (``eighth_pass.rst``). Read again on that
pass's sign-off parasitics in OpenSTA, one path shows the terms:
``host_wdata[58]`` into ``u_host_port.write_beat[58]`` needs 71 ps of data
delay at FF in shift (the reference register's clock at 473.0 ps early, the
port register's at 530.1 ps late, 8 ps of uncertainty and 5.8 ps of hold
time) and allows 161.5 ps at SS in func. Its six hold buffers gave 62.2 ps at
FF for 143.8 ps at SS. Per picosecond at FF the SLVT buffers on it cost 2.1 ps
at SS, the LVT input buffer 2.2 ps and the RVT buffers 2.4 ps, derates
included, so a path of SLVT buffers alone fits the window with about 12 ps to
spare. The same reading gave the clock gates of the read pin groups an RVT
setup time of 60 to 68 ps at SS against 34 to 49 ps for the SLVT cell
(Liberty), and the landing head pointer copies' paths met setup in the ECO
setup step on placement estimates and missed by 21.5 ps once routed.

Changes (commit 681351e, the top's ``settings.tcl``)
---------------------------------------------------

- Every hold repair of the top uses SLVT buffers only (``repair_hold`` in
  ``flow/scripts/common.tcl``), and the ECO round's hold buffer is HB1xp67
  SLVT, counted at 25 ps at WC.
- The ECO setup step gives the clock gates whose enable has less than 10 ps
  of setup slack the SLVT cell.
- The ECO round repairs slew with a margin of 20%.
- A setup repair on the extracted routed database runs ahead of the touch
  steps, in a session of its own at WC.

Results
-------

=====================================  ===========================  ===========================
Figure (sign-off)                      ``eighth_pass``              ``engine_hold_slvt``
=====================================  ===========================  ===========================
setup, func SS                         -24.1 ps, 92 endpoints,      -64.5 ps, 66 endpoints,
                                       TNS -0.68 ns                 TNS -0.49 ns
hold, shift FF                         -22.1 ps, 240 endpoints,     -8.2 ps, 13 endpoints,
                                       TNS -0.83 ns                 TNS -0.05 ns
hold, shift TT                         -9.0 ps, 3 endpoints         -6.0 ps, 1 endpoint
hold, shift SS                         met                          -0.5 ps, 1 endpoint
slew at SS                             2 pins, 320.2 ps             1 pin, 324.8 ps
                                                                    (``wire12267/A``)
port-register skew at SS               88.9 ps, 66 over             107.1 ps, 35 over
port-register skew at TT and FF        82.5 and 79.1 ps             99.5 and 95.8 ps
                                       (``west_q``)                 (``west_q``)
hold buffers of the flow's stages      3,907                        7,297
(tree, tree repair, global route)
=====================================  ===========================  ===========================

The endpoints that miss setup, read again in OpenSTA on the run's sign-off
parasitics: three write-data bits (``host_wdata[76]``, ``[92]``, ``[89]``)
at -64.5, -64.5 and -49.7 ps; 56 paths from the landing head pointer copies
into the return SRAMs' registers, the worst at -13.6 ps; and seven clock gate
enables from ``host_rdata_ready``, the worst at -7.7 ps, all on gates that the
setup step had not swapped, because their slack was above its 10 ps margin
then. The sixteen request bits that missed setup in the eighth pass met it.
The 13 hold misses in shift at FF are eleven request bits, ``host_req_valid``
and ``host_wdata_valid``; the shift step left 59 endpoints for want of func
setup slack, against 310 in the eighth pass.

Cause of the new setup misses: with RVT and LVT buffers barred, the
resizer's hold repair took BUFx6f SLVT, which gives about 7 ps at FF, so it
strung up to 15 of them on a path. On ``host_wdata[76]`` they add 230 ps at
SS, where the eighth pass had ten BUFx2 and BUFx3 SLVT buffers, 181 ps, after
its setup repair had swapped them to SLVT: the critical host paths already
had SLVT hold buffers, and the change only lengthened them. The ECO setup
step keeps every buffer (``-skip_buffer_removal``, because a removal under
incremental global route stopped the top with GRT-0703 once), so it cannot
shorten those chains. Those three registers also take their clock from a
buffer that the same step's clock split added, 57 ps ahead of the reference
register in the flow's timer at WC.

The routed setup repair took the head pointer copies' worst path from -50.4
to -13.6 ps in the flow's timer (WC), and the ECO round's slew margin still
left one wire buffer's input over the limit.

Conclusion: SLVT hold buffers in the ECO round's shift step and SLVT gates
on the host-enabled clock gates help; SLVT hold buffers in the flow's own
hold repairs, as the resizer chooses them, do not. The ninth pass builds the
same commit from a clean clone, so its top follows this trial.
