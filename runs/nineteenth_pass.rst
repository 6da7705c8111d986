Run nineteenth_pass: a clean ``make signoff`` of commit ef3d99a
================================================================

A clone of commit ef3d99a with an empty build folder (15 cores),
``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from 09:20 on
2026-12-25, with the lock beside it. Against ``eighteenth_pass`` (commit
c5fb1bd) it carries four flow changes and nothing else: the partition's ECO
round repairs setup on the routed database and splits the routed wires' slow
loads at BC (commit f523b79), the tree stage's crossing step stops at the
latest other ``clk_core`` register and picks its delay buffers on the timer's
delays (commit dd55200), the top's shift hold steps fall back to a ``BUFx2``
SLVT where the usual hold buffer costs too much setup (commits dd55200 and
8fc6eac), and the top's scan head delay rounds down on the chain buffers' own
delay (commit ef3d99a). The RTL and the constraints are those of
``eighteenth_pass``. The check lines of both levels are in
``nineteenth_pass/signoff_checks.txt``.

Crossing step
-------------

The step used to round each register's shortfall to whole buffers of 19.4 ps,
while a buffer ahead of a leaf of 24 registers takes 24 ps or more at WC, and
it had no ceiling. The delayed ``clk_core`` crossing registers then passed
every other ``clk_core`` register of the block, and one of them set the
``clk_core`` insertion (626.0 ps) and skew (136.6 ps) in ``eighteenth_pass``.
Now the early registers are grouped by leaf net and by 5 ps of shortfall, in
runs of at most eight along x, and each run gets a chain whose buffers are
chosen from a ladder of drive strengths and threshold voltages
(``BUFx12`` SLVT down to ``BUFx2`` RVT) on the timer's delays. No chain may end
after the latest other ``clk_core`` register, and a chain that does after the
last estimate is taken off. On the tree stage's placement estimates at WC:

=================================================  ================  ===============
figure                                             eighteenth_pass   nineteenth_pass
=================================================  ================  ===============
crossing registers, spread                         58.6 ps           58.6 ps
latest other ``clk_core`` register                 333.1 ps          333.1 ps
delayed registers after it                         243               0
delay buffers                                      56                57
=================================================  ================  ===============

The tree stage took 2 minutes, as before.

Verdicts
--------

- ``remap_channel``: SIGNOFF PASS, 28 checks passed. Setup +5.2 ps at SS on
  the path that ``eighteenth_pass`` missed by 0.4 ps
  (``u_queue.copy_select_low`` into ``u_media.wdata_stage[35]``), hold
  +2.3 ps at FF in shift, worst slew 305.9 ps at SS against 320 ps (the
  former 320.9 ps pins of ``net7607``), IR drop 0.557%, coverage 99.8% of
  lines and branches, mutants 28 of 30 and 18 of 20 in control logic with the
  survivors of ``seventeenth_pass``.
- ``remap_engine``: SIGNOFF FAIL on ``slack``, both sides of the host
  window::

      fail setup/func/SS: -0.010162 ns (at least 0), host_wdata[96] to
        u_host_port.write_beat[96]$_DFF_P_/D; 12 of 22899 endpoints miss, by 0.09565 ns in all
      fail hold/shift/FF: -0.002755 ns (at least 0), host_wdata_valid to
        u_host_port.wdata_valid_pin_q$_DFF_P_/D; 2 of 22882 endpoints miss, by 0.002995 ns in all

  SIGNOFF FAIL, 28 checks passed, ``slack`` alone failed. ``levels`` passes,
  since the partition signs off. ``clocks`` (port-register skew 33.0 ps,
  clock-pin slew 54.0 ps at TT), ``electrical``, ``grid``, ``ir`` (1.712%),
  ``lvs``, ``equiv`` and ``drc`` on the sampled windows pass, coverage 99.9%
  of lines and branches, mutants 29 of 30 and 19 of 20 in control logic.

Host window
-----------

The port budget of a host input counts from the register that sign-off
finds nearest the mean clock arrival. Here it is
``u_write_staging.wr_data[204]``, behind the write staging gate, at 584 ps at
SS, while ``u_host_port.write_beat[96]`` is clocked at 489 ps. The input
carries ten hold buffers (about 160 ps at SS) and misses setup by 10.2 ps.
In shift at FF the same registers still miss hold by up to 2.8 ps. The
touch shift step's new fallback to a ``BUFx2`` SLVT placed 30 buffers and
left 147 register endpoints under its 6 ps margin on its estimate at BC, 58
of them short of hold (down to -3.4 ps), each with 5.1 to 20.5 ps of func
setup, too little for even that buffer (16 ps at WC) and the margin. On ``eighteenth_pass``'s routed top the same step had taken the
worst estimate from -7.6 to -2.1 ps. The window moved because the top's
registers took four delay buffers in the ECO round's setup step where
``eighteenth_pass`` took three, to follow partition pins 32 ps later on
average (300.2 ps against 268.2 ps at WC).

