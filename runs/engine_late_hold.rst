Trial engine_late_hold: hold at BC after the late setup step
=============================================================

The ECO round's late step as the commit that adds this record changes it, with a
hold session at BC after the setup session, run on the routed top of run
``fifteenth_pass`` (its ``eco.odb``, after that run's own late step) with
that run's routed partition, in a scratch build folder (eight threads), then
the final stage and ``signoff run --only slack,clocks`` (four cores),
2026-12-24.

Cause
-----

Sign-off of ``fifteenth_pass`` met setup at SS (+1.8 ps) and read hold at
FF -11.0 ps on 40 endpoints, in func and in shift::

    fail hold/func/FF: -0.010971 ns, u_return_buffer.synth_value_q[3]$_SDFFCE_PN0P_/QN
         to u_return_buffer.a_write_data_q[3]$_DFF_P_/D; 40 of 22899 endpoints miss

The late step had delayed ``u_return_buffer.u_a_data_gate`` by one buffer,
which mended the head pointer copies' setup into ``a_write_data_q`` and made
every other path into those registers shorter. Its hold check on the
branch's inputs is taken at WC, where these paths kept 18.3 ps; at FF the
same buffer took them under zero. A hold buffer on the endpoints would take
back the delay from the setup paths that end there too.

Fix
---

The late step runs in three sessions. The setup session at WC works as
before, then writes its database unrouted with the func setup slack at WC of
every input pin. A session at BC times that database (routed wires
extracted, the changed nets estimated) and, on every path under 2 ps of hold,
puts an HB1xp67 SLVT hold buffer on the first input pin after the startpoint
whose setup slack keeps the buffer's 20 ps and the margin
(``mend_hold_upstream``). The late session then routes the changes of both
in detail and times the result at WC.

Result
------

==============================  ==================  ====================
Item                            fifteenth_pass      this trial
==============================  ==================  ====================
setup, SS                       +1.8 ps             +5.9 ps
hold, FF (func and shift)       -11.0 ps, 40        +2.4 ps
hold, shift, host inputs, FF    +1.9 ps             +3.0 ps
port-register skew, SS          36.3 ps, passes     36.3 ps, passes
==============================  ==================  ====================

The setup session found no gated branch under 5 ps (the ``scan_en`` bound,
which is the flow's own, at -4.7 ps aside) and resized 3 cells. The BC
session read -11.0 ps before and placed 41 hold buffers in its first pass and
30 in its second, and read +2.1 ps on its estimates; one routing attempt
routed the changed nets. Sign-off's ``slack`` then failed only on the pending
row ``remap_engine:slack``, under which nothing failed any more, and the
commit removes that row. A clean ``make signoff`` of this commit has not run
yet.
