Integration notes
=================

This page is for the team that places the remap engine in the controller. It covers the hand-off views, the clocks and resets at the block's ports, the power pins and the test ports. The port behaviour itself is in :doc:`interface`.

Hand-off views
--------------

``make views`` builds the views of both levels from a clean checkout into ``build/views/LEVEL/``, where LEVEL is ``remap_channel`` or ``remap_engine``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``LEVEL.gds`` (the SRAMs are empty cells, since the kit ships no layout for them)
   * - LEF abstract
     - ``LEVEL.lef``
   * - Liberty, at WC, TC and BC
     - ``LEVEL_WC.lib``, ``LEVEL_TC.lib``, ``LEVEL_BC.lib``
   * - netlist, without fill and taps
     - ``LEVEL.v``
   * - parasitics, at WC, TC and BC
     - ``LEVEL_WC.spef``, ``LEVEL_TC.spef``, ``LEVEL_BC.spef``
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` and the files they read

The constraints source the sign-off command's ``sdc.tcl``, which places the port budgets on the mean clock arrival of the registers. The top's views need its routed database, which this release does not have yet.

Each Liberty view is written in a session that loads only its own corner, from constraints without driving cells, so that the fast view carries the fast clock-to-output times.

Clocks at the ports
-------------------

``clk_core`` enters at the centre of the north edge. The engine sends ``scan_clk`` in its place to every register when ``test_mode`` is 1. Each media channel leaves with its own forwarded clocks ``mN_dfi_clk`` and ``mN_ca_clk``, and the media port budgets (750 ps for data, 1,330 ps for the command) count from those pins. Route the forwarded clocks to the media PHY matched to their data, as any source-synchronous interface.

Reset
-----

``rst_n`` must be synchronous to ``clk_core``, and it needs 32 cycles low. Do not reset the media devices with it: the media clocks stop during reset, and a write burst cut short by the reset is discarded by the media as the interface specification describes.

Power
-----

The partition's supply pins are its M6 straps, and the top's are its M7 straps. The drop budget is 1% of the supply inside a partition and 2% in the top, so the supply network above the top must stay within what is left of the 3% per rail. The sign-off power assumes 6 mW for each 256x64 macro and 8 mW for each 64x256 macro.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional operation. In shift mode both are high and ``scan_clk`` runs at up to 100 MHz. The engine has 20 scan chains, four in each partition (4N to 4N+3 in channel N) and four in the top (16 to 19). A partition chain holds 3,443 of the partition's flip-flops and starts and ends on one of the top's flip-flops at the west edge, so it is 3,445 long from the top's ports. Every stage inverts, so a chain of odd length inverts. Every clock gate opens while ``scan_en`` is high.
