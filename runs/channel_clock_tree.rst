Channel clock tree and repair
=============================

The partition was stitched (four chains, nine lockup latches) and taken
through its first clock tree at commit 9970dc5 and the working tree after it.
Three runs of the tree stage failed in ways that decided how the flow repairs
timing. Slack here is from placement parasitics with clock wires estimated on
M5, so it is an estimate.

Two corners in one session
--------------------------

The first repair ran with the WC and BC libraries loaded together, as the
placement stages do. Hold repair at BC found more than 10,000 endpoints and
stopped after 10,559 buffers::

    [INFO RSZ-0046] Found 10313 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10559 hold buffers.
    cts wns min -275.60

The worst BC path showed WC delays on the divided clock's path to its divider
(121 ps through the clock mux, against 59 ps with BC loaded alone)::

    Corner: BC
    121.05  387.18 ^ u_clocks.u_divider.u_ca_mux.u_cell/Y (AO22x2_ASAP7_75t_R)

Every repair now runs in a session with one corner: setup and hold at WC in
``cts_repair.tcl``, then hold at BC in ``hold.tcl``.

Divided clocks behind the core tree
-----------------------------------

With one corner loaded, the divider registers sat at the leaves of the core
tree, so ``clk_dfi`` and ``clk_ca`` reached their registers 240 ps (BC) to
400 ps (WC) after ``clk_core`` reached its own. Core-to-``clk_ca`` hold at BC
was -150.7 ps. The divider registers now take ``clk_core`` from a buffer at the
clock port, ahead of the tree, and are sized up with the inverters after them.
The crossing paths then met setup by 248 ps or more at WC.

Constraints read twice
----------------------

The next repair pushed 17 hold buffers into each ``wr_data`` input path and
left setup at -517 ps::

    write_data[5]$_DFF_P_/D  1089.56  1607.01  -517.46 (VIOLATED)

The tree stage reads the constraints before the tree (its clocks) and again
after it (port budgets on the tree's mean arrival). The second read adds port
delays with a reference pin beside the first ones instead of replacing them,
so the inputs kept a delay measured from an ideal clock. Repair now starts in a
fresh session from ``cts_tree.odb``.

Scan hold
---------

Chains stitched by placement crossed leaves of the tree every few flops. After
the tree each chain stretch between lockups is regrouped by leaf net (13
stretches, 1,388 leaf groups), so only the joins between groups need hold
buffers.

Result
------

=====================  ======================  =====================
Figure                 two corners, one read   one corner a session
=====================  ======================  =====================
setup WNS at WC        -498.9 ps (repairing)   +0.1 ps
hold WNS at BC         -275.6 ps               +10.0 ps
hold buffers           10,559                  2,050 (WC) + 2,831 (BC)
utilization            58.3%                   55.7% before BC hold
=====================  ======================  =====================

Global route found no overflow (31.5% of the resources used). After its
repair at WC, setup was +2.3 ps and hold +12.2 ps. BC hold was repaired on
placement parasitics and then routed again, and the route's estimate read
-15.1 ps (TNS -0.61 ns) at BC, which is left for the routed database.
