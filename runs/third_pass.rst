Third pass: both levels to GDS with the reworked trees and the top's head flops
===============================================================================

Both levels were built from an empty build folder with the flow of commit
f00125c and judged by a whole ``signoff run`` each, with ``--record``
(``runs/signoff.csv``). The RTL is that of commit 4e0c16d, which puts the
partition chains' head flops in the top's RTL. The flow differs from the second
pass in four places: the partition's tree stage pads the divided branches and
keeps the clock muxes' test inputs off the tree, the partition's shift
constraints time ``media_rdata`` from the forwarded ``clk_dfi``, the top buffers
its ``test_mode`` nets and rebuilds the ``scan_en`` tree after setup repair, and
both levels write their abstracts with every obstruction widened to the die.
Neither level had an ECO round.

Flow
----

====================================  ======================  ======================
Stage                                  ``remap_channel``       ``remap_engine``
====================================  ======================  ======================
synthesized cells                      48,218                  29,841 own
placed utilization                     54.4%                   66.6% with partitions
setup after the tree (WC, flow)        +0.7 ps                 +90.2 ps
hold after the tree (BC, flow)         +8.1 ps                 +10.0 ps
global route overflow                  0                       0
setup at global route (WC, flow)       +126.6 ps               -34.5 ps, TNS -351 ps
hold at global route (flow)            -18.0 ps at BC          +9.6 ps at WC
detailed route                         0 violations, 32 min    0 violations, 31 min
cells routed                           52,470                  44,496 own, 4 partitions
utilization routed                     56.0%                   66.6% with partitions
====================================  ======================  ======================

The partition took 72 minutes from synthesis to its routed views, and the top
about 105 minutes to GDS, the two running side by side (4 threads a stage, 8 in
detailed routing). The worst setup paths of the top at global route ran from
its head flops into the east partition's ``scan_in`` pins, which the flow's
func mode times at the core clock. The partition's hold pass after global route
times the nets from placement, where the worst hold slack was +9.5 ps. After
its new global route the copy buffer SRAM's write data paths stood at -18.0 ps
at BC, and sign-off finds some of them among the hold misses at FF.

Partition sign-off
------------------

SIGNOFF OPEN: 24 checks pass, among them DRC, LVS, equivalence, RTL
comparison, crossings, IR drop (4.13 mV, 0.59%), gatesim (24 of 24, which
failed every run in the second pass), coverage (99.8% of lines and branches)
and mutants (29 of 30, 17 of 20 in control logic). Slack, electrical and clocks
stay open:

==================================  =====================  ======================
Item                                 Second pass            Third pass
==================================  =====================  ======================
setup, func, SS                      -73.7 ps (11)          -33.5 ps (27)
hold, func, FF                       -12.5 ps (18)          -7.0 ps (20)
hold, shift                          -387 ps (292)          -7.0 ps at FF (20)
pins over the slew limit, SS         17 (351 ps)            26 (336 ps)
register clock pins over 60 ps, TT   2 (91.8 ps)            6 (98.3 ps)
==================================  =====================  ======================

The setup misses run from the copy buffer SRAM's ``rd_out`` through an INVx1
that drives 19 fF of wire to ``u_media.wdata_stage``::

     1   18.9257    0.2975    0.1233    0.7004 ^ _53153_/Y (INVx1_ASAP7_75t_R)
                                                  ...
                                        -0.0335   slack (VIOLATED)

The hold misses at FF are scan paths from ``u_media.wdata_stage`` into the
queue entries' SI pins, the copy buffer SRAM's data pins and two
``u_media.media_cmd`` registers. The shift-mode hold misses of the second pass (media
inputs and the late divided branches) are gone.

Top sign-off
------------

The top passes lock, size, structure, placement, crossings, design, grid,
parasitics, corners, coverage (99.9% of lines and branches), mutants (28 of
30, 19 of 20 in control logic), power, IR drop (11.0 mV, 1.58%), exceptions,
bench, constraints, gatesim (24 of 24), routing and DRC (0 violations on the
375 windows that the command drew). The run took 100 minutes.
Equivalence, RTL comparison,
LVS and the macro views fail only because their pending rows of the last pass
found nothing left to fail: the head flops in the RTL and the widened
obstructions closed them. Its verdict is SIGNOFF FAIL for that reason alone.
Open:

