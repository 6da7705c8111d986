Integration notes
=================

The remap engine is delivered as one hard block, ``remap_engine``, which you place once in the controller. It holds four copies of the hardened partition ``remap_channel`` (``u_channel0`` to ``u_channel3``, west to east along its south edge) and four ``fakeram7_64x256`` macros. The host side of the controller connects at the north edge, the four media channels at the south edge, and reset and test at the west edge. The port behaviour is in :doc:`interface`, and the structure and budgets behind it in :doc:`specification`.

Figures that come from a layout run name that run. The current figures are those of run ``fourth_pass`` (``runs/fourth_pass.rst``) unless a table's caption names another run.

Instantiation
-------------

The block has no parameters. Instantiate it by its port names, as in the RTL (``rtl/remap_engine.sv``) or the hand-off netlist, which is the same module at gate level.

.. code-block:: systemverilog

   remap_engine u_remap_engine (
     .clk_core (core_clock), .rst_n (core_reset_n),
     .scan_clk (scan_clock), .scan_en (scan_enable), .test_mode (test_mode),
     .scan_in (scan_in[19:0]), .scan_out (scan_out[19:0]),
     .host_req_valid (...), .host_req_ready (...), .host_req (...), .host_req_tag (...),
     .host_wdata_valid (...), .host_wdata_ready (...), .host_wdata (...),
     .host_rdata_valid (...), .host_rdata_ready (...), .host_rdata (...),
     .host_rdata_tag (...), .host_rdata_last (...),
     .m0_dfi_clk (...), .m0_ca_clk (...), .m0_cmd_valid (...), .m0_cmd (...),
     .m0_wdata_valid (...), .m0_wdata (...), .m0_rdata_valid (...), .m0_rdata (...),
     // m1_*, m2_* and m3_* as m0_*
     ...
   );

The abstract is a block of class ``BLOCK`` with its origin at its lower left corner. It obstructs M1 to M7 over the whole die, so your routes can cross the block on M8 and M9 only.

.. list-table:: Outline (run ``fourth_pass``)
   :header-rows: 1

   * - Level
     - Die
     - Routing layers
     - Supply pins
   * - ``remap_engine``
     - 512.928 x 360.72 um
     - M1 to M7
     - ``VDD``, ``VSS``, 48 M7 straps each
   * - ``remap_channel``, inside the top
     - 116.64 x 233.28 um
     - M1 to M6
     - ``VDD``, ``VSS`` on M6 straps, fed by the top's M7

Pins
----

The signal pins are 24 nm wide and 0.36 um deep, on the die edge. The host pins are grouped near the centre of the north edge, and each media channel's pins lie under its own partition.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, west to east or south to north
   * - north
     - M5
     - 580
     - ``host_wdata_valid``, ``host_wdata_ready``, ``host_wdata[255:0]``, then ``clk_core`` at the centre, then ``host_req_valid``, ``host_req_ready``, ``host_req[47:0]``, ``host_req_tag[5:0]``, then ``host_rdata_valid``, ``host_rdata_ready``, ``host_rdata[255:0]``, ``host_rdata_tag[5:0]``, ``host_rdata_last``
   * - south
     - M5
     - 1,172
     - for N from 0 to 3, under ``u_channelN``: ``mN_wdata_valid``, ``mN_wdata[127:0]``, then ``mN_dfi_clk``, ``mN_ca_clk``, ``mN_cmd_valid``, ``mN_cmd[31:0]``, then ``mN_rdata_valid``, ``mN_rdata[127:0]``
   * - west
     - M4
     - 44
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk``, then ``scan_in[19:0]``, then ``scan_out[19:0]``, all in the strip above the partitions

.. list-table:: Pin positions (run ``fourth_pass``)
   :header-rows: 1

   * - Group
     - Span along the edge
   * - ``host_wdata*``
     - x = 151.8 to 255.7 um
   * - ``clk_core``
     - x = 256.5 um
   * - ``host_req*``
     - x = 257.3 to 284.3 um
   * - ``host_rdata*``
     - x = 285.2 to 361.2 um
   * - ``m0_*``, ``m1_*``, ``m2_*``, ``m3_*``
     - x = 9.7 to 123.0, 136.5 to 249.7, 263.2 to 376.4 and 389.9 to 503.1 um
   * - reset and test
     - y = 244.7 to 252.5 um
   * - ``scan_in``, ``scan_out``
     - y = 255.1 to 305.0 um and 307.6 to 357.4 um

Port budgets
------------

Every host pin goes straight into a register or comes straight from one at the north edge. The budgets below are the share of the period that lies outside the block, in the ``func`` mode that the block is signed off in. The hand-off SDC counts the host, reset and scan budgets from a register near the mean arrival of ``clk_core`` inside the block (a ``-reference_pin`` in the written file), so the block's own clock insertion is not part of your share. The media budgets count from the forwarded clock at the block's pin.

