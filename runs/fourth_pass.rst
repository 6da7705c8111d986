Fourth pass: the revised clock plan, the return SRAMs' register stage and ECO rounds at both levels
====================================================================================================

Both levels were built again from synthesis on the locked outline (partition
116.64 x 233.28 um, top 512.928 x 360.72 um) and judged by a whole
``signoff run`` each, with ``--record``. The RTL is that of commit 30f3726, the
flow that of commit 269dffd with the final stage of commit 7582293, and the
sign-off configuration that of commit 7582293 (``signoff/pending`` as it stood
then).

Changes
-------

RTL, with the third pass's reports as the reason:

* Each return SRAM takes its enable, address and write data from a register
  stage one cycle after the top's arbitration (``rtl/return_buffer.sv``). The
  drained beat now leaves two cycles after its grant, so the host port counts
  granted beats in flight with the beats held and its read skid has six
  entries. The bench's read stream fell to 18.3 and then 25.6 bytes a cycle
  with a threshold alone and with four entries, and is back at 32.0 with six.
* The divider registers are clocked through a clock mux of their own
  (``u_register_clock`` in ``rtl/clock_divider.sv``), whose test input the tree
  stage feeds from a ``clk_core`` leaf (review finding C4).

Flow:

* The top's tree stage holds the partitions' clock pins and the SRAM clock
  pins off the tree builder, moves the test clock mux beside the clock pin, and
  builds an H-shaped trunk of equal branches with a tap buffer at each
  partition pin. The top's registers hang behind one shared delay, sized so
  that the centre of their spread meets the centre of the partitions'
  registers, which the partition's views stage now measures and writes
  (``remap_channel_CORNER.latency``). The scan head flops at the west edge get
  a branch with a delay of its own, and each SRAM a leaf buffer of its own.
* The hold pass after global route routes the level globally again and times
  the routed wires, and runs at both levels. The ECO round runs at both
  levels, and at the top it first adds whole delay buffers if the routed
  partition's latency asks for them.
