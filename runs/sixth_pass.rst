Sixth pass: port budgets from the flow's own parasitics
=========================================================

One whole ``make signoff`` run was made this pass (run ``sixth_pass``), from a
clean clone with an empty build folder, at 4 threads a stage and 8 for
detailed routing, with ``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``. It started at
commit d70fad6. While the partition was in global placement and the top in
synthesis, the clone was moved forward to commit 8b43b87, which changed
``flow/scripts/eco.tcl`` alone, and the two ECO stamps were written again from
the new script, so that every stage ran the script of 8b43b87 and every stamp
matches it. No stage that reads ``eco.tcl`` had started.

The cause found in the fifth pass
---------------------------------

The partition's setup miss of the fifth pass (-22.7 ps on 167 ``wr_data``
inputs) stood behind six or seven hold buffers on each input path. Timed again
at FF from sign-off's own extraction and constraints, those paths held 35.8 to
55.0 ps of hold slack: about three of the buffers were surplus. The flow had
put them there because every timing stage after the tree read its constraints
before it had any parasitics. The constraints choose the port reference, the
register nearest the mean clock arrival, when they are read
(``at_mean_arrival``), so the flow counted every port budget from a register
that wire-less arrivals had put near the mean, and sign-off from one that its
extraction put there. The partition's fifth-pass ECO setup step, which counted
from the register so chosen, saw -15.0 ps where sign-off saw -22.7 ps.

Commit 1d50bc1 reads the clocks first (``sdc_clocks_only`` stops each shared
constraints file ahead of its port budgets), makes the stage's parasitics,
names the register that they put nearest the mean (``port_reference_pin``,
which the partition's constraints now read as the top's already did) and then
reads the constraints in full. The same commit repairs slew at BC in the ECO
hold step, splits the slow loads of a routed wire there as the setup step
does, and splits a slow clock leaf into groups of at most 30 um a side rather
than onto one buffer at the centroid of its slow pins. Commit d70fad6 bounds
the top's ``scan_en`` wire to the partitions' ``scan_en`` pins by 1 ns in the
flow, and commit 8b43b87 estimates the ECO round's clock nets on M5 and keeps
10 ps of setup in the ECO setup step.

Trials on the fifth pass's routed partition
-------------------------------------------

Each trial ran the ECO steps on a copy of the fifth pass's routed partition
(``detail_route.odb``) with the scripts of the working tree, at 4 threads.
Figures are the flow's own, at WC for setup and BC for hold.

==============================  ==============  ==============  ==============
Figure                          fifth pass      trial 1         trial 2
==============================  ==============  ==============  ==============
scripts                         a240bfb         1d50bc1 less    8b43b87
                                                the BC slew
                                                repair
port reference, setup step      not logged      gen_beat[1].    gen_beat[1].
                                                data_q[129]     data_q[129]
setup before the round          -15.0 ps        -41.9 ps        -41.9 ps
setup after the setup step      +5.2 ps         +5.0 ps         +10.0 ps
hold before the hold step       not logged      -18.2 ps        -9.7 ps
BC slew misses after hold step  not run         9               0
setup after the hold step       not logged      -0.7 ps         +0.4 ps
==============================  ==============  ==============  ==============

The setup step closed the true miss with 277 Vt swaps. The nine BC slew misses
of trial 1 were the fifth pass's FF misses on ``net6546``; ``repair_design``
at BC left them, and the split of the routed wire's slow loads
(``eco_slew_buffer``) cleared them in trial 2. In both trials the hold step
took about 10 ps of WC setup on the same ``wr_data`` paths, because it runs at
BC alone, and the worst path after it still carried the fifth pass's six
hold buffers, which the round keeps (``-skip_buffer_removal``). Trial 2's
slowest clock leaf, ``clknet_leaf_182_clk_core_regs``, was split into 9 and 15
pins, where one buffer had taken all 24. The divider registers' clock net
(three pins) was split into one and two, because its pins lie more than 30 um
apart.

The clone was moved forward once more, to commit 67053b1, before the
partition's sign-off run started. That commit changed ``signoff/pending`` and
the specification only.

Flow figures
------------

Figures from the flow's own logs of run ``sixth_pass``, setup at WC and hold at
BC.

=======================================  =================  =================
Figure                                   fifth pass         sixth pass
=======================================  =================  =================
partition hold buffers, tree repair      1,069              867
partition hold buffers, tree hold step   1,792              1,662
partition hold buffers, global route     243                348
partition setup after global route       not logged         +1.6 ps
partition ECO setup, before and after    -15.0, +5.2 ps     -1.2, +10.5 ps
partition ECO hold, before and after     not logged         -8.4, +10.1 ps
                                                            (140 buffers)
partition ECO shift step                 not logged         9 buffers
top ``clk_core`` setup at global route   -85.6 ps           -53.0 ps
top trunk at the partitions' pins        280.2 ps (WC)      295.2 ps (WC)
top gated branches after balancing       not logged         -11.3 to +13.0 ps
top ``scan_en`` path group at global     no bound           -397.9 ps
route
=======================================  =================  =================

The partition's slack step kept 10.5 ps of setup, and the hold step split the
38 slow loads of ``net6546``, the 81-load net that missed slew at FF in the
fifth pass. The top's ``scan_en`` group read -397.9 ps on a wire of 463 ps:
a max delay from a port counts the port's input delay (416.65 ps) and the
capture clock's latency, so commit d70fad6's bare 1 ns bound could not be met
by any wire. Commit 6ef17a0 adds the input delay back and ignores the latency.

Sign-off verdicts
-----------------

``remap_channel``: SIGNOFF FAIL, 27 checks passed and one failed, ``slack``.
Setup passes at every corner. Hold misses by 1.7 ps at FF in func and in shift,
on three endpoints, the worst from ``u_entries.gen_entry[0].beat1_q[8]/QN``
into ``u_entries.gen_entry[11].beat0_q[151]/SI``, a scan path. Electrical,
clocks, DRC, LVS, equivalence, mutants, coverage, IR drop, gate-level
simulation and the bench pass. The flow's ECO hold step had left that path
with 10.1 ps in hand; its route step then routes every flip-flop's SE and SI
net again (``unroute_flip_flop_inputs``), so the hold step timed those nets
from wires that the final database no longer has. Commit d17f233 adds touch
steps that time the routed database again and mend what routing left.

``remap_engine``: the run had not ended when the session stopped, so no
verdict was read. The checks that had ended: corners, macros, LVS,
parasitics, design, equivalence, placement and crossings pass; slack is open,
with setup -91.4 ps at SS (305 endpoints, TNS -6.1 ns, from a landing head
pointer ``head_q[0]`` into ``b_write_data_q[95]``, worse than the fifth
pass's -36.2 ps), hold -1.1 ps at TT in shift and -16.1 ps at FF in shift (157
endpoints, ``host_req_valid`` into ``req_valid_pin_q``); electrical is open,
with 4 pins over 320 ps at SS (up to 330.9 ps, ``_46893_/A2`` and
``_44391_/A1``) and 2 at TT. The clocks, levels and DRC checks and the own
checks had not ended. The head pointer's select fans one register bit out to
the select of all 263 bits of the head; commit 435e028 selects each head
through eight copies of its pointer.

What was not kept
-----------------

The build folder of this run lay in the machine's cache, which did not survive
to the next session. Its reports, the routed databases, the views and the
layout pictures were lost before they were copied into ``runs/``, so the
figures above are the ones read from the logs while the run went on, and no
excerpt or picture of this run is committed. ``runs/signoff.csv`` was not
written by this run, since the top's run with ``--record`` did not end.