.. list-table:: Budgets outside the block, ``func`` mode
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - host inputs (``host_req_valid``, ``host_req``, ``host_req_tag``, ``host_wdata_valid``, ``host_wdata``, ``host_rdata_ready``)
     - ``clk_core``
     - 540 ps
     - 0 ps
   * - host outputs (``host_req_ready``, ``host_wdata_ready``, ``host_rdata_valid``, ``host_rdata``, ``host_rdata_tag``, ``host_rdata_last``)
     - ``clk_core``
     - 540 ps
     - 0 ps
   * - ``mN_rdata_valid``, ``mN_rdata`` in, ``mN_wdata_valid``, ``mN_wdata`` out
     - ``mN_dfi_clk``
     - 750 ps
     - 0 ps
   * - ``mN_cmd_valid``, ``mN_cmd`` out
     - ``mN_ca_clk``
     - 1,330 ps
     - 0 ps
   * - ``rst_n``, ``scan_in``, ``scan_clk`` in, ``scan_out`` out
     - ``clk_core``
     - half the period
     - 0 ps

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every output drives 5 fF. ``test_mode`` and ``scan_en`` are held at 0 by case analysis, so they have no budget and must be static. In the ``shift`` mode every data port gets half the ``scan_clk`` period, and the media ports count from the forwarded clock pins, which then carry ``scan_clk``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Source
   * - ``clk_core``
     - ``clk_core``, in
     - 833.3 ps (1.2 GHz)
     - 25 / 8 ps
     - yours
   * - ``scan_clk``
     - ``scan_clk``, in
     - 10 ns (100 MHz at most)
     - 300 / 8 ps
     - yours, in test mode only
   * - ``clk_dfi_N``
     - ``mN_dfi_clk``, out
     - 1,666.7 ps
     - 50 / 8 ps
     - ``clk_core`` divided by 2 in partition N
   * - ``clk_ca_N``
     - ``mN_ca_clk``, out
     - 3,333.3 ps
     - 100 / 8 ps
     - ``clk_core`` divided by 4 in partition N

Balance your ``clk_core`` tree against the block's insertion delay, which the Liberty views give as the clock tree path of the ``clk_core`` pin.

.. list-table:: ``clk_core`` insertion from the pin, over every register of the block (run ``fourth_pass``, ``make clock-report``)
   :header-rows: 1

   * - Corner
     - Earliest register
     - Latest register
   * - WC (SS, 0.63 V, 100 C)
     - 403.6 ps
     - 670.5 ps
   * - BC (FF, 0.77 V, 0 C)
     - 258.4 ps
     - 477.8 ps

The divider registers are left out of these figures, because they take ``clk_core`` ahead of the partitions' trees by design. The specification's limits of 595 ps of insertion and 100 ps of skew are not met in that run, so expect the block's registers to spread over the range above. The Liberty views give the clock tree path of the ``clk_core`` pin as the timer writes it from the routed databases.

The forwarded clocks of each channel leave with their data, as a source-synchronous interface. Route ``mN_dfi_clk`` and ``mN_ca_clk`` to the media PHY matched to their data and command. The shared rising edges of the two clocks must leave the block within 100 ps of each other, and within 200 ps in the ``shift`` mode, where both carry ``scan_clk``. The timer does not check this, because OpenSTA times no data path into a port on which a generated clock is defined, so the output delays on the forwarded clock ports in the SDC only keep ``check_setup`` clean. The own check ``make forwarded-clocks`` measures the rising arrivals at both forwarded clock ports of each channel, at the partition pins and at the top's ports, at WC and BC in ``func`` and ``shift``, against 100 ps in ``func`` and 200 ps in ``shift``. The README gives its figures for the layout whose views are handed off.

Reset
-----

``rst_n`` is active low and must be synchronous to ``clk_core``. Hold it low for at least 32 ``clk_core`` cycles. It is registered at the west edge and reaches the four partitions through equal pipelines, so all four channels leave reset with the same divider phase. The media clocks finish their last high phase and are low from the 14th ``clk_core`` edge after the edge that samples ``rst_n`` low, at the latest. After ``rst_n`` is sampled high, ``mN_dfi_clk`` first rises on the 7th edge and ``mN_ca_clk`` on the 9th. Do not reset the media devices with this signal. ``host_req_ready`` and ``host_wdata_ready`` rise no later than 300 cycles after ``rst_n`` is sampled high, once the tables are initialized.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - functional
     - 0
     - 0
     - ``clk_core``, divided clocks inside the partitions
     - ``func``
   * - shift
     - 1
     - 1
     - ``scan_clk`` to every register and to both media clock ports
     - ``shift``
   * - capture
     - 1
     - 0
     - ``scan_clk``
     - none

The test clock mux is a plain AND-OR gate. Change ``test_mode`` only while ``clk_core`` and ``scan_clk`` are low, and drive ``scan_clk`` low when it is unused. Capture has no constraint mode, so its hold is not signed off. After test mode, apply a reset before functional operation.

The block has 20 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 run through the partitions, four each (chains 4N to 4N+3 in ``u_channelN``). Each starts on a head register and ends on a tail register of the top next to the west edge, so that no port budget carries the wire across the die. Chains 16 to 19 hold the top's own registers. Every clock gate opens while ``scan_en`` is high.

