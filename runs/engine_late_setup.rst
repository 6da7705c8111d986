Trial engine_late_setup: setup repair on the top's routed database
===================================================================

The ECO round's late step (``ECO_STEP=late``, commits 7656a1d and df3611e) on
the routed top of run ``thirteenth_pass`` (its ``eco.odb``, from a clean
``make signoff`` of commit ade3203), in a scratch build folder, four threads,
timed at WC from the flow's own extraction. Sign-off was not run on the
result, and hold at BC was not read.

Cause
-----

Sign-off of ``thirteenth_pass`` read setup at SS -13.7 ps on 12 endpoints,
``u_return_buffer.g_landing[3].head_copy_q[5]`` into
``u_return_buffer.a_write_data_q[73]`` the worst, as the flow's timer did on
the same database. The touch setup step had read the gate's worst capture at
-9.5 ps and delayed both write data gates by one buffer. It also moved two
slow pins of ``clknet_leaf_29_core_clock_regs``, the leaf that launches those
head pointer copies, onto a buffer of their own, so that leaf lost its wire
and the touch steps timed it from placement until the last routing. Timed in
the flow's session on the two databases, the same path read::

    Database           launch at head_copy_q[5]/CLK   slack at WC
    eco_touch_setup    471.5 ps                       +97.2 ps
    eco (routed)       575.9 ps                       -13.7 ps

The leaf buffer alone takes 24.3 ps on the estimate and 117.2 ps on the routed
wire. The same mechanism is the likely cause of twelfth_pass's miss, whose
record left it open: there too the touch steps read the endpoint clear and the
routed database short. That record found no path timed through ``_45560_/Y``
on the touch steps' databases; here ``report_checks -through _45560_/Y`` on
``eco_touch_setup`` printed the path above, so that finding was not
reproduced, and twelfth_pass's databases are no longer at hand to repeat it.

Fix
---

The late step runs after the touch steps' routing, on the routed database:
it delays each clock gate that captures a path under 5 ps by whole buffers
(keeping the delay and 10 ps of hold slack at WC on the branch's inputs and of
setup on what the branch launches), sizes the cells of the paths still short,
as the touch setup step does, and routes the changed nets in detail.

Result
------

==============================  ==============  ==============================
Step                            setup WC        what changed
==============================  ==============  ==============================
before                          -13.7 ps        (``clk_core``, 27 endpoints
                                                under 5 ps)
gate delays                                     ``u_a_data_gate`` (capture
                                                -13.7, launch 350.3 ps) and
                                                ``u_b_data_gate`` (-3.0,
                                                360.3 ps), one buffer each
sizing, estimated               clear           9 cells resized (5 up, 4 Vt)
routed (18 nets, one attempt)   +1.8 ps         hold at WC +18.3 ps before and
                                                after; no clock pin over 60 ps
==============================  ==============  ==============================

The flow's bound on the ``scan_en`` wire into ``u_channel3`` (a flow-only
``set_max_delay``, see ``constraints/remap_engine.shared.sdc``) read -3.4 ps
before and after; sign-off times ``scan_en`` in ``shift`` instead. The late
step took 27 minutes at four threads, 16 of them in detailed routing.

An earlier run of the step on the same run's detailed route (before the ECO
round) exercised the gate delay, the legalisation and the routing with one
stop on a pin without access (DRT-1231) and a second attempt that finished.