* The top's shift constraints time ``m*_rdata`` from the forwarded clocks.
* The final stage renames nets that share a cell's name (7 in the partition,
  26 at the top), because sign-off's first run of the partition stopped with
  ``ERROR: Cannot add cell `\u_control.u_counters.u_counter0.u_memory.u_macro_clock'
  because a signal with the same name was already created``.

Flow figures
------------

====================================  ======================  ===========================
Stage                                  ``remap_channel``       ``remap_engine``
====================================  ======================  ===========================
synthesized cells                      48,068                  32,237 own
placed utilization                     53.8%                   66.6% with partitions
setup after the tree (WC, flow)        +121.8 ps               +88.7 ps
hold buffers after the tree (BC)       1,607                   4,023
setup at global route (WC, flow)       +0.7 ps                 -16.7 ps, TNS -260 ps
hold at global route (BC, routed)      -17.1 ps, 284 buffers   -63.5 ps, 2,489 buffers
detailed route                         0 violations, 34 min    0 violations, 24 min
ECO round, setup before and after      -14.4 / -0.8 ps         -88.5 / -77.2 ps
ECO round, hold buffers (BC)           354                     370
ECO round, nets routed again           846 in 2 attempts       3,220 in 3 attempts
cells at the end                       52,469                  46,642 own, 4 partitions
utilization routed                     55.4%                   67.1% with partitions
====================================  ======================  ===========================

The partition took 85 minutes from synthesis to its routed views and the top
about 135 minutes to GDS, side by side (4 threads a stage, 8 in detailed
routing). The ECO round's setup step at the top estimated -2.7 ps after its
repair, and the routed result read -77.2 ps: the repaired paths from the
landing heads to the new write data registers detoured once routed in detail.

The hold pass after global route now times the routed wires. At the partition
it found -17.1 ps where the third pass's placement estimate had seen +9.5 ps,
and at the top -63.5 ps on 11 ns of TNS, the worst into the partitions'
request pins at BC.

Partition sign-off
------------------

SIGNOFF FAIL: 25 checks pass, among them DRC (0 violations), LVS, equivalence,
RTL comparison, crossings, IR drop (3.93 mV, 0.56%), gatesim, bench, coverage
(99.8% of lines and branches) and mutants (28 of 30, 17 of 20 in control
logic). Three stay open:

==================================  ======================  ========================
Item                                 Third pass, after ECO   Fourth pass
==================================  ======================  ========================
setup, func, SS                      -7.4 ps (3)             -0.8 ps (2)
hold, func, FF                       -1.4 ps (1)             -6.7 ps (4)
hold, shift, FF                      -1.4 ps (1)             -16.1 ps (24)
pins over the slew limit, SS         0                       6 (368.5 ps)
port registers off their mean        0                       1 (42.3 ps, limit 41.7)
==================================  ======================  ========================

* The setup misses are the enables of ``u_return``'s beat clock gates, as in
  the third pass. The enable logic still reaches all eight gates from one net.
* The shift hold misses run from ``u_media.rdata_in`` to ``u_media.quarter``.
  The flow times func with ``scan_en`` free, so no stage repairs hold that
  exists only in shift, and the third test-clock buffer moved the divided
  branches later in shift.
* The slew misses are the select pins of the divided clocks' muxes. The flow's
  constraints hold ``test_mode`` by case analysis, so repair leaves its net as
  it stands, and the divider registers' own clock mux added a load to it.

The partition's register latency grew from the tree stage to the routed view:

==========  ========================  ========================
Corner      tree stage                routed, after ECO
==========  ========================  ========================
WC          217.0 to 290.1 ps         220.2 to 344.8 ps
BC          148.2 to 195.1 ps         150.3 to 238.6 ps
==========  ========================  ========================

The latest registers sit behind the ECO round's clock split buffers on the
gated queue entries' trees (``eco_clock_buffer_11451``, 47 ps), three levels
below their clock gates. The same round put a buffer between the divider
registers' clock mux and the divider registers (47 ps) and one on a ``clk_ca``
leaf (63 ps).

Top sign-off
------------

The top was judged against the partition's final views of this pass, after
its ECO round. SIGNOFF OPEN, 25 checks passed: equivalence, RTL comparison, LVS, macro
views, crossings, gatesim (24 of 24), bench, coverage (99.9% of lines and
branches), mutants (28 of 30, 19 of 20 in control logic), IR drop and power
pass, and DRC finds no violation on the command's sample of 385 of 1,924 windows. Slack, electrical, clocks and levels stay open:

==================================  =======================  =========================
Item                                 Third pass               Fourth pass
==================================  =======================  =========================
setup, func, SS                      -96.9 ps (706)           -79.4 ps (492)
hold, func, FF                       -44.3 ps (1,546)         -34.1 ps (107)
hold, func, TT                       -16.4 ps (58)            -5.3 ps (1)
pins over the slew limit, SS         194 (417 ps)             5 (340 ps)
register clock pins over 60 ps, TT   49 (283 ps)              15 (95.0 ps)
port registers off their mean, SS    58 of 617 (102.8 ps)     30 of 617 (59.0 ps)
==================================  =======================  =========================

The worst setup paths now end at the return SRAMs' new write data registers
instead of the SRAMs' pins. The registers' clock comes through a clock gate's
tree 93 ps before the landing heads' leaf, and the path's wires detoured once
routed, where the ECO round's estimate had been -2.7 ps. The worst hold paths
at FF run from the scan head flops into the partitions' ``scan_in`` pins, and
sign-off no longer finds the host inputs among them.

Own checks
----------

The project's own checks ran on the sign-off runs' netlists and extracted
wires (``make flat-timing clock-report slvt-share outline``, ``make
scan-shift``, ``make four-state``). The outline, SLVT share (6.2% of the
partition's cells, 10.3% of the top's), scan shift (every chain of both
levels) and four-state checks pass. The clock report and flat timing fail.

Flat clock report (``runs/clock_report_func_WC.txt`` and the three others):

====================================  ======================  ======================
Figure                                 WC                      BC
====================================  ======================  ======================
``clk_core`` insertion, func           403.6 to 670.5 ps       258.4 to 477.8 ps
``clk_core`` skew, func                266.9 ps                219.4 ps
``clk_dfi`` insertion, skew            729.5 ps, 44.2 ps       507.7 ps, 38.3 ps
``clk_ca`` insertion, skew             774.4 ps, 83.6 ps       527.7 ps, 64.7 ps
divider registers' lead, func          66.0 to 66.5 ps         45.7 to 46.1 ps
crossing skew in each partition        294.9 to 296.0 ps       184.3 to 184.8 ps
``scan_clk`` skew, shift               272.4 ps                219.4 ps
divider registers, shift               130 ps after the        counted in the skew
                                       earliest leaf
====================================  ======================  ======================

The earliest ``clk_core`` registers are the top's landing entries and host
read skid entries, the latest the partitions' queue entries behind the ECO
round's clock split buffers. The divider registers now appear among each
partition's crossing flops, which the third pass's report did not list; the
path that puts them there was not traced. In shift the divider registers reach
their clock from a ``clk_core`` leaf through their own mux and the ECO
round's buffer, and come 130 ps after the earliest leaf at WC, where C4 asked
for them to land with the leaves.

Flat timing (``runs/fourth_pass/flat_summary_*.txt``):

======  ======  ==============  =============================================
Mode    Corner  Setup           Hold
======  ======  ==============  =============================================
func    WC      -183.7 ps       -20.7 ps
func    BC      -9.6 ps         -53.1 ps
shift   WC      -182.6 ps       -20.1 ps
shift   BC      +45.5 ps        -56.4 ps
======  ======  ==============  =============================================

The worst setup path is ``host_req_valid`` into
``u_host_port.req_valid_pin_q``. The flat constraints count the host budget
from a register near the mean ``clk_core`` arrival of both levels, which is a
partition register at 574 ps at WC, while the host port register's clock
arrives at 458 ps, and the input carries ten hold buffers that the top's hold
repair placed. The worst hold paths at BC run from the host port's read pin
registers into ``host_rdata``. The media ports meet their budgets at the top's
pins in every session (``runs/fourth_pass/flat_media_*.txt``): at WC the worst
setup slack is 576.3 ps and the worst hold slack 11.4 ps, at BC 706.3 ps and
0.0 ps (``m*_wdata``). ``mN_cmd[31]`` is driven by a constant and has no timed
path.

The summed IR drop passes (``make ir-total``): 0.56% in the partition and
1.51% (10.56 mV) in the top's own grid, 2.07% against 3%.


What failed or was not checked
------------------------------

* The stamps of a level's stages are taken when make starts the level, so a
  script that changes during the run leaves a stamp that no longer matches its
  output. The tree stage's script changed after this run had started, and a
  later ``make channel-final`` began to build the partition's tree again. It
  was stopped during the repair after the tree, the stamps of the tree stage
  at both levels and of the partition's ECO stage were written again from the
  scripts that had produced their outputs (the ECO script's new steps apply to
  the top only), and their dates set before those outputs.
* The ECO round's rebalancing at the top measured the partition pins at
  141.6 ps on average and added no delay buffer, while the same database with
  sign-off's extracted wires puts them at 313 to 328 ps at WC. The tree stage
  named the output net of each buffer that it places after the buffer, so the
  round's extracted SPEF wrote nodes such as ``trunk_centre:28`` that the
  timer read as pins of the cell ``trunk_centre``::

      [WARNING STA-1652] .../eco_setup.spef line 2879192, pin trunk_centre:28 not found.
      Found 26 partially unannotated drivers.

  The trunk, the shared delay, the scan heads' branch and the SRAM clock
  buffers were therefore timed on partial wires throughout the top's round,
  which also explains part of the gap between the round's setup estimate
  (-2.7 ps) and its routed result (-77.2 ps). The partition's round had the
  same fault on its 7 SRAM clock buffers. Commit 9f6f394 names those nets
  apart from their buffers; it was tried on the third pass's placed top only
  (the tree stage ran clean), and no level has been built with it.
* The top's clock mux, trunk and shared delay were sized on the tree stage's
  estimate (clock nets at M5's resistance). No check compares that estimate
  with the routed trunk.
* The partition's hand-off views and the top's were written and checked
  (``make views``: the views of both levels agree with their databases and
  GDS, and their constraints read clean), but their bad cases were not run
  again on these views.
* ``make bench-cases`` and ``make own-check-cases`` were not run on this pass.

Changes made after the run
--------------------------

Two flow changes follow from this record. Neither has been through a whole
build, so no figure above comes from them.

* Commit 9f6f394 names the tree stage's own clock nets apart from their
  buffers. The top's tree stage ran clean with it on the third pass's placed
  top, with the same trunk and delay as before.
* Commit e445135 makes the ECO round's clock slew split take the leaf
  driver's input net where that driver is a buffer. Its setup step ran on
  this pass's routed partition in a scratch folder: it moved the same pins,
  left 3 clock pins over 60 ps and setup at +5.2 ps as before, and with
  placement parasitics the latest ``clk_core`` register came at 168.1 ps
  instead of 192.4 ps (the earliest stayed at 132.2 ps). The partition was
  then built again with both commits from its tree stage to its routed views
  (run ``channel_eco_sibling``): its registers span 220.2 to 320.9 ps at WC
  instead of 220.2 to 344.8 ps, without a sign-off run.

A trial of the tree builder's ``-balance_levels`` option on the partition's
placed database gave the same tree-stage latency (217.0 to 290.1 ps at WC) as
the stock call, so it was not adopted.

