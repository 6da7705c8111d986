Partition power grid and its static drop
========================================

The partition's first whole sign-off run (flow of commit fe43f9e) failed
``ir`` with 7.69 mV (1.10%) on VDD and 14.7 mV (2.10%) on VSS against the
partition's 1% share. The worst VSS point was ``clkbuf_leaf_181`` at
(77.1, 9.7) um, under the copy buffer SRAM.

Cause
-----

The sign-off analysis script of that run (``ir/VSS.tcl``) was repeated in
OpenROAD on copies of the routed database, with the same power per instance
and the same feed over the M6 block pins. Rebuilding the old grid that way gave
the same shapes and the same 1.10% and 2.10%. Nearly all of the drop lies in the
M1 and M2 follow-pin rails (about 28 ohm/um together); M5, M6 and the via
stacks add 1 to 2 mV.

* The SRAM grid used the placement halo. Every macro's lower halo edge then
  falls exactly on a VSS rail, and pdngen puts no M2 to M5 via on that rail
  across the macro and its halo. At the south edge the rail at y = 9.72 um had
  no via from x = 50.0 to 93.2 um, so its middle was fed from 21 um away. Four
  more VSS rails (y = 50.76, 96.12, 141.48, 186.84 um) had the same gap. The
  upper halo edges fall between rails, so VDD never had it, which is why VSS
  read twice VDD.
* Rail ends beside a halo were up to 4.6 um from their nearest via, because
  the M5 straps next to a macro lie inside its halo. Clock and delay buffers
  placed there set the VDD peak (``clkbuf_leaf_50``, 34 uW, 7.69 mV).

Fix
---

The SRAM grid's halo is half a row (0.135 um) shorter than the placement
halo, which adds 31 via stacks on those five VSS rails and changes no strap.
A pair of narrow M5 straps (0.024 um) now sits between the wide pairs, as two
sets at a 10.8 um pitch, so that every narrow strap lies on an M5 track. They
halve the distance from any rail to a via.

==============================================  =========  =========
Grid, on the routed placement and power          VDD        VSS
==============================================  =========  =========
old grid (sign-off run, and repeated)            1.10%      2.10%
SRAM halo only                                   1.10%      1.06%
SRAM halo and narrow M5 pairs (commit 7ba43e2)   0.59%      0.63%
==============================================  =========  =========

Wide M5 pairs at a 2.7 um pitch gave 0.45% and 0.47%, for 7% more of the
M5 tracks, and were not taken. The narrow pairs take 196 of 2,430 M5 tracks
(154 before) and about 84 more of 3,240 M3 tracks at their via landings.

Not checked here
----------------

These figures keep the old placement. The partition is placed and routed
again on the new grid, and its sign-off run gives the figure that counts
(``channel_signoff``). PDN-0110 (an M4 to M5 via that cannot be placed on an
SRAM pin) appears 220 times, as before the change.
