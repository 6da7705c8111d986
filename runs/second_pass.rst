Second pass: both levels to GDS and whole sign-off runs
=======================================================

Both levels were placed and routed again with the flow of commit df76b46:
the partition on its new power grid (``channel_ir_grid``), the top with the
read path changes of commit 7b2856b, head flops on the partition chains and no
fast-corner hold pass after global route. Neither level had an ECO round.
``signoff run`` then judged each level in full, from a clean work tree of
commit df76b46, with ``--record`` (``runs/signoff.csv``). The own checks ran
on the outputs of those runs.

Flow
----

====================================  ======================  ======================
Stage                                  ``remap_channel``       ``remap_engine``
====================================  ======================  ======================
global route overflow                  0                       0 (4 min 25 s)
setup at global route (WC, flow)       +0.3 ps                 -108.6 ps, TNS -53.8 ns
detailed route                         0 violations            0 violations
cells routed                           53,743                  45,898 own, 4 partitions
utilization                            56.4%                   66.7% with partitions
====================================  ======================  ======================

The top's global route took 40 minutes in the last pass and 4 minutes 25
seconds here, with the long ``scan_in`` nets across the die replaced by head
flops at the west edge.

Partition sign-off
------------------

SIGNOFF FAIL only because the pending row of ``ir`` found nothing to fail: the
drop is now 4.43 mV (0.63%) against 1%. 22 checks pass, among them DRC, LVS,
equivalence, RTL comparison, crossings, coverage (99.8% of lines and
branches) and mutants (29 of 30, 18 of 20 in control logic). Open:

* slack: setup -73.7 ps at SS in func (11 endpoints, from the divider phase
  register ``u_clocks.phase[0]`` to ``u_media.quarter[7]``); hold -0.2 ps at SS
  and -12.5 ps at FF (18 scan inputs); shift hold -387 ps on 292 endpoints
  (``channel_shift_constraints``); shift setup +48.8 ps after the mode file
  change.
* electrical: 17 pins over 320 ps at SS (worst 351 ps).
* clocks: 2 register clock pins at 91.8 ps at TT against 60 ps.
* gatesim: the final netlist fails every run from random start 3, at 47 ns::

      47000 ps clocks ERROR mN_dfi_clk rose 43 clk_core cycles after its last rise

  The bench's clock monitor judges the divided clocks while the reset
  sequence still stops them, before reset has acted. ``test=scan`` fails from
  every start, because it expects ``scan_out`` low, as the RTL ties it, while the
  netlist's chains are stitched, and the dispatch FIFO check then fires during
  the shift. The return buffer's overwrite check of the last pass no longer
  fires.

Top sign-off
------------

SIGNOFF FAIL: 10 checks pass (lock, size, design, bench, coverage 99.9% of
lines and branches, mutants 28 of 30 and 19 of 20, sdc, constrained,
exceptions, goals), and placement, grid, routing, power, IR drop (9.58 mV,
1.37%), DRC (0 violations on the 375 windows that the command drew), corners,
parasitics and the antenna row of the last pass had nothing left to fail,
which fails a pending row. The run took 140 minutes, most of it in DRC. It
found:

* slack: setup -194.3 ps at SS (1,185 endpoints, TNS -70.6 ns), on the return
  buffer's SRAM data paths and the read pin registers; hold -53.6 ps at SS and
  -41.4 ps at FF from the partitions' read data into the landing registers.
* electrical: 1,105 pins over the slew limit, from the unbuffered ``test_mode``
  nets (5.27 ns) and the ``scan_en`` tree to the landing registers (1.41 ns).
* clocks: 12 pins over 60 ps at TT (222 ps), and 2 of 617 port registers
  59 to 62 ps from the mean arrival against 41.7 ps.
* lvs: 5 shorts where top wires meet partition pins.
* macros: the routed partition abstract differs from the placed one in 12
  obstruction layers.
* equiv, rtl: the 16 partition ``scan_in`` pins now driven by head flops.
* crossings: the partitions' media outputs through the top's port buffers.
* gatesim: every run, from the bench's clock monitor as at the partition.

Own checks
----------

========================  ===================================================
Check                      Result
========================  ===================================================
scan shift                 PASS at both levels, every chain
SLVT share                 PASS: 5.9% (partition), 11.6% (top)
outline                    PASS at both levels; partition channels 10.08 um
flat timing, func, WC      setup -194.3 ps, hold -48.4 ps
flat timing, func, BC      setup +71.1 ps, hold -38.5 ps
flat timing, shift, WC     setup -864.8 ps (``scan_en`` to partition clock
                           gates), hold -454.3 ps
flat timing, shift, BC     setup +28.1 ps, hold -310.6 ps
========================  ===================================================

The flat clock report (``runs/clock_report_WC.txt``, ``clock_report_BC.txt``)
gives ``clk_core`` 716 ps of insertion and 404 ps of skew at WC, and crossing
skew of 167 to 170 ps in every partition against 80 ps (R8 missed). The IR drop
summed over the levels is 0.63% + 1.37% = 2.00% against 3% (PASS).

Not done
--------

The ECO round did not run on either level: on a copy of this pass's routed
partition its first step stopped with ``EST-0104 inconsistent parasitics
state`` after it split the slow clock leaves. Commit 11aefa1 (read pin
registers in gated groups) came after these runs and is judged only at the
tree stage (``engine_read_paths``).
