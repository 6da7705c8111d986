Partition's first whole sign-off run
====================================

The partition was built from floorplan to GDS by the flow of commit fe43f9e,
with 7 SRAMs on their pin tracks, and judged by ``signoff run
signoff/remap_channel.toml`` in full. Detailed routing took 47 minutes on 8
threads and ended with 0 violations. The run's verdict was FAIL, but every
check that failed outright did so only because ``signoff/pending`` still listed
it from before routing::

    fail pending/*: nothing fails under the pending row remap_*:lvs: remove the row

Those rows are gone, so the checks below are what stays open.

Passing
-------

DRC (0 violations, 24,622 stock markers of the kit's deck not counted), LVS
(metal and vias traced to the cells' pins, since ASAP7 has no LVS deck),
equivalence and RTL comparison (with ``scan_en`` and ``test_mode`` at 0,
``scan_out`` not compared), crossings, structure apart from one constant
output, antenna, grid, placement, macros, routing, parasitics, corners, sdc,
constrained, exceptions, bench (15 items), coverage (99.8% of lines and of
branches), mutants (29 of 30, 18 of 20 in control logic) and size.

Open
----

=====================  =====================================================
Check                  Figure and cause
=====================  =====================================================
slack, func            setup -26.6 ps at SS on 6 paths from the copy buffer's
                       ``rd_out`` to ``u_media.wdata_stage``; output budget
                       -2.6 ps (``rd_data[155]``); hold -3.9 ps at SS (one
                       endpoint) and -10.6 ps at FF (23 scan inputs)
slack, shift           the forwarded clock ports are timed as data against
                       the 50% budget (-792 ps at SS); the media inputs have
                       input delay 0 and miss hold by up to 371 ps (292
                       endpoints)
electrical             22 pins over the 320 ps slew limit at SS (worst 420 ps)
clocks                 10 ``clk_dfi`` clock pins at 75.7 ps against 60 ps (TT)
ir                     VDD 1.10%, VSS 2.10% against 1%, worst at the south edge
gatesim                seed 3 of every run stops at time 0 on the return
                       buffer's overwrite assertion, before the reset has
                       passed the reset pipeline; seeds 1 and 2 pass
structure              ``media_cmd[31]`` is constant 0 by the specification
                       (now under ``[[allow]]``)
=====================  =====================================================

Figures
-------

==============================  ============
Figure                          Value
==============================  ============
cells (routed)                  53,742
cell area                       8,907.9 um2
utilization                     56.4%
wire length                     518,512 um
vias                            665,153
power (workload, TT)            86.2 mW, of which SRAMs 67.5 mW
mean ``clk_core`` arrival       285 / 217 / 182 ps (SS / TT / FF)
mean ``clk_dfi`` arrival        408 / 292 / 232 ps
mean ``clk_ca`` arrival         361 / 256 / 201 ps
==============================  ============

The mean ``clk_dfi`` arrival is 122 ps after the mean ``clk_core`` arrival at
SS, which suggests that the crossing-skew limit of 80 ps is missed at the
crossing registers. The project's own crossing-skew script is flat and needs
the routed top, so it has not run on this database.
