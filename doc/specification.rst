Remap engine specification
==========================

The remap engine is the wear-leveling stage of a DDR5-attached storage-class memory DIMM controller. It sits between the controller's host-side DDR5 data path and four media channels. Each channel remaps its 2,048 regions through an indirection table, counts the writes that each physical region receives, and exchanges its most written region with its least written one while traffic continues. The engine is built in ASAP7 and signed off at 1.2 GHz at the slow corner (SS, 0.63 V, 100 C), with hold also checked at the fast corner.

What you see at the ports and in the registers is specified in :doc:`interface`. This document gives the structure, clocking, floorplan and budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Own cells, first estimate
     - Own cells, synthesized
     - Own cells, routed
     - Macros
   * - top
     - ``remap_engine``
     - once
     - 14,000
     - 30,000
     - about 45,000
     - 4 x ``fakeram7_64x256``
   * - partition
     - ``remap_channel``
     - 4 times, ``u_channel0`` to ``u_channel3``, all R0
     - 22,000
     - 48,000
     - about 53,000
     - 6 x ``fakeram_256x64``, 1 x ``fakeram7_64x256``

The partition is hardened once and placed four times. The queue depth ``QUEUE_DEPTH`` (in ``rtl/remap_pkg.sv``) sets most of its size. It is 12, the bottom of the accepted range of 12 to 24, because the trial synthesis at 16 already gave about 43,000 cells a partition. The top reads it from the same package, so the partition is never instantiated with an override.

At a depth of 12 the whole block routes at about 257,000 cells, against a first estimate of 102,000. The difference is flip-flop storage that the estimate did not count. Each queue entry holds a whole 512-bit line, the partition's return beats are held in flip-flops, and so are the top's landing and skid registers. No function has been cut to reach these figures and no logic is padded. If the top's staging buffer kept each line's write data until its media write issues, most of the queue's data flip-flops would go. That change is left to a later area-recovery release, which needs its own review.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``clk_core``
     - both
     - port ``clk_core``
     - 833.3 ps
     - 25 / 8 ps
   * - ``clk_dfi``
     - partition
     - divide-by-2 register, defined on the clock mux after it
     - 1,666.7 ps
     - 50 / 8 ps
   * - ``clk_ca``
     - partition
     - divide-by-4 register, defined on the clock mux after it
     - 3,333.3 ps
     - 100 / 8 ps
   * - ``clk_dfi_out``, ``clk_ca_out``
     - partition
     - ports ``media_dfi_clk``, ``media_ca_clk``
     - as above
     - as above
   * - ``clk_dfi_0`` to ``clk_dfi_3``, ``clk_ca_0`` to ``clk_ca_3``
     - top
     - ports ``mN_dfi_clk``, ``mN_ca_clk``
     - as above
     - as above
   * - ``scan_clk``
     - both
     - top port ``scan_clk``; partition port ``clk_core`` in shift mode
     - 10 ns
     - 300 / 8 ps

The divided clocks are synchronous to ``clk_core``, and every path between them is timed. No false path or clock group separates them. Each multicycle path carries a written reason in the SDC and an assertion in the RTL.

Modes
~~~~~

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both are 1: the top's clock mux passes ``scan_clk`` to every register and to the partitions' ``clk_core`` ports, and each partition's clock muxes pass ``clk_core`` in place of the divided clocks. The divider registers have a clock mux of their own (``u_register_clock`` in ``clock_divider``), which selects its test input in shift mode. Clock gates are ASAP7 integrated clock gates behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.

Reset
~~~~~

``rst_n`` arrives synchronous to ``clk_core`` and is registered at the west edge. It reaches the four partitions through the same number of pipeline registers, so every divider leaves reset on the same ``clk_core`` edge. All flip-flops have synchronous resets, because no ASAP7 scan flip-flop has an asynchronous one.

A synchronous reset needs clock edges. Each partition therefore stops its dividers 8 core cycles after it enters reset and restarts them 8 core cycles before it leaves. The ``clk_dfi`` and ``clk_ca`` registers see at least two ``clk_ca`` edges in reset at both ends, and the media valid outputs are low before the forwarded clocks stop. The divided domains share the core reset, so no domain is reset alone.

Data flow
---------

