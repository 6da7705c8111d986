Top read paths after the return buffer and pin register changes
================================================================

The top's clock tree stage of the last pass (``engine_north_strip``) missed
setup on three groups: the ``scan_in`` paths into the partitions, the enable
of the read output clock gate, and the return buffer's landing heads. Commit
7b2856b changed the RTL for the last two, and commit c7763af started each
partition chain on a flop of the top at the west edge. The top was then
placed and given its tree again (flow of commit 7ba43e2, partition views of
the same flow).

Changes
-------

* The read pin registers load by an enable from ``host_rdata_ready`` in place
  of one clock gate. The gate sat above two buffer levels of its 264 flops,
  so its clock pin arrived 200 ps before theirs and took that much from the
  pin's 540 ps input budget.
* The host port grants the return buffer's drain from a register. The skid
  holds four beats and grants while at most two are held, which a full-rate
  stream keeps, so the drain no longer waits on the pin register's valid
  through the skid count. The bench still prints 32.755 host bytes a cycle.
* Sixteen of the top's flops next to the west edge start the partition
  chains, as sixteen others end them.

Results (WC, setup)
-------------------

===================================================  =============  ================
Path group                                            before         after
===================================================  =============  ================
``scan_in`` into the partitions                       -252.3 ps      met
``host_rdata_ready`` to the read pin registers        -122.1 ps      -104.4 ps (256)
return buffer landing heads (``head_beat_q``)         -109.1 ps      met
landing head pointer to the return SRAMs' data in     not shown      -49.6 ps (128)
``scan_en`` into a partition                          not shown      -49.8 ps (1)
worst slack, clock tree stage                         -252.3 ps      -104.4 ps
worst slack and total, global route                   not reached    -108.6 ps, -53,838 ps
===================================================  =============  ================

The read pin registers still miss. The enable now reaches 264 multiplexers
through a port buffer and a fan-out tree::

    540.00 1222.25 ^ input external delay
     7.78 1230.02 ^ host_rdata_ready (in)
           1290.50 ^ input5/Y (BUFx12f_ASAP7_75t_SL)
           1384.31 v _42052_/Y (BUFx3_ASAP7_75t_SL)
           1467.33 v u_host_port.host_rdata[100]$_DFFE_PP_/D
           -96.35   slack (VIOLATED)

while the same registers have +144.6 ps to their output ports. Sign-off
holds port registers within 30 ps of the mean clock arrival, so their clock
cannot be moved to share that margin. The enable needs fewer loads per gate
(clock gates near the leaves, each over a few registers), which is an RTL
change. The landing head path passes a 4:1 entry multiplexer and a 4:1
channel multiplexer into the SRAM's data pins, and repair sizes part of it.
