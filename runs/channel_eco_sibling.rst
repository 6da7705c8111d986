Partition rebuilt from its tree with the clock nets named apart and sibling clock splits
========================================================================================

The fourth pass's partition was copied to a build folder of its own and built
again from its tree stage to its routed views with commits 9f6f394 and
e445135 (``make BUILD=... channel-final channel-views``, 4 threads a stage, 8
in detailed routing, 52 minutes). The placement and the inputs of every
earlier stage are those of ``fourth_pass``. No sign-off run was made on this
build, so the figures below come from the flow's own sessions and the views
stage, not from sign-off.

Cause and fix
-------------

In the fourth pass the ECO round moved the register clock pins over the slew
limit onto a buffer placed after their leaf. On the gated queue entries, on
the divider registers and on a ``clk_ca`` leaf that stage came 47 to 63 ps
late, so the partition's latest registers went from 290.1 ps at the tree
stage to 344.8 ps. The round now gives those pins a buffer beside the leaf's
driver, on that driver's input net, where the driver is a buffer. The divider
registers' clock comes from their clock mux, which is no buffer, so they keep
the buffer after it.

The tree stage also named its SRAM clock nets after their buffers, which left
them partly annotated in the round. With commit 9f6f394 the round reads::

    Found 0 unannotated drivers.
    Found 0 partially unannotated drivers.

and the final stage had nothing left to rename.

Results
-------

The tree, global route and detailed route came out as in ``fourth_pass``
(0 violations), so only the ECO round differs.

=======================================  ======================  ======================
Figure                                    ``fourth_pass``         This run
=======================================  ======================  ======================
``clk_core`` register latency, WC         220.2 to 344.8 ps       220.2 to 320.9 ps
``clk_core`` register latency, BC         150.3 to 238.6 ps       150.3 to 229.7 ps
``clk_dfi`` registers, WC                 371.9 to 402.8 ps       371.2 to 402.1 ps
``clk_ca`` registers, WC                  377.5 to 447.8 ps       375.6 to 403.5 ps
setup after the round, WC (flow)          -0.8 ps                 -0.9 ps
hold after the round, WC (flow)           +1.5 ps                 -4.5 ps, TNS -7.5 ps
hold buffers in the round (BC)            354                     373
clock pins over 60 ps at WC               3                       3
slew violators at WC                      6                       6
=======================================  ======================  ======================

The latencies are those that the views stage writes, from the partition's
clock pin with extracted wires, the divider registers left out. The
partition's registers now stay within the plan's 330 ps. The divided clocks
still land about 50 to 180 ps after the ``clk_core`` registers, because the
divider stage and its tree sit on top of the divider registers' late clock.

What failed or was not checked
------------------------------

* The round's hold at WC reads -4.5 ps after its routing, where the fourth
  pass's read +1.5 ps. The round repairs hold at BC only.
* No sign-off run, flat clock report or top build was made on this
  partition, and it was not copied into the main build folder.
