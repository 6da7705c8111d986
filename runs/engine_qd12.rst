Engine with the corrected channel views
=======================================

``remap_engine`` was synthesized from the RTL of commit 3be7a10 (flow
uncommitted) and taken through detailed placement with the four channels of
``channel_qd12.rst``. Its netlist has 28,669 standard cells (8,787 flops, 47
clock gates, 9.2% SLVT) besides the four channels and four SRAMs. The die
follows from the channel: 512.928 x 311.04 um, with the channels 10.08 um apart
and 8.064 um above the south edge.

Timing is setup at SS, func with scan flops and clock gates, 5% derates (10% on
the SRAMs), the specification's uncertainty, ideal clocks and placement
parasitics. The channels are timed by their views, so every figure here is an
estimate.

Channel views
-------------

The views come from the channel's global placement, one corner a session, from
the view mode of its SDC, which sets no driving cell. Their clock tree paths
are set to zero, which matches arcs found with ideal clocks
(``engine_trial_view_latency.rst``)::

    Writing the WC views of remap_channel from global_place
    Zeroed 4 clock tree path values in .../remap_channel_WC.lib

The required time at a channel pin now holds only the uncertainty and the
view's setup, and the path that failed by 3,142 ps in the trial passes::

    808.3 ^ u_channel3/clk_core (remap_channel)
    -87.1  721.2   library setup time
           210.1   slack (MET)

Views written from the detailed placement differ by at most 13 ps an arc
(median 0.2 ps), the largest on the ``req_region`` setup arcs.

Placement
---------

Global placement stays routability-driven without timing drive, because the
timing-driven mode stops at the nets into the channels' scan_in pins
(RSZ-2008). The nets from the channels' scan_out pins are now left to repair,
which buffers them across the die::

    Kept repair off 1188 nets at the channels' media and scan_in pins
    global_place wns: wns max -356.90
    detail_place wns: wns max -266.49
    detail_place tns: tns max -1806.26
    check_placement clean

``check_floorplan.tcl`` passes on both the global and the detailed placement.

================  ===========================================================  ========
Endpoints         Worst path                                                   Slack
================  ===========================================================  ========
scan outputs      ``u_channel3/scan_out[1]`` to ``scan_out[13]``               -266.5 ps
registers         ``u_return_buffer.g_landing[0].head_q[0]`` to                +0.5 ps
                  ``u_return_b`` ``wd_in[43]``
host outputs      ``u_host_port.host_wdata_ready`` to its port                 +41.8 ps
core reset        ``u_reset_pipeline.core_reset`` to ``g_landing[0]``          +75.8 ps
                  ``arrive_valid_q``
media outputs     ``u_channel1/media_wdata[36]`` to ``m1_wdata[36]``           +117.1 ps
host inputs       ``host_rdata_ready`` to ``rdata_ready_seen_q``               +177.7 ps
channel pins      ``u_config_decoder.offset_mask_q[15]`` to                    +210.1 ps
                  ``u_channel3/cfg_region_shift[4]``
reset port        ``rst_n`` to ``u_reset_pipeline.west_q``                     +297.1 ps
================  ===========================================================  ========

Only 12 endpoints fail, ``scan_out[15:4]``, the chain outputs of channels 1 to 3.

Scan outputs
------------

Each channel's ``scan_out`` pins pass straight to the west edge. From channel 3
that is about 550 um, and repair's three BUFx16f repeaters and the port buffer
take 416 ps::

    v u_channel3/scan_out[1] (remap_channel)
    v wire4070/Y (BUFx16f_ASAP7_75t_SL)     25.90
    v wire4069/Y (BUFx16f_ASAP7_75t_SL)    155.39
    v wire4068/Y (BUFx16f_ASAP7_75t_SL)    303.11
    v output1779/Y (BUFx12f_ASAP7_75t_SL)  415.90

The port budget (half the period out, 25 ps of uncertainty) leaves 392 ps for
the channel's last flop and this wire together, and the constraints give the top
150 ps of it. No buffering meets that, so the cure is in the RTL: one register
in the top for each channel chain, at the west edge, on ``scan_out`` and
likewise on ``scan_in``. The run before, with these nets still held from
repair, gave -717.8 ps.

Registers
---------

The slowest register path (+0.5 ps) runs in ``return_buffer.sv`` from a landing
FIFO's ``head_q`` through three fanout buffers, the FIFO's four-entry read mux
and the grant select to the write data of ``u_return_b``, 12 cells in all. It
was -169.2 ps at global placement and only repair closed it, so it will fail
once the clock tree and the SRAM's clock latency are in. Holding the head entry
in a register of its own takes the read mux and the ``head_q`` fanout off it.

The reset fanout that stood at -150.9 ps in the trial now has +75.8 ps. It is
driven by ``u_reset_pipeline.core_reset`` (``core_reset_q`` in
``reset_pipeline.sv``), which resets 703 registers: 279 in ``u_host_port``, 191
in ``u_return_buffer``, 102 in ``u_config_decoder``, 74 in ``u_write_staging``
and 57 in ``u_dispatch``. Its tree has six buffer stages across the strip
(704 ps to the return buffer's landing registers). A copy of ``core_reset_q``
for each of the five modules, each fed by ``core_stage_q``, keeps the depth of
three stages and puts each copy beside its loads.

=================================  ===========  ===========
Figure                             Trial        Now
=================================  ===========  ===========
clock tree path in the view        3,085 ps     0 ps
WNS at global placement            -3,142 ps    -356.9 ps
WNS at detailed placement          not reached  -266.5 ps
TNS at detailed placement          not reached  -1.8 ns
failing endpoints                  3,359        12
utilization (with the channels)    76.6%        76.2%
=================================  ===========  ===========

Not checked
-----------

No clock tree, no hold, no routing. The chains are not stitched. The media
outputs are timed only by the 150 ps bound on the top's port buffers, because
the channel's view has no arcs at its media ports. The nets to the channels'
scan_in pins are not buffered, so their slew is not repaired.
