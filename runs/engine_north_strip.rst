Top global route and its north strip
====================================

The top's first global route (flow of commit fe43f9e, 72 um strip,
clock tree built against the views of the partition with its tree) did not end
within an hour. A separate global route of the same database, stopped after
two congestion passes, gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1275484        228305           17.90%             8 /  1 / 40948
    M4             1256579        279604           22.25%             8 /  1 / 41244
    M6              870290        273548           31.43%             8 /  0 / 26671
    Total          7178748       1253585           17.46%            28 / 17 / 116546

The overflow lay between x = 150 and 350 um, from y = 216 um (inside the top
of the middle partitions) up through the 72 um strip. Nets such as
``cfg_swap_threshold[18]`` ran horizontally over a partition's obstruction
(capacity 0), because the strip had no room left. Only M7 passes over the
partitions, and M7 runs vertically, so every bus between the top's logic and
the four partitions crosses the strip on M2, M4 and M6.

The strip was raised to 120 um (die 512.928 x 358.56 um). The same global
route of the new placement after its clock tree gave::

    M2             1942243        235884           12.14%             6 /  0 / 448
    M4             1904677        292495           15.36%             4 /  0 / 232
    M6             1274564        215533           16.91%             3 /  0 / 87
    Total         10784479       1251290           11.60%            13 /  9 / 1004

after its first pass, which the congestion passes of the real stage can clear.

Timing at the clock tree stage (WC, placement parasitics) missed on three
groups of paths:

==================================================  ============
Endpoint                                            Worst slack
==================================================  ============
``u_channel3/scan_in[1]`` (scan_in into partitions)  -252.3 ps
``u_host_port.u_read_output_gate.u_cell/ENA``        -122.1 ps
``u_return_buffer.g_landing[0].head_beat_q``         -109.1 ps
host input registers                                 -7.9 ps
==================================================  ============

The ``scan_in`` paths have 416 ps of budget and then about 450 um of wire to
the east partitions; a top flop at the west edge at the head of each partition
chain removes the wire from the budget, as the tail flops did for
``scan_out``. The other two need RTL changes.
