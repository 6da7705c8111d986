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

After the sign-off runs, the ECO round of commit 43c81c9 ran on a copy of the
routed partition (``make BUILD=... ECO_LEVELS=remap_channel channel-final``).
It splits slow clock leaves, repairs slew, setup and hold on the extracted
wires, and routes only the changed nets. A trial of the same round with setup
and hold margins of 5 and 10 ps, on another copy, had ended at -7.4 ps of setup
at WC and -1.4 ps of hold at BC, with no slew miss and no clock pin over 60 ps.
Commit 43c81c9 widened the margins to 20 and 15 ps. That run went as follows,
each figure from the round's own extraction, not from sign-off:

=================================  =============  =============  ================
Figure                              Routed         After repair   After ECO route
                                                   (estimated)    (extracted)
=================================  =============  =============  ================
setup WNS at WC                     -33.5 ps       +20.6 ps       -31.8 ps
setup TNS at WC                     -334.6 ps      0              -32.7 ps
hold WNS at BC                      -9.0 ps [1]    +15.0 ps       not timed
hold WNS at WC                      +7.7 ps        +6.4 ps        +22.8 ps
slew violators at WC                26             0              2
clock pins over 60 ps at WC         58             1              10
=================================  =============  =============  ================

[1] after the setup step, with the changed nets estimated.

The hold step inserted 999 buffers against the trial's 541, and the route step
rerouted 3,885 nets. Its detailed route stopped three times on a pin without
access point (DRT-1231), each time on a different untouched flop pin, and the
fourth attempt routed with 0 violations after 55 minutes in all. The stage
then stopped after its closing report with ``invalid command name "_slack"``,
and make removed its output, so the ECO result could not be streamed or
judged. The cause was an edit of ``eco.tcl`` while the stage ran: openroad
reads its script a command at a time, and after the last command it read the
tail of the longer, edited file from the old end, in the middle of a line. The
margins are back at 5 and 10 ps, and the round is being run again on the
partition with them.

On a copy of the routed top, the round's setup step stopped with GRT-0703
after repair_timing had removed six buffers under incremental global route.
The setup repair now keeps every buffer (``-skip_buffer_removal``).

Not done
--------

Neither level was streamed or judged after an ECO round. The partition's hold
pass after global route is left as it was, because the ECO round is the place
for its last misses.
