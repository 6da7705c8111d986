Channel crossing skew: the divided trees over the media rows
============================================================

Run ``seventeenth_pass`` missed the partitions' crossing skew at WC (107.5 ps
in each partition against 80 ps, from ``u_media.quarter[124]`` to
``u_media.media_wdata[103]``), which ``fifteenth_pass`` had met (63.3 ps).
The sessions below ran on that run's partition build (commit 18066ad's flow)
and on trial builds of its detailed placement, at 4 threads, on 2026-12-25.
Their crossing figure is the partition's alone: the flip-flops that the timer
finds at either end of a path between ``clk_core``, ``clk_dfi`` and
``clk_ca`` (scan inputs and the divider registers left out, as
``make clock-report`` does), latest less earliest clock arrival, with the
partition's flow constraints. On ``seventeenth_pass``'s final database with its
WC parasitics it read 107.1 ps, against the clock report's 107.5 ps at the top,
so it follows the own check.

Where the 44 ps went
--------------------

The same measure on the stages of ``seventeenth_pass``'s partition:

=============================  ===============  ==============  ========
stage, parasitics, corner      ``clk_core`` ps  ``clk_dfi`` ps  crossing
=============================  ===============  ==============  ========
global route, estimates, WC    288.7 to 326.4   351.7 to 443.6  154.9 ps
detailed route, extracted, WC  266.3 to 320.5   345.0 to 375.8  109.5 ps
final, views extraction, WC    266.6 to 328.1   344.2 to 373.7  107.1 ps
final, views extraction, BC    170.7 to 224.5   218.7 to 244.6  73.9 ps
=============================  ===============  ==============  ========

So the lag was in the ``clk_dfi`` tree from the routed tree on, not in the ECO
round. Of its 263 sinks, 259 stand in the media rows along the south edge
(y from 1.4 to 21 um); ``u_media.rdata_in_valid`` (y 119 um),
``u_media.media_wdata_valid`` (82 um) and ``scan_lockup_7`` (132 um) sit
beside their logic further north. The tree builder spans its H-tree over the
sinks' bounding box (``CTS-0026``: a normalized height of 91.6 against 6.7 with
the far sinks left out): ``clkbuf_1_0__f_clk_dfi`` stood at y 45 um, its net
carried 34.1 fF to seven leaf buffers along the rows, and its leaf stage took
62.2 ps at WC on the routed wires, where the ``clk_core`` leaves beside them
took 34 ps. The clock report script is unchanged since ``fifteenth_pass``, so
the placement of those three registers, not the measure, set the figure.

Trials
------

Each trial ran the partition's tree stage, its repair, hold and global route
stages again on ``seventeenth_pass``'s detailed placement, and measured the
crossing on global route estimates (``clk_dfi``: the rows, and the far sinks
where they stand apart):

=====  ==========================================  =====================  ========  ========
trial  tree stage                                  ``clk_dfi`` ps, WC     WC        BC
=====  ==========================================  =====================  ========  ========
base   commit 18066ad                              351.7 to 418.4         154.9 ps  120.3 ps
1      far sinks held off, one buffer at the root  360 to 379; far 454.8  165.9 ps  128.1 ps
2      far sinks on a chain of three buffers       390 to 411             122.2 ps  77.8 ps
3      as 2, chain from the root, inverters x8     369.7 to 380; far 396  107.6 ps  74.5 ps
4      as 3, inverter nets as clock nets, BUFx24   383.6 to 407.2         119.0 ps  86.7 ps
5      as 3, a repeater on the inverter net        380.5 to 405.5         116.5 ps  77.0 ps
6      as 3, early crossing registers delayed      359.0 to 382.3         58.2 ps   49.1 ps
=====  ==========================================  =====================  ========  ========

Holding the far sinks off the tree took the rows' ``clk_dfi`` registers about
40 ps earlier (trial 1), but one buffer at the divided root drove the 120 um
to the far sinks with 112.5 ps of wire delay. A chain of three buffers brought
them within 16 ps of the rows (trial 3). The tree builder sets each clock mux
beside its tree's root, so the divider's inverter drives the 127 um to the
mux: an x8 inverter served; making the net a clock net (trial 4) or putting a
repeater halfway (trial 5) made it 10 to 25 ps slower on these estimates, and
both were dropped. What was left is the ``clk_core`` crossing registers'
own spread (288 to 338 ps at WC), so the tree stage now delays each crossing
register that is more than 50 ps (placement estimates, WC) before the latest
one (trial 6: 601 registers from 280.9 to 379.2 ps, 56 delay buffers in 31
groups, then 320.5 to 379.2 ps). Setup at global route was +2.4 ps at WC (base
+5.7 ps), and the hold stages put in 1,647 and 259 buffers (base 1,686 and
330). Commit c5fb1bd carries trial 6.

In run ``eighteenth_pass`` (``eighteenth_pass.rst``), which built commit
c5fb1bd from a clean clone, the same measure read 83.3 ps at WC and 62.2 ps at
BC on the partition's detailed route, and 73.8 ps at WC and 58.6 ps at BC on
its final database with the views stage's extraction, from
``u_clocks.reset_in_n`` to ``u_media.media_wdata_valid``.
