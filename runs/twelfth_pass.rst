Run twelfth_pass: a clean ``make signoff`` of commit 7df40e4
============================================================

A clone of commit 7df40e4 with an empty build folder (15 cores),
``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, 15:49 to
19:30 on 2026-12-23, with the lock beside it. Against ``eleventh_pass`` it
adds the ``scan_clk`` chain of SLVT buffers to the top's test clock mux
(commit 4504a3c) and the delay of clock gates whose registers miss setup in
the top's routed setup repair (commit 7df40e4). The check lines of both levels
and the own checks are in ``twelfth_pass/signoff_checks.txt``. The partition's
databases up to its tree stage are byte for byte those of ``eleventh_pass``.

Verdicts
--------

- ``remap_channel``: SIGNOFF PASS, 28 checks passed (setup +10.0 ps at SS,
  hold +2.8 ps at FF).
- ``remap_engine``: SIGNOFF FAIL, 26 checks passed. ``grid`` and ``ir`` failed
  on the four ``scan_clock_buffer`` cells of the ``scan_clk`` chain, whose
  supply pins were on no net. ``slack`` stays open: setup -18.5 ps at SS
  (32 endpoints, -0.147 ns in all) and hold in shift -1.4 ps at FF
  (2 endpoints).

The grid check's line::

    FAIL  grid         6 of 7 items passed, 90 s
            fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_clock_buffer_3/VDD, ...

The tree stage builds that chain after the tree and holds it with dont_touch,
and global_connect skips dont_touch cells. Commit 9b3493f ties the chain's
supplies before holding it and makes the final stage stop on any supply pin
left on no net. The tree stage of that commit on this run's detailed placement
left none, and the final stage's new check stopped on this run's ``eco.odb``
with its 8 pins. No pass has run commit 9b3493f.

Before and after
----------------

=====================================  =====================  =====================
Top item                               eleventh_pass          twelfth_pass
=====================================  =====================  =====================
setup at SS                            -9.6 ps, 17 endpoints  -18.5 ps, 32 endpoints
hold in shift at FF                    -9.5 ps, 62 endpoints  -1.4 ps, 2 endpoints
port-register skew                     passes                 passes (34.9 ps)
grid, ir                               pass                   fail (4 cells)
flat func WC setup                     -31.7 ps               -24.5 ps
flat shift BC hold                     -9.5 ps                -1.4 ps
``clk_core`` insertion, WC             635.7 ps               627.8 ps
``clk_core`` skew, WC / BC             110.3 / 127.6 ps       123.7 / 125.4 ps
crossing skew, WC / BC                 138.8 / 92.0 ps        138.9 / 92.2 ps
=====================================  =====================  =====================

Shift hold
----------

The ``scan_clk`` chain took the shift latency down as the tree stage had
estimated. The ECO round's shift step started from -6.5 ps in the flow's timer
(-10.1 ps in ``eleventh_pass``), and its routed shift step left 13 host inputs
with 0.9 to 5.9 ps of hold, each short of the func setup slack (20.0 to
26.0 ps at WC) that one more hold buffer needs. Sign-off read two of them
short at FF, ``host_req[10]`` into ``u_host_port.req_pin_q[10]`` the worst
(-1.4 ps).

Setup
-----

The routed setup repair delayed two clock gates by one buffer each::

    Clock gate u_return_buffer.u_a_data_gate.u_cell: capture -7.1 ps, launch 379.7 ps, 1 delay buffers
    Clock gate u_return_buffer.u_b_data_gate.u_cell: capture 0.7 ps, launch 388.9 ps, 1 delay buffers

Sign-off still finds the landing head pointer copies of ``g_landing[3]`` short
into both gated write data registers. The worst path launches on
``clkbuf_leaf_29_core_clock_regs`` at 605.1 ps (its leaf takes 124.8 ps,
most of it wire) and captures ``u_return_buffer.a_write_data_q[73]`` at
512.6 ps, 21.2 ps of it from the new buffer. The data path takes 744.7 ps,
with two wire buffers between the landing head and the return buffer. The
repair read the gate's worst capture at -7.1 ps before its buffer, so about
32 ps went between that step and sign-off, in the touch steps' hold buffers
and the routing of their nets. An OpenSTA ``report_checks -through`` on the
touch shift step's database had not finished after 30 minutes and was
stopped. Timed afterwards in the flow's own session (its extraction, WC), the
endpoint read:

====================  ==========  ========================================
Database              slack ps    worst startpoint
====================  ==========  ========================================
``eco_touch_setup``   +22.2       ``g_landing[0].head_copy_q[4]``
``eco_touch``         +22.2       ``g_landing[0].head_copy_q[4]``
``eco_touch_shift``   +22.2       ``g_landing[0].head_copy_q[4]``
``eco`` (routed)      -18.5       ``g_landing[3].head_copy_q[5]``
====================  ==========  ========================================

On the three databases before the last routing, ``report_checks`` printed no
path at all through ``_45560_/Y``, the cell after the landing head on the
worst path, although every cell and net of that path is present. The touch
steps therefore never saw it. The cause is not known.

Own checks
----------

SLVT share, outline, the four-state check and the scan shift simulation of
both levels pass (top SLVT share 12.8% of cells). Flat timing passes in func
at BC and shift at WC, and fails with the figures above. The clock report
fails every run on ``clk_core`` and ``scan_clk`` skew, ``clk_core`` insertion
at WC and crossing skew. The summed IR drop could not run, since the top's
``ir`` check gave no figure. ``make views`` was not run on this build.