.. list-table:: Request pipeline without contention
   :header-rows: 1

   * - Cycle
     - Stage
     - Where
   * - 0
     - request registered at the host pins (capture)
     - top, north edge
   * - 1
     - decode, channel select, region and offset split, return or staging slot
     - top, centre
   * - 2
     - per-channel header FIFO (4 entries, bypassed when empty) and its output register
     - top, above the partition
   * - 3
     - ``req_*`` input register, queue entry allocated
     - partition, north edge
   * - 4
     - table read, addressed straight from the input register
     - partition
   * - 5
     - table entry selected, overlay applied, media address registered, issue place taken
     - partition
   * - 6
     - entry ready to issue
     - partition queue

The latency limit of 8 core cycles from capture to the channel queue therefore has two cycles of margin. Flow control into a partition uses credits, one per queue entry, so no ready signal crosses a partition boundary combinationally, and every signal that crosses the boundary is registered on both sides.

Write data lands in the write staging buffer in write-request order, two beats a line. Once a write's header has reached its partition and both beats are staged, the top sends the line over the shared 256-bit write bus into that write's queue entry. Read data leaves the media at 128 bits per ``clk_dfi`` cycle, is paired into 256-bit beats on ``clk_core`` and returns on the partition's own read bus with its return slot. The top writes it into the read return buffer and drains the buffer to the host in request order.

Each return macro takes its enable, address and write data from a register stage placed beside it, one cycle after the top decides which beat lands or drains. Without that stage each landing head bit reached the write data of both macros through the channel select, 40 loads in all, and the path missed setup by 96.9 ps at SS (run ``third_pass``). A read beat therefore leaves the return buffer two cycles after its drain is granted. The grant comes from a register in the host port, which counts the beats held in its read skid buffer together with the beats granted and still on their way, and grants another drain only while that sum leaves room for one more. A full-rate read stream keeps three beats held and two on their way, so the skid buffer has six entries.

Each channel issues its commands in the order of their issue places, one per ``clk_ca`` cycle at most, with two reads at least two ``clk_ca`` cycles apart and two writes likewise, so read data never overlaps on the media bus. A read holds its entry until its last data beat has been captured, and a write until its last data beat has left.

Covered latency
~~~~~~~~~~~~~~~

