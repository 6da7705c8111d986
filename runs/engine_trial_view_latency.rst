Engine trial stopped on the channel view
========================================

The first placement of ``remap_engine`` read the channel's timing view from
the trial at a queue depth of 16 (``channel_trial_qd16.rst``). Global placement
finished, but its slack was not a figure of the engine's logic, and detailed
placement was stopped because timing repair could not converge.

What the tools reported
-----------------------

Global placement ended at 76.6% utilization of the engine's core, channels
and SRAMs included::

    global_place wns: wns max -3142.12
    global_place tns: tns max -4140570.25

Every worst path ended at a channel pin. The required time there had the
channel's clock tree latency taken off::

    808.30 ^ u_channel3/clk_core (remap_channel)
   -3085.10 -2276.80   macro clock tree delay
    -131.81 -2408.61   library setup time
                       -3142.12   slack (VIOLATED)

Detailed placement then spent its repair on these pins::

    [INFO RSZ-0094] Found 3359 endpoints with setup violations.
          0* | ... | -3142.378 | ... | u_channel3/cfg_region_shift[4]
        120* | ... | -2766.428 | ... | u_channel3/cfg_swap_threshold[24]

Diagnosis
---------

The view (``remap_channel_WC.lib``) gave its clock pin a
``min_clock_tree_path`` of 3,085 ps and a ``max_clock_tree_path`` of 5,563 ps.
``write_timing_model`` takes these from the clock nets as they stand, and ignores
that the clocks are ideal. It was run on the detailed placement, before any
clock tree, where ``clk_core`` is one net of about 16,000 sinks (2.5 pF at the
view's clock pin). ``report_clock_latency`` in a session set up as the view's
shows the same spread::

    2930.85         network latency _89594_/CLK
            5840.74 network latency u_return.gen_beat[0].data_q[0]$_DFF_P_/CLK

The setup and clock-to-output arcs of the same view were found with ideal
clocks, that is with no latency at all. OpenSTA at the top takes the clock tree
path as the latency of the block's own registers and subtracts it from each
setup check at the block's pins, which only balances when the arcs include
the same latency. Here it did not, so every path into a channel lost 3,085 ps.

The session also loaded the SDC's BUFx4 driving cell on every input, clock
included, and removed it again with ``set_drive 0``. ``write_timing_model``
counts a driving cell into every arc.

Fix
---

``flow/scripts/views.tcl`` now writes each corner (WC, TC and BC) in a session of
its own, from the view mode of the channel's SDC, which sets no driving cell.
After ``write_timing_model`` it sets the clock tree path values to zero, which
matches the ideal-clock arcs. The views must be written again from a database
with the channel's clock tree, with propagated clocks, before the engine's own
tree is built.

Figures after the fix are in ``engine_qd12.rst``.

=====================================  =========  =======================
Figure                                 Before     After (``engine_qd12``)
=====================================  =========  =======================
clock tree path in the view            3,085 ps   0 ps
worst channel pin, global placement    -3,142 ps  +208.8 ps
failing endpoints when repair began    3,359      419
failing endpoints after repair         stopped    12
stage reached                          global     detailed placement
=====================================  =========  =======================

Not checked
-----------

The engine's own paths were read only by hand at this stage: registers at
-150.9 ps (reset fanout into the configuration registers), host outputs at
+58 ps, host inputs at +172 ps and media port buffers at +117 ps.