======================================  ======================  ========================
Item                                     Second pass             Third pass
======================================  ======================  ========================
setup, func, SS                          -194.3 ps (1,185)       -96.9 ps (706, TNS -14.7 ns)
hold, func, FF                           -41.4 ps (531)          -44.3 ps (1,546, TNS -14.2 ns)
hold, shift, FF                          not listed              -57.9 ps (1,633)
output hold, FF                          none                    -3.1 ps (23 ``host_rdata`` pins)
pins over the slew limit, SS             1,105 (5.27 ns)         194 (417 ps)
register clock pins over 60 ps, TT       12 (222 ps)             49 (283 ps)
port registers off the mean arrival      2 of 617 (62 ps)        58 of 617 (102.8 ps)
======================================  ======================  ========================

The setup misses run from the return buffer's landing heads to the return SRAMs'
``wd_in`` pins. A head bit fans out to 40 loads through four BUFx2 stages, and
an AO21x1 on the path drives 22 fF at 351 ps of slew. The SRAM's clock pin
arrives 92 ps before the head flop's. The flow at global route saw none of
these paths below -34.5 ps, so most of the loss lies between its estimates and
the extracted wires.

The worst hold misses at FF are input paths (``host_wdata`` into
``u_host_port.write_beat``). Those registers sit on a leaf of the register tree
that drives 86 fF of wire. Their clock arrives about 100 ps after the port
registers' mean, which the input delays count from, so each input path into
them loses that much hold. The worst of these clock pins
(``u_host_port.write_beat[64]``) reaches 283 ps of slew at TT::

    26   86.3624    0.0205    0.0288    0.4468 ^ clkbuf_leaf_7_core_clock_regs/Y (BUFx12_ASAP7_75t_SL)
                    0.2777    0.0923    0.5391 ^ u_host_port.write_beat[88]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The top has no fast-corner hold pass after global route, and the leaves were
not split after routing.

The ``test_mode`` nets to the partitions, unbuffered in the second pass, no
longer appear among the slew misses. The 194 that remain are signal pins at
up to 417 ps, spread over the return buffer and the landing registers.

Own checks
----------

========================  ===================================================
Check                      Result
========================  ===================================================
scan shift                 PASS at both levels, every chain
SLVT share                 PASS: 5.9% (partition), 10.5% (top)
IR drop, summed            PASS: 0.59% + 1.58% = 2.17% against 3%
outline                    PASS at both levels; partition channels 10.08 um
flat timing, func, WC      setup -96.9 ps, hold -63.8 ps (``scan_in[19]`` into
                           ``u_host_port.write_beat[71]``)
flat timing, func, BC      setup +93.7 ps, hold -67.8 ps (``host_wdata``)
flat timing, shift, WC     setup -95.6 ps (``scan_en`` to the partitions'
                           beat gates), hold -102.7 ps (``m2_rdata`` into
                           ``u_channel2``)
flat timing, shift, BC     setup +68.5 ps, hold -88.7 ps
========================  ===================================================

Shift setup improved from -864.8 ps to -95.6 ps with the rebuilt ``scan_en``
tree. The worst shift hold in flat timing now comes from the media read data:
the top's shift file still times ``m*_rdata`` against the mean ``scan_clk``
arrival, where the partition's own file times it from the forwarded
``clk_dfi``. Moving the top to the partition's form needs a change of the
shared file, which the flow reads, so it waits for the next placement.

The flat clock report (``runs/clock_report_WC.txt``,
``runs/clock_report_BC.txt``):

