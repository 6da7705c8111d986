Trial channel_lockup: the divider registers' scan lockup
========================================================

The partition's tree stage alone, from the detailed placement of run
``twelfth_pass`` (byte for byte that of ``eleventh_pass``), on placement
estimates of the wires, four threads. The figures are the late clock arrival
from the ``clk_core`` pin at the registers on paths between ``clk_core``,
``clk_dfi`` and ``clk_ca`` (299, 258 and 32 of them, as the clock report
selects), in the partition alone.

Cause
-----

The clock mux of the divider registers (``u_register_clock``) also clocks the
scan lockup latch ``scan_lockup_7``, which the chain reaches from the divider
registers. The placer left the latch at the south edge at (64.1, 4.6) um,
beside the next flop of its chain, 70 um from the mux at (61.1, 75.3) um. Its
wire is 12.8 of the mux's 14.0 fF, so the mux takes 48 ps at 84 ps of slew at
WC, and every ``clk_dfi`` and ``clk_ca`` register inherits that delay. On the
routed partition of ``eleventh_pass`` the ECO round split that net for slew and
put a buffer ahead of the divider registers (27.7 ps more), and the partition
alone read 138.7 ps of crossing skew at WC there, as the flat clock report did.

Fix
---

The tree stage places each lockup latch on the divider registers' clock beside
their mux. The latch's output then carries the long wire (177 ps of slew at WC,
no slew or capacitance violation).

======================  ===============  ===============  ===============  =================  =================
Tree stage              skew WC / BC ps  latency WC ps    latency BC ps    setup WNS WC / BC  hold WNS WC / BC
======================  ===============  ===============  ===============  =================  =================
as before               83.2 / 49.0      215.1 to 274.7   133.7 to 177.1   -143.5 / +130.6    -43.6 / -43.9
lockup beside the mux   49.5 / 40.8      215.1 to 274.7   133.7 to 177.1   -143.5 / +130.5    -43.6 / -43.8
entry buffer removed    50.0 / 40.8      215.4 to 274.9   134.0 to 177.3   -144.0 / +130.5    -44.1 / -44.2
both                    60.7 / 52.4      215.4 to 274.9   134.0 to 177.3   -144.0 / +130.5    -43.9 / -45.4
======================  ===============  ===============  ===============  =================  =================

Setup and hold at the tree stage come before the stage's repairs. The worst
crossing setup slack is +219 ps. Removing the divider's entry buffer took
33 ps off the divided trees but did not remove the slew that the ECO round
reacts to, and with the lockup moved as well ``clk_ca`` landed ahead of the
earliest ``clk_core`` crossing register.

Not measured
------------

The stages after the tree, the routed partition, the ECO round, the flat clock
report, the top and the scan shift simulation have not run with this change.
