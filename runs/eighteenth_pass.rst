Run eighteenth_pass: a clean ``make signoff`` of commit c5fb1bd
================================================================

A clone of commit c5fb1bd with an empty build folder (15 cores),
``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from 02:49 on
2026-12-25, with the lock beside it. Against ``seventeenth_pass`` the
partition's tree stage holds the far ``clk_dfi`` registers off the tree and
delays the early crossing registers (``channel_crossing_skew.rst``); the RTL,
the constraints and the rest of the flow are those of commit c5c6779. Trials
and analysis sessions ran beside it, so the stage times are no measure. The
check lines of both levels are in ``eighteenth_pass/signoff_checks.txt``.

Verdicts
--------

- ``remap_channel``: SIGNOFF FAIL, 26 checks passed, ``slack`` and
  ``electrical`` failed::

      fail setup/func/SS: -0.000426 ns (at least 0), u_queue.copy_select_low$_DFFE_PN_/QN to
        u_media.wdata_stage[35]$_DFFE_PP_/D; 1 of 28313 endpoints miss
      fail slew/func/FF: 3 pins over; worst _56186_/B2 0.3209 ns (at most 0.32)

  The flow's own extraction read the same setup path at -0.4 ps after the
  ECO round's route step, and the partition runs no setup repair on the
  routed database after it. The slew is on ``net7607`` (30 loads, a
  ``BUFx10`` at y 52 um): its routed wire reaches three ``OA22x2`` pins near
  the south edge with 169 ps of wire delay at FF, which the round's touch
  step at BC counted (3 slew violators) and left. Hold +2.0 ps at FF, IR drop
  0.552%, coverage 99.8% of lines and branches, mutants 28 of 30 and 18 of 20
  in control logic, with the survivors of ``seventeenth_pass``
  (``read_return.sv:140``, ``clock_mux.sv:13``, ``swap_copy.sv:55``,
  ``swap_sequencer.sv:201``).
- ``remap_engine``: SIGNOFF FAIL, 27 checks passed, ``slack`` and ``levels``
  failed. Hold in shift at FF -4.5 ps from ``host_wdata[113]`` into
  ``u_host_port.write_beat[113]`` (7 endpoints, 24.8 ps in all), the narrow
  host window of the README; ``levels`` reads the partition's FAIL. Setup
  +5.6 ps at SS, hold +2.2 ps at FF in func, ``clocks`` (port-register skew
  33.6 ps, clock-pin slew 52.6 ps at TT), ``electrical``, ``grid``, ``ir``
  (1.674%) and ``drc`` (385 of 1,924 windows) pass, coverage 99.9% of lines
  and branches, mutants 29 of 30 and 19 of 20 with the survivors of
  ``seventeenth_pass`` (``swap_sequencer.sv:220``, ``media_queue.sv:374``).

Trial ``channel_eco_touch`` (below) shows the mend of both partition misses.

Crossing skew
-------------

``make clock-report`` in func on this build's sign-off netlists and
parasitics:

===========  ======  ======  ======  ========  ========  ========  =====
partition    core    dfi     ca      min ps    max ps    skew ps   limit
===========  ======  ======  ======  ========  ========  ========  =====
u_channel0   299     258     32      547.6     621.8     74.3      80
u_channel1   299     258     32      549.8     624.1     74.3      80
u_channel2   299     258     32      568.4     642.7     74.3      80
u_channel3   299     258     32      560.5     634.8     74.3      80
===========  ======  ======  ======  ========  ========  ========  =====

at WC, from ``u_clocks.reset_in_n`` to ``u_media.media_wdata_valid`` in each
partition (``seventeenth_pass``: 107.5 ps), and 58.8 ps at BC.

The delayed crossing registers now stand above the rest of the partition's
``clk_core`` registers, so the report's other two figures grew: ``clk_core``
insertion 626.0 ps at WC (``seventeenth_pass`` 597.9 ps, limit 595 ps) and
``clk_core`` skew 136.6 ps (119.7 ps, limit 100 ps), both now to
``u_channel2/u_media.quarter[4]``. The step rounds each register's shortfall
to whole buffers and sets no ceiling, so ``quarter[4]`` took one buffer more
than it needed; a ceiling at the latest undelayed ``clk_core`` register
would keep them.

Trial channel_eco_touch
-----------------------

On a copy of this run's partition build from its detailed route, at commit
c5fb1bd with the changes of the next commit (4 and 8 threads, 05:06 to 06:14),
the ECO round and the final stage ran again with the partition's ``eco_touch_setup`` and
``eco_late_setup`` set, as the top has them, and with the touch step at BC
splitting the routed wires' slow loads. The touch setup step took the
-0.4 ps path to +8.1 ps on its estimates, and the touch step moved the three
slow loads of ``net7607`` onto ``eco_slew_buffer_11526``. Sign-off's
``slack`` and ``electrical`` on that build (``--only``, so no sign-off) both
pass (setup +7.9 ps at SS, hold +2.1 ps at FF), and so does ``clocks``. Its crossing skew, by the partition's own measure on its
extraction, is 73.9 ps at WC (this run: 73.8 ps).

Own checks
----------

``make own-checks`` ran by hand on this build's sign-off outputs, into a
folder of its own (``CHECK_BUILD``), while the top's sign-off was in its
``drc`` check, so that its figures were in hand before the run's own pass of
the same targets, which follows the top's sign-off:

- Flat timing fails in two of four sessions: func WC setup -6.1 ps from
  ``scan_head_q[15]`` into ``u_channel3/write_data[239]`` (the scan input that
  the partition's view reads optimistic, README), then the partition's path
  into ``u_media.wdata_stage[35]``; shift BC hold -4.5 ps (the top's host inputs,
  as in its sign-off). func BC hold +2.0 ps and shift WC pass. The media
  ports pass in all four sessions (worst setup 566.0 ps at func WC, worst hold
  3.3 ps at func BC).
- Clock report: crossing skew met (above); ``clk_core`` insertion 626.0 ps at
  WC, ``clk_core`` skew 136.6 ps (WC) and 127.0 ps (BC), ``scan_clk`` skew
  136.6 ps (WC) and 134.2 ps (BC), all against the limits and listed.
- Forwarded clocks pass at the partition pins (12.5 ps func WC, 8.8 ps func
  BC, 10.8 ps shift WC, 5.3 ps shift BC) and at the top's ports (11.9 to
  12.2 ps func WC, 8.6 to 8.7 ps func BC, 5.4 to 5.5 ps shift BC, 11.1 to
  11.5 ps shift WC).
- SLVT share 9.2% (partition) and 13.6% (top) of cells, outline, and the
  summed IR drop (0.552% + 1.674% = 2.226%) pass.

The run's own pass of ``make own-checks`` read the same figures, and
``make signoff`` ended ``signoff: failed: own_checks`` (flat timing and the
clock report). The scan shift simulation passes at both levels (every chain
of 65,287 scan flops at the top shifts, two power-up seeds) and so does the
four-state check (control outputs known from cycle 46). ``make views`` and
``make own-check-cases`` were not run on this build.
