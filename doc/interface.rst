Remap engine interface
======================

The remap engine accepts 64-byte line reads and writes from the host side of a DDR5 storage-class memory controller, spreads them over four media channels, and remaps each channel's 2,048 regions through an indirection table. When one region has taken many more writes than another, the engine exchanges the two while traffic continues. This document gives what you see at the ports and in the configuration registers, and it is the reference for the testbench and the reference model (``model/remap_model.py``).

Clocks and reset
----------------

Every host-side port is synchronous to ``clk_core`` (1,200 MHz). Each media channel has two clocks of its own, generated inside its partition and sent out with the data: ``mN_dfi_clk`` (``clk_core`` divided by 2) and ``mN_ca_clk`` (divided by 4). Both divided clocks rise on a rising edge of ``clk_core``, and every rising edge of ``mN_ca_clk`` is also a rising edge of ``mN_dfi_clk``.

``rst_n`` is the only reset. It is active low and synchronous to ``clk_core``, and you must hold it low for at least 32 ``clk_core`` cycles. A release of ``rst_n`` may be of any length. After a short one the media clocks can run for a few cycles with the media valids low. The divided domains are reset by the same signal, so no domain can be reset alone. A reset discards every request that the engine has accepted, including reads whose data has not yet been returned, and it clears every register below to its reset value.

.. list-table:: Port behaviour around reset
   :header-rows: 1

   * - Port
     - During reset
     - During table initialization
   * - ``host_req_ready``, ``host_wdata_ready``
     - low from the fourth ``clk_core`` edge after ``rst_n`` is sampled low
     - low
   * - ``host_rdata_valid``
     - low from the fourth edge after ``rst_n`` is sampled low
     - low
   * - ``mN_cmd_valid``, ``mN_wdata_valid``
     - low on at least one ``mN_ca_clk`` rising edge before the media clocks stop
     - low
   * - ``mN_dfi_clk``, ``mN_ca_clk``
     - run on after ``rst_n`` is sampled low, and fall for the last time no later than the 14th ``clk_core`` edge after the one that samples it, each high phase whole; after ``rst_n`` is sampled high, ``mN_dfi_clk`` first rises on the 7th edge and ``mN_ca_clk`` on the 9th
     - running
   * - ``mN_rdata_valid``, ``mN_rdata``
     - ignored
     - ignored
   * - ``scan_out``
     - follows the scan chains
     - follows the scan chains

After reset each channel initializes its table to the identity (logical region ``r`` at physical region ``r``) and clears its wear counters. This takes 256 ``clk_core`` cycles. ``host_req_ready`` and ``host_wdata_ready`` rise no later than 300 cycles after ``rst_n`` is sampled high. A request that you present in the first cycle after reset simply waits for ``host_req_ready``.

The media clocks of all four channels stop on the same ``clk_core`` edge and start again on the same edge, so all four channels have the same divider phase after every reset. The first divided edge after a restart is kept inside the block, because it is the edge on which the media registers take their reset value, and after power-up they hold an unknown value until then. A media device sees no clock edge while its channel is stopped, so it must not be reset by this block. A media write burst that is cut short by a reset is cancelled, as described under `Media channels`_.

Host port
---------

The host port has three valid/ready channels. A transfer takes place on a rising edge of ``clk_core`` at which both valid and ready are high. Every host input and output is registered at the pin. The host must hold a presented transfer unchanged until it is accepted. The engine likewise holds a presented read beat, with ``host_rdata_valid``, unchanged until you take it.

.. list-table:: Host port
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``host_req``
     - in
     - 48
     - request word, below
   * - ``host_req_tag``
     - in
     - 6
     - returned with the read data of this request
   * - ``host_wdata_valid``, ``host_wdata_ready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``host_wdata``
     - in
     - 256
     - one beat, half a line
   * - ``host_rdata_valid``, ``host_rdata_ready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``host_rdata``
     - out
     - 256
     - one beat, half a line
   * - ``host_rdata_tag``
     - out
     - 6
     - tag of the request that this line answers
   * - ``host_rdata_last``
     - out
     - 1
     - high on the second beat of a line

.. list-table:: Request word ``host_req``
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - opcode: 00 read, 01 write, 10 configuration, 11 reserved
   * - 45:32
     - must be zero
   * - 31:0
     - line address, or the configuration address

