Channel trial at a queue depth of 16
====================================

The first synthesis and placement of ``remap_channel`` was run at the planned
``QUEUE_DEPTH`` of 16, to fix the depth and the outline. Timing is setup at SS
(0.63 V, 100 C) in the flow's constraints, with ideal clocks and placement
parasitics. The SRAMs are timed by their typical-only views with a 10% derate,
so every slack figure here is an estimate.

Synthesis
---------

The partition came out at about 2.4 times the planned 22,000 cells:

===============  ======  ======  =========  =====
Level            Cells   Flops   Std area   SLVT
===============  ======  ======  =========  =====
remap_channel    53,722  16,051  8,270 um2  16.3%
remap_engine     29,093   8,787  4,290 um2   9.6%
===============  ======  ======  =========  =====

The entry store holds 8,192 of the channel's flops (16 entries of two
256-bit beats), the read return path 2,560 and the request FIFO 672. The scan
swap replaces DFFHQNx1 (0.292 um2) by SDFHx1 (0.365 um2), which adds 1,170 um2.

At this size the planned 102 x 204 um outline would have been 77% full, so the
trial used 122.688 x 244.08 um for 54%.

Placement
---------

Global placement was timing- and routability-driven, and detailed placement
found nothing to repair::

    global_place worst_slack: worst slack max 15.99
    [INFO RSZ-0098] No setup violations found
    cells      53552     9523.0 um2
    utilization             52.8 %
    check_placement clean

``check_floorplan.tcl`` passed on the global placement. The worst path at
detailed placement (+15.4 ps) ran from the read return register
``u_return.rd_data[169]`` to its north port, 253 ps against the 268 ps budget,
most of it a 120 ps wire buffer.

Decision
--------

The queue depth moves the size most. Each entry costs 512 flops, about
1,300 cells with its muxes, so the accepted depth nearest the planned cell
count is 12, the lowest that the specification accepts. ``QUEUE_DEPTH`` was set
to 12, and the outline was derived again from that netlist
(see ``channel_qd12.rst``).

Not checked
-----------

No clock tree, no hold, no routing. The scan chains were not stitched.