At full rate a channel carries one line every 8 core cycles. A read holds its queue entry from acceptance until its last data beat has been captured, which is the media latency plus about 18 core cycles, and its return slot for the media latency plus about 20. The latency that the queue covers at full rate is therefore about ``QUEUE_DEPTH`` x 8 - 18 core cycles, which is 78 cycles (65 ns) at a depth of 12. The 64 return slots cover about 64 x 2 - 20 = 108 cycles (90 ns) of all-read traffic at any depth, and about twice that for half reads. Random addresses load the four channels unevenly, so the measured covered latency of half reads and half writes is a little lower, 60 to 65 ns (the bench's workload run moves 32.76 bytes a cycle at 60 ns). The requirement of 100 ns at 16 entries scales to 75 ns at 12, which the queue does not cover. At 75 ns mixed traffic at random addresses moves 0.475 lines a cycle (30.4 bytes), and the other measured rates are in :doc:`interface`. Reads only cover 60 ns when the requests spread evenly over the channels, as consecutive lines do in the bench's read-stream run. Writes leave their entry once their data has gone, so writes only on consecutive lines hold the full rate at 100 ns.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Organisation
     - Use
   * - staging A, B (top)
     - ``fakeram7_64x256`` x 2
     - A holds beat 0 and B beat 1 of each of 64 line slots
     - host writes beats and the write bus reads them; a host write has priority and a bus read takes the other macro in the same cycle
   * - return A, B (top)
     - ``fakeram7_64x256`` x 2
     - the same split, for 64 return slots
     - returns write beats and the host drain reads them; the drain has priority, and each macro's inputs are registered beside it
   * - table 0, 1 (partition)
     - ``fakeram_256x64`` x 2
     - 2,048 entries of 16 bits, 1,024 in each macro, 4 to a word
     - logical to physical region; identity after initialization
   * - counters 0 to 3 (partition)
     - ``fakeram_256x64`` x 4
     - 2,048 counters of 32 bits, 512 to a bank, 2 to a word
     - media writes received by each physical region
   * - copy buffer (partition)
     - ``fakeram7_64x256``
     - 32 lines as 64 words
     - one swap chunk, 16 lines from each region

Every macro is single-port with a registered read and sits behind a wrapper (``sram_256x64``, ``sram_64x256``). The shipped Liberty views are typical only, so timing adds a 10% derate to the macros. ``fakeram7_64x256`` ships no simulation model and ``fakeram_256x64``'s model ORs writes, so the project has its own model of each in ``rtl/models``.

Wear leveling
-------------

Every media write increments the counter of its physical region. An increment reads the counter word into the bank's read-data register, adds one in the next cycle with forwarding from any update to the same word still in flight, and writes the write-data register back. Counters saturate. When a complete sweep finds a minimum of 2^31 or more, the next sweep subtracts 2^31 from every counter, which keeps the differences between regions. At the full write rate a channel makes 150 million media writes a second, so without this a 32-bit counter would wrap within about 16 hours and make the most worn region look coldest.

The hot tracker counts host writes only, and only since the last swap ended. Counting swap writes would make the region that has just received cold data the hottest at once. The cold sweep reads the counters in idle bank cycles and keeps the lowest, from a complete sweep that started after the last swap ended. The exact rules, and the conditions for a swap to start, are in :doc:`interface`.

A swap of logical regions A and B proceeds in chunks of 16 line offsets. The sequencer takes no queue entry. A chunk marker takes an issue place in the channel's issue order like a host request, and when it reaches the head the chunk's 32 reads and 32 crossed writes, each write after the reads of both lines at its offset, go to the media through the same command slots as host commands, with their data in the copy buffer. A host request on A or B resolves against the progress pointer in the cycle in which it takes its issue place. An offset inside the active chunk is held at the overlay stage until the chunk's last crossed write has issued, and the lookup pipeline stalls behind it. This cannot deadlock, because the sequencer needs nothing that the held request owns. After the last chunk the two table entries are rewritten, and the overlay is removed only once no lookup that read the old entries is still in the pipeline.

The issue order, the overlay and the table update carry the channel's data-ordering rules. They are model-checked with Murphi (``make model``) in two models: one of the messages between host requests, the issue order and the swap sequencer, and one of the lookup pipeline cycle by cycle.

Configuration
-------------

A configuration access is a request with opcode 10. The global registers live in the top, and ``region_shift``, ``swap_threshold`` and ``swap_enable`` reach the partitions as registered static ports. A write to any global register, ``status`` included, waits until every earlier request has completed at the media, and the decoder holds every later request until the write has reached the partitions' registers. Channel status, table and counter accesses go through the channel's request path, and a partition holds its later lookups behind a table or counter write until it has taken effect. While a configuration write waits in the channel, the channel starts no swap. Configuration reads never delay a swap. A ``region_shift`` write moves every line of a remapped region, so it takes effect only in the conditions that :doc:`interface` gives.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a tall 1:2 rectangle routed on M1 to M6. The plan's first outline was about 102 x 204 um, from the cell estimate below. Synthesis gave about twice the planned cells, so the outline follows the placed area of the third pass at 54% utilization. The die is 116.64 x 233.28 um (27,209.8 um2, and at most 27,210 um2 at sign-off) with a core of 114.48 x 231.12 um.

.. list-table:: Partition area
   :header-rows: 1

   * - Item
     - Area
   * - 6 x ``fakeram_256x64`` (16.72 x 42.0 um)
     - 4,213 um2
   * - 1 x ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1,556 um2
   * - standard cells after scan, hold and port buffers, clock tree and repair (plan)
     - about 5,400 um2
   * - standard cells and taps placed in the third pass, queue depth 12
     - 8,477 um2
   * - core at 53.8% utilization
     - 26,459 um2

Utilization here is the area of standard cells, taps and macros over the core area, with fill and decap left out. The queue alone holds ``QUEUE_DEPTH`` x 512 data flip-flops, about 3,000 um2 at 16 entries in scan flip-flops. The die's width is a whole number of sites and of the top's M5 tracks (a multiple of 0.432 um) and its height a whole number of rows (a multiple of 2.16 um). On that grid the outline nearest 54% gives 53.8%.

Requests enter at the north edge and media leave at the south. The two table macros sit at the north end of the west column, mirrored so that their pins face east, with two counter banks below them. The other two counter banks face them from the east column at the same height, so the increment logic sits between the four banks. The copy buffer sits between the two columns at the south end, above the media registers, with its pins toward the queue. The queue's flip-flops fill the centre, between the lookup logic in the north and the ``clk_dfi`` and ``clk_ca`` registers along the south edge. The queue's last ``clk_core`` stage for the outgoing quarter-line and command sits beside those registers, so only that small cluster is on crossing paths.

Top
~~~

The top is a rectangle routed on M1 to M7. The four partitions stand in a row along the south edge, in channel order from west to east, 10.08 um apart (at most 12 um) and 8.064 um above the south edge, which leaves room for the media port buffers. This takes 2 x 8.064 + 4 x 116.64 + 3 x 10.08 = 512.928 um of width. A strip of 120 um along the north holds the top's logic and its four macros, so the height is 8.064 + 233.28 + 120 = 361.34 um, rounded down to 360.72 um on the row grid. The die is 512.928 x 360.72 um (185,023.4 um2, and at most 185,024 um2 at sign-off). Only M7 passes over the partitions, and it runs vertically, so every bus between the top's logic and the four partitions crosses the strip on M2, M4 and M6. A strip of 72 um overflowed in global route (run ``engine_north_strip``). The plan's first outline, 454 x 284 um, followed from the planned partition. Host pins are grouped at the centre of the north edge, write data to the west of the request pins and read data to the east. The staging pair sits under the write-data pins, mirrored to face east, and the return pair under the read-data pins, facing west. Decode and dispatch sit between them.

Power
~~~~~

The partition has M1 and M2 rails under M5 and M6 straps, and its supply pins are its M6 straps. The macros' M4 supply pins are met by M5 straps. The top adds M7 straps over the whole die, joined to the partitions' M6 straps, and its supply pins are its M7 straps. The IR-drop limit of 3% per rail is shared as 1% in the partition and 2% at the top, since the drops of the two levels add. The sign-off power assumes 6 mW for each 256x64 macro and 8 mW for each 64x256 macro.

Clock tree
~~~~~~~~~~

The top's clock enters at the centre of the north edge and passes the test clock mux. From there an H-shaped trunk of equal branches reaches the four partition clock pins, each at the centre of its partition's north edge, and the four pins must arrive within 15 ps of each other. In each partition the dividers sit where ``clk_core`` enters, and the ``clk_dfi`` and ``clk_ca`` trees run from them to the media registers in the south.

.. list-table:: Clock budget at SS
   :header-rows: 1

   * - Part
     - Budget
   * - top trunk, ``clk_core``, to the partition clock pins
     - at most 230 ps
   * - partition tree, ``clk_core``, from the clock pin to the registers
     - at most 330 ps
   * - total ``clk_core`` insertion
     - about 560 ps (limit 595 ps)
   * - divider stage (the divider register's clock-to-output, then the clock mux that selects the shift clock and on which the divided clock is defined)
     - 130 to 170 ps
   * - ``clk_dfi`` and ``clk_ca`` spines
     - about 150 ps
   * - total divided-clock insertion
     - about 510 to 550 ps (limit 714 ps)

Skew is at most 100 ps for each clock over the whole block, and at most 80 ps between ``clk_core``, ``clk_dfi`` and ``clk_ca`` flip-flops on crossing paths within a partition. A crossing path is a functional one: paths into a scan input are left out, because only ``shift`` uses them, and a chain that passes from a ``clk_dfi`` lockup latch into a divider register would otherwise count that register, which leads by design. The divided clocks carry a divider stage that ``clk_core`` lacks, so their spines are kept shallow and land near the ``clk_core`` latency at the crossing registers, which sit in one small cluster.

The partition's timing view carries the latency from its clock pin to its ``clk_core`` registers as measured on the routed partition, minimum and maximum, at both corners. The top's own registers sit near the root of the trunk and need about 250 to 400 ps of added delay to land with the partitions' registers. They take their clock from a branch that has one shared delay at its root, ahead of any fan-out, followed by short equal leaves. That delay is sized to the partitions' measured register latency at both corners, and the top is balanced again after every change of the partition's tree. The host port registers (about 617) hang on a few short equal leaves after the delay along the north edge. They must arrive within 41.7 ps (5% of the period) of their mean at every corner, because the port budgets count from that mean. The top's constraints take that reference as the register nearest the mean arrival of the top's own registers, as sign-off measures it on the top alone. The partition's constraints take the register nearest the mean arrival of its own ``clk_core`` registers in the same way. Each timing stage of the flow finds that register from its own parasitics: it reads the clocks first, estimates or extracts the wires, and only then reads the port budgets against the register that those wires put nearest the mean, as sign-off does from its extraction. The flat timing of both levels reads the same register from the top's sign-off run, since the partitions' registers would otherwise join the mean and move it about 100 ps later.

The divider registers are the roots of ``clk_dfi`` and ``clk_ca`` in ``func`` mode and must lead the ``clk_core`` registers by the latency of the divided trees. The ``clk_core`` skew is therefore taken over every other register that ``clk_core`` clocks, at both levels together, and the divider registers' arrival and lead are reported on a line of their own. In ``shift`` mode no divided clock exists, and every register, the divider registers included, is a sink of ``scan_clk``, which must also meet 100 ps of skew over the block. Two measures keep the shift tree balanced:

* The shift input of each divided clock's mux carries a delay matched to the divider stage that it bypasses.
* The divider registers' own clock mux (``u_register_clock``) passes ``clk`` where it enters in ``func`` mode. In ``shift`` mode its test input is fed from a leaf of the ``clk_core`` tree, so the divider registers land with the other ``clk_core`` registers.

The insertion limits apply to ``clk_core`` and the divided clocks in ``func`` mode. ``scan_clk`` has no insertion limit of its own. It enters on the west edge and reaches the test mux at the north-centre pin, which puts its insertion about 190 ps above the ``func`` insertion.

In the partition the divider registers are sized up with the inverters after them, and the clock muxes are SLVT. The tree stage pads the shallower divided tree, and any divided register that the tree builder hangs high on a branch, with buffers to the depth of the deepest divided tree. The tree builder's delay buffers are taken out, since they held back every ungated register. At both levels a clock gate whose registers arrive more than half a delay buffer ahead of the free registers' mean gets delay buffers ahead of its clock pin, at the tree stage and again in the ECO round on the extracted wires. The forwarding clock gates, like the SRAMs, join the nearest leaf of their clock after the tree is built. The SRAM clock pins are taken off the tree while it is built and then joined to the leaf net of the nearest register of their clock, since the tree builder would otherwise clock them on a macro tree of their own, well ahead of their registers.

Scan
~~~~

Every flip-flop is a scan flip-flop (``SDFH``, which has only an inverted output, so each stage inverts). Each partition has four chains, from ``scan_in[k]`` to ``scan_out[k]``, and the top has four of its own on ``scan_in[19:16]`` and ``scan_out[19:16]``. The top's port ``scan_in[4c+k]`` feeds the head register ``scan_head_q[4c+k]`` of the RTL, which is placed next to the west edge and starts chain k of partition c. Its scan input and data input both take the port, so it shifts in either mode and no chain of the top runs through it. The chain ends on one of the top's flip-flops next to the west edge, whose output drives ``scan_out[4c+k]``. This keeps the wire across the die between flip-flops and off the port budgets of ``scan_in`` and ``scan_out``.

Chains are stitched by placement after global placement. In the partition each chain takes a vertical strip, runs south along one half of it and back north along the other, so it starts and ends near the scan pins on the north edge. Its ``clk_core`` flip-flops come first and last and its ``clk_dfi`` and ``clk_ca`` flip-flops in between, with a lockup latch (``DLLx1``, clocked by the launching branch, open while the clock is low) wherever the chain changes branch. The top's chains take horizontal bands and start and end near the west edge. No chain ends on a reset input register. After the clock tree each stretch of a chain between lockups keeps its ends and is regrouped by clock leaf, so that neighbours in a chain share a leaf and need no hold buffer.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - host input to its register
     - 833 - 540 - 25 = 268 ps, less setup
   * - host register to output
     - 268 ps, including clock-to-output
   * - media data, either way
     - 1,667 - 750 - 50 = 867 ps from the forwarded clock's pin edge
   * - media command out
     - 3,333 - 1,330 - 100 = 1,903 ps
   * - SRAM read to register
     - 833 - 25 - 240 (218 ps typical, derated 10%) - setup - skew, about 500 ps of logic
   * - counter increment
     - one cycle, read-data register to write-data register
   * - ``clk_core`` to ``clk_dfi`` or ``clk_ca`` register
     - one ``clk_core`` period
   * - reset and test ports
     - 50% of the period of their clock in each mode

The host budget leaves under 270 ps for about 600 pins, so every host pin goes straight into a register or comes straight from one, and the registers sit at the north edge.