Top trunk
---------

A session on each run's routed top (``detail_route.odb``, extracted, WC)
read the trunk's arrivals from the ``clk_core`` port:

=====================  ===============  ===============
pin                    eighteenth_pass  nineteenth_pass
=====================  ===============  ===============
``trunk_left/Y``       193.8 ps         237.7 ps
``trunk_right/Y``      213.3 ps         225.3 ps
``u_channel0/clk_core``  260.6 ps       304.6 ps
``u_channel1/clk_core``  262.3 ps       308.0 ps
``u_channel2/clk_core``  279.5 ps       299.2 ps
``u_channel3/clk_core``  270.5 ps       288.9 ps
=====================  ===============  ===============

The tree stage had built the same trunk in both runs (292.7 to 291.1 ps on
placement estimates). Routed, ``trunk_right_net`` is about four times as
long (1,090 against 258 units of the database's wire length) and the branch
from ``trunk_centre`` to ``trunk_left`` takes 144 ps against 90 ps. The
trunk nets carry no non-default rule and are routed with the signal nets.

Crossing chains routed
----------------------

A session on the routed partition (``final.odb`` with sign-off's SS
extraction, WC libraries, the partition alone) read the crossing registers
against the tree stage's placement estimates:

=============================================  ==========  ======
figure                                         placement   routed
=============================================  ==========  ======
earliest crossing register                     320.5 ps    310.3 ps
latest crossing register                       379.2 ps    409.6 ps
latest other ``clk_core`` register (ceiling)   333.1 ps    357.7 ps
spread                                         58.6 ps     99.4 ps
=============================================  ==========  ======

The routed wires made the divided trees' far registers 30 ps later and the
other ``clk_core`` registers 25 ps later, while the 57 chains, on short local
nets, stayed between 310.3 and 359.7 ps. Balancing the chains a second time on
the routed wires, in the ECO round, would take them back up under the routed
ceiling.

Own checks
----------

``make clock-report flat-timing`` ran by hand on this build's sign-off
outputs, into a folder of its own, while the top's sign-off ran its later
checks:

- Clock report, func at WC: ``clk_core`` insertion 627.2 ps (limit 595 ps)
  and skew 113.7 ps (limit 100 ps), from ``u_channel3/u_media.beat_low[113]``
  to ``u_channel1/u_media.wdata_stage[102]``, a register on a crossing delay
  chain. ``clk_dfi`` 677.7 ps and 56.1 ps, ``clk_ca`` 603.0 ps and 30.8 ps.
  At BC, ``clk_core`` skew 115.5 ps.
- Crossing skew 96.3 ps at WC and 80.6 ps at BC in every partition (limit
  80 ps), from ``u_clocks.reset_history[4]``, which sits with the other four
  ``reset_history`` registers on the chain ``crossing_delay_2`` (a
  ``BUFx4`` LVT), to ``u_media.media_wdata_valid`` on the far ``clk_dfi``
  chain. The tree stage read a spread of 58.6 ps on placement estimates.
- ``scan_clk`` skew in shift 134.7 ps at WC (limit 100 ps).
- Flat timing: func WC setup -10.2 ps over 10 endpoints, nine host inputs
  and ``u_write_staging.wr_data[16]`` into ``u_channel0/write_data[16]``
  (-8.6 ps, a partition input that the top reads through the view); shift BC
  hold -2.8 ps on the host inputs. func BC (hold +2.3 ps) and shift WC pass.
  The media ports pass in all four sessions (worst setup 566.5 ps at func WC,
  worst hold 3.1 ps at func BC). No scan head path into a partition fails:
  the ECO round's setup step added two buffers to the heads' chain, where
  ``eighteenth_pass`` added three, and put the heads at 594.6 ps against the
  top registers' mean of 592.0 ps on its estimate.

The run's own pass of ``make own-checks`` read the same clock report and
flat timing figures, and ``scan_clk`` skew in shift 142.4 ps at BC, and
``make signoff`` ended ``signoff: failed: own_checks``. The other own checks
pass: the forwarded clocks at the partition pins (33.6 ps func WC, 30.2 ps
func BC, 3.7 ps shift WC, 0.9 ps shift BC) and at the top's ports (33.0 to
33.3 ps func WC, 30.0 to 30.1 ps func BC, 4.0 to 4.4 ps shift WC, 0.7 to
0.8 ps shift BC), SLVT share 9.1% (partition) and 13.7% (top) of cells, the
outline, and the summed IR drop (0.557% + 1.712% = 2.269%). The scan shift
simulation passes at both levels and so does the four-state check (control
outputs known from cycle 46). ``make views`` and ``make own-check-cases`` were
not run on this build, so the handed-off views are still those of
``seventeenth_pass``.