==================================  ==============  ==============  =========
Figure                               WC              BC              Limit
==================================  ==============  ==============  =========
``clk_core`` insertion               775.9 ps        527.9 ps        595 ps
``clk_core`` skew                    426.1 ps        280.2 ps        100 ps
``clk_dfi`` insertion, skew          644.2, 69.9 ps  423.5, 30.3 ps  714, 100
``clk_ca`` insertion, skew           633.1, 78.3 ps  421.0, 41.2 ps  714, 100
crossing skew in each partition      60.9 to 61.7    50.5 ps         80 ps
==================================  ==============  ==============  =========

The crossing skew now meets R8. The ``clk_core`` figures fail: the top's own
registers are balanced behind 18 delay buffers (about 380 ps at SS) to the
latency that the partition's view gives, and the latest of them (a landing
register at WC, ``u_host_port.write_beat[64]`` at BC) sit at the end of long
leaves. The earliest flops are the
partitions' divider registers, which take ``clk_core`` ahead of the
partition's tree by design.

ECO round
---------

After the sign-off runs, the ECO round ran twice on a copy of the routed
partition (``make BUILD=... ECO_LEVELS=remap_channel channel-final
channel-views``). It splits slow clock leaves, repairs slew, setup and hold on
the extracted wires, and routes only the changed nets. The first run used the
setup and hold margins of commit 43c81c9 (20 and 15 ps), the second the 5 and
10 ps of commit 150cabe. Each figure is from the round's own extraction after
its route, not from sign-off:

=================================  =============  =============  =============
Figure                              Routed         First run      Second run
=================================  =============  =============  =============
setup WNS at WC                     -33.5 ps       -31.8 ps       -7.4 ps
setup TNS at WC                     -334.6 ps      -32.7 ps       -15.3 ps
hold WNS at WC                      +7.7 ps        +22.8 ps       +23.9 ps
slew violators at WC                26             2              0
clock pins over 60 ps at WC         58             10             0
hold buffers added                                 999            541
nets routed again                                  3,885          1,185
route attempts                                     4              2
=================================  =============  =============  =============

Each detailed route attempt that stops on a pin without access point
(DRT-1231), always on an untouched flop pin, leaves that pin's net to the next
attempt. The first attempt of both runs stopped on the same two pins
(``u_entries.wr_data[13]`` and ``[253]``). The second run took 34 minutes, 29
of them in its route step.

The first run routed clean but stopped after its closing report with
``invalid command name "_slack"``, and make removed its output. The cause was
an edit of ``eco.tcl`` while the stage ran: openroad reads its script a
command at a time, and after the last command it read the tail of the longer,
edited file from the old end, in the middle of a line.

On a copy of the routed top, the round's setup step stopped with GRT-0703
after repair_timing had removed six buffers under incremental global route.
The setup repair now keeps every buffer (``-skip_buffer_removal``). The top's
second try, with the margins of the first partition run, added or changed
7,132 cells in its hold step and had not finished when this record was
written.

Partition sign-off after the ECO round
--------------------------------------

The second run's partition, streamed and with its views written, was judged
by a whole ``signoff run`` from a clean work tree of commit 28dd86e, with
``--record``. Its verdict is SIGNOFF FAIL only because the pending rows for
electrical and clocks found nothing left to fail. 24 checks pass, and slack
alone stays open:

==================================  =====================  ======================
Item                                 Before the round       After the round
==================================  =====================  ======================
setup, func, SS                      -33.5 ps (27)          -7.4 ps (3)
hold, func and shift, FF             -7.0 ps (20)           -1.4 ps (1)
pins over the slew limit             26 (SS)                none
clock pins over 60 ps at TT          6 (98.3 ps)            none (52.2 ps worst)
cells routed, utilization            52,470, 56.0%          53,045, 56.2%
IR drop                              0.59%                  0.55%
==================================  =====================  ======================

The three setup misses are the enables of ``u_return``'s beat clock gates 3,
5 and 7 behind ``wire11887``, a BUFx24 that drives 98 loads. The hold miss is
one scan path into ``u_return.gen_beat[4].data_q[188]``, whose clock comes
from a leaf buffer that the round added.

Not done
--------

The top was not routed or judged after an ECO round, and it was not laid out
again against the partition's views after the partition's round. The
partition's hold pass after global route is left as it was, because the ECO
round is the place for its last misses.