A line is 512 bits and moves as two 256-bit beats, bits 255:0 first. Each write (opcode 01) and each configuration write takes exactly one line of write data, and each read (opcode 00) and each configuration read gives exactly one line of read data. Write data is matched to write requests in request order. It can arrive before or after its request, up to 64 lines ahead, and the engine accepts write data without waiting for any later request. You must therefore not hold write data back until a later request has been accepted. The engine can accept one request per cycle.

Read data comes back in request order, whatever channel served each request. ``host_rdata_tag`` carries the request's tag on both beats, and ``host_rdata_last`` marks the second beat. Each read and each configuration read takes one of 64 return slots, and the engine stops accepting such requests while all 64 are taken. While you take no read data, the engine accepts at most 69 requests that return a line.

Address split
~~~~~~~~~~~~~

For a read or write, address bits 1:0 select the channel, and bits 31:2 are the channel line address. The channel line address is split at ``region_shift`` (``s``, 4 to 19) into a logical region index (11 bits, channel line address bits ``s+10:s``) and an offset (bits ``s-1:0``). Bits above ``s+10`` must be zero.

A request whose bits 45:32, or whose address bits above the region index, are not zero is an address error. It is not sent to any channel. A read with an address error returns a line of zeros in its place in the read order. A write with an address error consumes its line of write data and writes nothing. Either sets ``status.address_error``. A request with opcode 11 consumes no write data and returns nothing. It sets only ``status.opcode_error``, whatever its other bits.

Media line address
~~~~~~~~~~~~~~~~~~

The table maps the logical region to a physical region ``p``. The media line address sent to the channel is ``(p << s) | offset``, 30 bits.

Ordering and outcomes
---------------------

Each channel sends its commands to the media in the order of their requests, and the media executes a channel's commands in order. Different channels hold different lines, so requests on different channels never meet on one address. The table below gives the outcome wherever requests can meet on one address or resource.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - read after write to the same line
     - the read returns the written data
   * - write after write to the same line
     - the later write's data stays
   * - write after read to the same line
     - the read returns the data from before the write
   * - read or write to a region under swap, at any offset
     - the same data as without the swap (the request may wait, see `Wear leveling`_)
   * - any request after a configuration write
     - sees the write's effect (the engine holds later requests until the write has taken effect)
   * - configuration read after requests to the same channel
     - sees every earlier request's effect on that channel's table and counters
   * - ``status`` read after an erroneous request
     - sees its bit
   * - write to a global register
     - waits until every earlier request has completed at the media, then takes effect (``region_shift`` can be refused)
   * - read data of different channels
     - returned in request order
   * - host write beats and write bus reads on one staging macro, returns and host drain on one return macro
     - no visible effect other than delay

Configuration
-------------

A configuration access is a request with opcode 10. A configuration write takes its 32-bit value from bits 31:0 of the first beat of its write-data line; the rest of the line is ignored. A configuration read returns one line: bits 31:0 of the first beat hold the value, bit 32 is high when the access was refused, and every other bit is zero.

.. list-table:: Configuration address
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - channel (spaces 1 to 3); zero for space 0
   * - 3:2
     - space: 0 global register, 1 channel status register, 2 table entry, 3 wear counter
   * - 14:4
     - index: register number in spaces 0 and 1, logical region in space 2, physical region in space 3
   * - 15
     - 1 write, 0 read
   * - 31:16
     - must be zero

An access with nonzero bits 31:16, a nonzero channel in space 0, an index with no register, or a write to a read-only register is refused. It sets ``status.config_error``, a read of it returns zero with the refused bit, and a write changes nothing.