.. list-table:: Scan chains (run ``fourth_pass``, ``make scan-shift``)
   :header-rows: 1

   * - Chains
     - Shift cycles from the ports
     - Lockup latches
     - Data at ``scan_out``
   * - 4N, 4N+1 and 4N+3, for N from 0 to 3
     - 3,445 (3,443 in the partition)
     - 2
     - as shifted in
   * - 4N+2 (2, 6, 10, 14)
     - 3,445 (3,443 in the partition)
     - 4
     - as shifted in
   * - 16
     - 2,525
     - 0
     - inverted
   * - 17, 18, 19
     - 2,526
     - 0
     - as shifted in

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the top's M7 straps. The IR drop of the block is limited to 3% of the supply on each rail, shared as 1% inside a partition and 2% in the top, because the drops of the two levels add. Sign-off feeds each rail at the block's M7 pins, so the drop in your grid up to those pins is not part of these figures.

.. list-table:: IR drop and power at TT, 0.70 V (run ``ninth_pass``, sign-off; mV from the percentage of 700 mV)
   :header-rows: 1

   * - Level
     - IR drop limit
     - IR drop
     - Power
   * - ``remap_channel``, each
     - 1%
     - 0.527% (3.69 mV)
     - 86.1 mW
   * - ``remap_engine``, its own grid
     - 2%
     - 1.509% (10.56 mV)
     - 410.8 mW with the four partitions (4 x 86.1 + 66.4), 66.4 mW of its own
   * - sum of the levels
     - 3%
     - 2.035%
     -

The sign-off power assumes 6 mW for each ``fakeram_256x64`` and 8 mW for each ``fakeram7_64x256``.

Hand-off views
--------------

``make views`` writes the views of both levels from their routed, filled databases (``build/LEVEL/final.odb`` and ``final.gds``) into ``build/views/LEVEL/``, where LEVEL is ``remap_engine`` or ``remap_channel``. It builds a level first if its database is missing or out of date. You need the top's views to place and time the block, and the partition's views only to time the top's netlist.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``LEVEL.gds``
     - layout, with the SRAMs as empty cells because the kit ships no layout for them (the top's includes its partitions)
   * - ``LEVEL.lef``
     - abstract, with every routing layer in use obstructed over the whole die
   * - ``LEVEL.v``
     - netlist without fill and tap cells
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode
   * - ``LEVEL_WC.lib``, ``LEVEL_TC.lib``, ``LEVEL_BC.lib``
     - Liberty timing models, with the supply pins as ``pg_pin``
   * - ``LEVEL_WC.spef``, ``LEVEL_TC.spef``, ``LEVEL_BC.spef``
     - extracted parasitics

Each corner and each mode is written in an OpenROAD session of its own, because with several corners loaded the fast model would take the slow clock-to-output times. The timing models are written from constraints without driving cells, which would otherwise be counted into every arc. The mode files are written by the timer after it has read the project's constraints on the slow corner's extracted wires, so they need no project scripts. Their times are in ps and their loads in fF, the units of the kit's Liberty. The kit's extraction rules have one corner, so the three SPEF files are the same.

The Liberty models carry no timing on the media ports, because the forwarded clocks are defined on the ports themselves. The timer writes arcs from each forwarded clock port of the top to itself, and these are dropped from the model. The media interface is timed inside the block instead. Each partition's sign-off holds the budgets at its own pins, the top's SDC bounds each media output from the partition's pin to the port to 150 ps, and the project's flat timing covers the whole path. At the chip level, meet the budgets above at the block's pins. When you time the top's netlist, sta warns (``Warning 1554``) that the partition pins of those bounds are no valid start points, and it still applies the bounds from those pins.

``make views`` checks each level after writing it, and fails if any check fails. The check reads the views as you would:

- The abstract's size, pins (names, directions, uses, layers and rectangles) and obstructions are compared with the routed database and the GDS, whose pin shapes and labels must match the abstract's.
- Each Liberty model's pins, directions, bus widths and ``pg_pin`` supplies are compared with the abstract.
- Each mode's SDC is read in sta against the netlist with the Liberty views of each corner, and then the level's own model of that corner. Any warning or error fails the check, except the warnings on media start points above.

``make views-check`` repeats the check on views already written, and ``make views-check-cases`` runs it on the bad views made from ``tests/cases/views_*.sed``, each of which must fail.

What you provide
----------------

- ``clk_core`` at 1.2 GHz, balanced against the insertion above, and ``scan_clk`` for test.
- ``rst_n`` synchronous to ``clk_core``, and ``test_mode`` and ``scan_en`` held low in functional operation.
- Host logic that meets the budgets above, with drivers no weaker than ``BUFx4_ASAP7_75t_R``.
- Media PHYs that sample commands on ``mN_ca_clk`` and data on ``mN_dfi_clk`` and return read data within the budget against ``mN_dfi_clk``.
- The supply grid to the M7 straps, with its own drop allowed for.
- Layouts of ``fakeram7_64x256`` and ``fakeram_256x64`` for the empty SRAM cells in the GDS.

The block is not signed off. Its open items, with their figures, are listed in ``signoff/pending``.
