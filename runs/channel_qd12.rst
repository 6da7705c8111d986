Channel at a queue depth of 12
==============================

``remap_channel`` was synthesized again with ``QUEUE_DEPTH`` = 12 (RTL of
commit 3be7a10, flow uncommitted) and taken through detailed placement in its
new outline. Timing is setup at SS (0.63 V, 100 C), func with scan flops and
clock gates, 5% derates (10% on the SRAMs) and the specification's uncertainty,
with ideal clocks and placement parasitics, so the slack figures are estimates.

Synthesis
---------

==================  ==========  ==========
Figure              Depth 16    Depth 12
==================  ==========  ==========
cells               53,722      48,218
flops               16,051      13,772
clock gates         48          50
std cell area       8,270 um2   7,165 um2
SLVT share          16.3%       9.3%
==================  ==========  ==========

The channel is still more than twice the planned 22,000 cells. The two new
clock gates hold back the first forwarded media clock edge after a restart.

Outline
-------

The outline was derived for 54% from the synthesized area, with the growth
from scan swap and placement seen in the trial (the derivation stands in
``flow/remap_channel/settings.tcl``). It gives a die of 116.64 x 231.12 um and a
core of 114.48 x 228.96 um (26,211 um2), exactly 1:2. The seven macros fit with
their halos and pin channels at the same offsets as before::

    Placed u_queue.u_swap_copy.u_copy_buffer.u_macro (fakeram7_64x256) at 55.836 11.880 R0
    Macro fit: 7 macros clear with halos and pin channels

Global placement
----------------

Global placement is now timing-driven only. A run with the routability mode as
well took 1,532 iterations against 395, about 4 minutes more, and a global route
of each result (M2 to M6) ended with 1 and 2 overflowed edges. The routability
mode was dropped to keep CI near its 20 minutes::

    [INFO GPL-1001] Global placement finished at iteration 395
    global_place worst_slack: worst slack max 37.45
    utilization             54.4 %

``check_floorplan.tcl`` passes on it, and the early sign-off gives SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passing.

Detailed placement
------------------

Legalization found nothing to repair::

    [INFO RSZ-0098] No setup violations found
    check_placement clean
    detail_place worst_slack: worst slack max 37.90
    cells      48343     8381.3 um2
    utilization             54.4 %

================  =================================================  ========
Endpoints         Worst path                                         Slack
================  =================================================  ========
north outputs     ``u_return.rd_data[154]`` to ``rd_data[154]``       +37.9 ps
registers         lookup flop to ``u_table0`` ``addr_in[0]``          +53.6 ps
north inputs      ``req_valid`` to ``s3_valid``                      +126.9 ps
``clk_ca``        ``u_clocks.reset_in_n`` to ``media_cmd_valid``     +255.1 ps
``clk_dfi``       ``u_clocks.reset_in_n`` to ``media_wdata_valid``   +304.7 ps
media inputs      ``media_rdata_valid`` to its register              +658.3 ps
media outputs     ``u_media.media_wdata[76]`` to its port            +698.6 ps
================  =================================================  ========

=================  ===============  ==========
Figure             Trial, depth 16  Depth 12
=================  ===============  ==========
die width          122.688 um       116.64 um
die height         244.08 um        231.12 um
utilization        52.8%            54.4%
WNS                0 ps             0 ps
worst slack        +15.4 ps         +37.9 ps
TNS                0 ps             0 ps
=================  ===============  ==========

Not checked
-----------

No clock tree, no hold, no routing. The scan chains are not stitched, so the
chain check of ``check_floorplan.tcl`` is skipped and the scan ports are not
judged by the early sign-off.