Global registers (space 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``region_shift``
     - RW
     - 4
     - bits 4:0, lines per region as a power of two, 4 to 19
   * - 1
     - ``swap_threshold``
     - RW
     - 4096
     - host writes that the hot region must take before a swap
   * - 2
     - ``swap_enable``
     - RW
     - 0
     - bit 0 allows new swaps. Other bits are ignored and read 0.
   * - 3
     - ``status``
     - RW1C
     - 0
     - bit 0 ``shift_refused``, bit 1 ``address_error``, bit 2 ``opcode_error``, bit 3 ``config_error``. Other bits are ignored and read 0.
   * - 4
     - ``queue_depth``
     - RO
     - 12
     - entries in each channel's media request queue

A write to any global register waits until every earlier request has completed at the media, so a ``swap_enable`` write never overtakes the table writes of a restore, and the requests after it wait until the new value has reached every channel. A read has completed at the media when its last data beat has arrived, and a write when its last data beat has left. A write to ``region_shift`` then takes effect only if ``swap_enable`` is 0, no channel has a swap active, no swap has completed and no table entry has been written since reset, and the written 32-bit value is between 4 and 19. Otherwise the register keeps its value and ``status.shift_refused`` is set. The rule exists because a new split moves every line of a remapped region.

Clearing ``swap_enable`` stops new swaps only. A swap that is already active runs to its end, including its table update.

Channel registers (spaces 1 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These accesses travel through the channel's own request path, so they are ordered with the channel's reads and writes.

.. list-table:: Channel status registers (space 1, read-only except ``flags``)
   :header-rows: 1

   * - Index
     - Name
     - Bits
   * - 0
     - ``swap_count``
     - swaps completed since reset, wrapping
   * - 1
     - ``swap_state``
     - bit 0 a swap is active, bits 30:16 the number of chunks copied (the active chunk while one is active), 0 from the first cycle of the swap
   * - 2
     - ``swap_pair``
     - bits 10:0 logical region A, bits 26:16 logical region B, of the active or last swap
   * - 3
     - ``hot``
     - bits 10:0 logical region, bits 26:16 physical region, bit 31 valid
   * - 4
     - ``hot_count``
     - host writes counted for the hot region (a lower bound), 0 while ``hot`` is not valid
   * - 5
     - ``cold``
     - bits 10:0 physical region, bit 31 valid
   * - 6
     - ``cold_count``
     - wear count of the cold region when it was swept, 0 while ``cold`` is not valid
   * - 7
     - ``flags``
     - RW1C: bit 0 ``access_refused``, bit 1 ``swap_abandoned``

Each reads 0 after reset.

A table entry (space 2) holds the physical region of a logical region in bits 10:0. A wear counter (space 3) holds the 32-bit count of media writes to a physical region. Table and counter accesses are refused while ``swap_enable`` is 1 or a swap is active in that channel: a refused read returns zero with the refused bit, a refused write changes nothing, and either sets ``flags.access_refused``, not ``status.config_error``. To save the wear-leveling state before power-down, clear ``swap_enable``, read ``swap_state`` until no swap is active, and then read the table and counters. Restore them after reset the same way, before setting ``swap_enable``.

A swap counts as active from the cycle in which its start conditions hold, through the table sweep that finds its partner (or its abandonment), until its overlay has been removed after the table update. ``swap_state`` bit 0 and ``cfg_locked`` follow the same definition.

Firmware must keep the table a permutation. A table or counter write clears both trackers, invalidates the cold result and cancels a pending renormalization, so no swap or renormalization can act on a choice made before the write. A renormalizing sweep that has started runs to its end. A counter access waits for it and keeps its written value, and a table write does not stop it.

Wear leveling
-------------

Counters
~~~~~~~~

Every media write, from the host or from a swap, adds one to the wear counter of its physical region. A host write is counted when it takes its place in its channel's issue order, and a swap write when it is issued. Counters saturate at 2^32 - 1. When a complete cold sweep finds a minimum of 2^31 or more, the next sweep subtracts 2^31 from every counter, so the differences between regions survive. A counter read returns a count that includes every host write to that region that came before the read in request order.

Hot tracker
~~~~~~~~~~~

The hot tracker counts host writes of its channel, in issue order, with four candidate slots, each holding a logical region, its physical region and a count. For a host write to logical region ``L`` at physical region ``P``:

1. If a slot holds ``L``, its count goes up by one, saturating.
2. Otherwise, if a slot is empty, the lowest empty slot takes ``L``, ``P`` and a count of 1.
3. Otherwise every count goes down by one, and slots that reach zero become empty. ``L`` is not entered.

The hot region is the slot with the highest count, the lowest slot on a tie. Its count is a lower bound on the host writes that the region has taken since the tracker was cleared. Swap writes are never counted here. While a swap is active the tracker's content is not specified.

Cold sweep
~~~~~~~~~~

The cold sweep reads every wear counter, in cycles in which the counter banks are otherwise idle, and keeps the physical region with the lowest count (the lowest region on a tie). A result is valid once a complete sweep has finished that started after the last of reset, the end of the last swap, and the last table or counter write. The result is renewed at the end of each complete sweep.

Starting a swap
~~~~~~~~~~~~~~~

A channel starts a swap when all of the following hold:

- ``swap_enable`` is 1 and no swap is active in the channel;
- the hot region is valid with a count of at least ``swap_threshold``;
- the cold result is valid;
- the hot and cold physical regions differ;
- the cold region's swept count is below the hot physical region's current count.

The logical region ``B`` that maps to the cold physical region is then found by a sweep of the table (the lowest such region). If none maps to it, the swap is abandoned, the trackers are cleared and ``flags.swap_abandoned`` is set. Otherwise logical region ``A`` (the hot one, at physical ``PA``) is exchanged with ``B`` (at physical ``PB``).

Swap progress
~~~~~~~~~~~~~

A swap copies both regions in chunks of 16 line offsets, from offset 0 upward, so a region of ``2^s`` lines takes ``2^s / 16`` chunks. When a chunk becomes active, it waits until every host request of the channel that took its issue place earlier has been issued. It then reads the chunk's 16 lines from ``PA`` and 16 from ``PB`` into the channel's copy buffer, and writes each line to the other region. The next chunk becomes active after the last of these writes has been issued.

A host request to logical region ``A`` or ``B`` during a swap resolves when it takes its issue place:

.. list-table::
   :header-rows: 1

   * - Offset
     - Location used
   * - below the active chunk
     - the new physical region (``PB`` for ``A``, ``PA`` for ``B``)
   * - inside the active chunk
     - the request waits, and the channel's later requests wait behind it, until the chunk's last write has been issued; it then uses the new region
   * - above the active chunk
     - the old physical region

After the last chunk, the table entries become ``A`` to ``PB`` and ``B`` to ``PA``, ``swap_count`` goes up by one, both trackers are cleared, and the cold result becomes invalid. Swap copies share the media with host requests, so host throughput drops while a swap runs.

Media channels
--------------

Each channel has its own media port on the south edge. Commands are sampled by the media on rising edges of ``mN_ca_clk``, and data on rising edges of ``mN_dfi_clk``.

.. list-table:: Media port of channel N
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mN_dfi_clk``
     - out
     - 1
     - data clock, 600 MHz
   * - ``mN_ca_clk``
     - out
     - 1
     - command clock, 300 MHz
   * - ``mN_cmd_valid``, ``mN_cmd``
     - out
     - 1, 32
     - command: bits 31:30 operation (00 read, 01 write), bits 29:0 media line address
   * - ``mN_wdata_valid``, ``mN_wdata``
     - out
     - 1, 128
     - write data, a quarter line a beat
   * - ``mN_rdata_valid``, ``mN_rdata``
     - in
     - 1, 128
     - read data, a quarter line a beat

The channel sends at most one command on each ``mN_ca_clk`` edge. Two reads are at least two ``mN_ca_clk`` cycles apart, and so are two writes, counting host and swap commands together. A read and a write can be on adjacent edges.

Write data follows its command on the next four ``mN_dfi_clk`` rising edges, quarter 0 (line bits 127:0) first, with ``mN_wdata_valid`` high on all four. If ``mN_wdata_valid`` is low on any of the four edges, the media must discard that write. Each write command starts a new count of four beats. A write cut short by a reset is therefore cancelled, and the next write after reset is stored whole.

The media returns the data of each read 20 ns to 100 ns from the ``mN_ca_clk`` edge of the command to the ``mN_dfi_clk`` edge of its first beat, as four beats on consecutive ``mN_dfi_clk`` rising edges with ``mN_rdata_valid`` high, quarter 0 first, in command order.

Latency and throughput
----------------------

An engine with empty queues moves a request from its capture at the host pins (cycle 0) into its channel's media request queue at cycle 3, and the request is ready to issue at cycle 6, against the specification's limit of 8 cycles. A write's data follows its request over the write bus, so a write whose data arrived first is ready at cycle 7. The media then samples the command no later than cycle 15 for a read and cycle 16 for a write, because the command waits for the next ``clk_ca`` edge.

The host port sustains one 64-byte line every two ``clk_core`` cycles (32 bytes a cycle, 38.4 GB/s) of mixed reads and writes at random addresses, and of reads only or writes only on consecutive lines, outside swaps, with media read latency up to the covered latency below. A read holds a queue entry from its acceptance until its last data beat has been captured, and a return slot until its line moves into the host port's read skid buffer. The covered latency is the largest media read latency at which the stated rate is held.

At ``QUEUE_DEPTH`` = 12 the requirement of 100 ns at 16 entries scales to 75 ns (100 ns x 12 / 16). The engine misses it. Each queue entry is held by a read from acceptance until its data has returned, so 12 entries a channel cover at most about 78 cycles (65 ns) of round trip, and random addresses, which load the channels unevenly, cover a little less. Reads only and writes only hold the rate when the requests spread evenly over the channels, as consecutive lines do, because each channel's media bus carries exactly a quarter of the host rate in one direction.

.. list-table:: Covered media read latency at ``QUEUE_DEPTH`` = 12
   :header-rows: 1

   * - Traffic
     - Covered latency
     - Bound
   * - half reads, half writes, random addresses
     - 60 to 65 ns, against 75 ns required
     - queue entries, held by reads for the latency plus about 18 cycles and by writes until their data has left
   * - reads only, consecutive lines
     - 60 ns
     - queue entries. The 64 return slots alone would cover about 90 ns.
   * - writes only, consecutive lines
     - 100 ns
     - no read latency is involved

The rates below are measured at uniformly random channel, region and offset with a fixed media read latency. For the mixed rows a request is offered every cycle, read data is always taken, and write data runs up to 64 lines ahead.

.. list-table:: Rate at random addresses, ``QUEUE_DEPTH`` = 12
   :header-rows: 1

   * - Traffic
     - Media read latency
     - Lines a cycle
     - Bytes a cycle
   * - half reads, half writes
     - 55 ns
     - 0.527
     - 33.7
   * - half reads, half writes
     - 65 ns
     - 0.499
     - 31.9
   * - half reads, half writes
     - 75 ns
     - 0.475
     - 30.4
   * - half reads, half writes
     - 90 ns
     - 0.438
     - 28.0
   * - half reads, half writes
     - 100 ns
     - 0.422
     - 27.0
   * - reads only
     - 60 ns
     - 0.413
     - 26.4
   * - writes only
     - 100 ns
     - 0.452
     - 28.9

Above the covered latency the engine still works, at a lower rate.

Partition interface
-------------------

This section is for integration. Each ``remap_channel`` talks to the top over the ports below, all on ``clk_core`` and registered on both sides.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``req_valid``, ``req_op[1:0]``, ``req_region[10:0]``, ``req_offset[18:0]``, ``req_slot[5:0]``
     - in
     - one request a cycle at most; op 00 read, 01 write, 10 configuration read, 11 configuration write. For configuration, ``req_region`` is the index and ``req_offset[1:0]`` the space (1 to 3). ``req_slot`` is the return slot of a read
   * - ``req_credit``
     - out
     - one pulse for each freed queue entry. After initialization the partition gives ``QUEUE_DEPTH`` pulses, and the top sends a request only while it holds a credit
   * - ``wr_valid``, ``wr_data[255:0]``
     - in
     - the two beats of each write and configuration write of this channel, in request order, beat 0 first, never before the request itself
   * - ``rd_valid``, ``rd_slot[5:0]``, ``rd_beat``, ``rd_data[255:0]``
     - out
     - one beat of read data for a return slot; every beat with ``rd_valid`` high is taken
   * - ``rd_ready``
     - in
     - registered in the top, high while its landing buffer for this channel holds at most one beat. The partition sends a beat only in a cycle after it has sampled ``rd_ready`` high
   * - ``cfg_region_shift[4:0]``, ``cfg_swap_threshold[31:0]``, ``cfg_swap_enable``
     - in
     - global registers, static between configuration writes
   * - ``cfg_locked``
     - out
     - high while a swap is active, and once a swap has completed or a table entry has been written since reset
   * - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - clock, reset from the top's reset pipeline, test controls and scan chains
   * - ``media_*``
     - in, out
     - the channel's media port, as ``mN_*`` above

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``test_mode``
     - 1 selects ``scan_clk`` for every register and bypasses the clock dividers; 0 in functional operation
   * - ``scan_en``
     - 1 shifts the scan chains; also enables every clock gate
   * - ``scan_clk``
     - 100 MHz shift clock
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains: 4N to 4N+3 in channel N, 16 to 19 in the top

Hold ``test_mode`` and ``scan_en`` low in functional operation. ``scan_out`` is low until scan chains are stitched in the layout.
