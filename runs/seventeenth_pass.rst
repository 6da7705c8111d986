Run seventeenth_pass: the repaired RTL of commit 18066ad, laid out once
=======================================================================

A clone of commit 18066ad with an empty build folder on a newly laid machine
(15 cores), ``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``
from 17:38 on 2026-12-24, with the lock beside it. Against
``sixteenth_pass`` the RTL has the four repairs of commit 18066ad (the
``status`` write fence, whole ``mN_ca_clk`` phases in reset, configuration
reads no longer holding off a swap, ``swap_state``'s chunk number from 0),
detailed placement leaves out ``optimize_mirroring``, every stage runs under
``setarch -R``, and the touch setup session balances the scan heads on the
routed wires. The clone was fast-forwarded to b723b71 (bench tests, the
forwarded clock check, documents; no flow input) before any sign-off run.
The check lines of both levels and the own checks are in
``seventeenth_pass/signoff_checks.txt``.

The run did not go through in one piece. Its first sign-off of the top
failed ``design`` (13 bench runs, at most 12) and ``slack`` (hold in shift at
FF, -0.3 ps from ``scan_in[18]`` into
``u_return_buffer.g_landing[0].arrive_q[46]``) and was stopped. The build
then took commit e56d845 (the swaps under status reads run inside the
``swap`` run) and commit c5c6779 (the ``scan_hold`` stage), the top's
``scan_hold`` stage ran by hand with make's command on the top's routed
``eco.odb``, ``make`` rebuilt the top's final database and GDS, and both
levels were signed off again with the make targets' commands, the partition
first. Every other stage is the clean run's. The run is therefore a resumed
one, of commit c5c6779.

Detailed placement repeats
--------------------------

The detailed placement stage of each level was run again on this run's
scan-stitched database, with the same command and thread count, into a
folder of its own. Both databases and netlists came out byte-identical
(``cmp``), where ``fifteenth_pass`` and ``sixteenth_pass`` had mirrored
13,819 and 13,821 instances of the top from the same input. The later stages
were not repeated.

Scan input hold
---------------

The ECO round's shift steps hold ``scan_en`` at its port, and OpenSTA passes
no clock edge through an ASAP7 clock gate whose SE is held at 1, so those
steps never timed a gated register in shift. The round's setup step had
padded ``g_landing[0]``'s arrive gate as an early branch (``eco_gate_delay``),
and sign-off, which times gated registers, read the scan input behind it
short::

    fail hold/shift/FF: -0.000316 ns (at least 0), scan_in[18] to
      u_return_buffer.g_landing[0].arrive_q[46]$_DFF_P_/SI; 1 of 22882 endpoints miss

The ``scan_hold`` stage times shift at BC on the routed top with ``scan_en``
held at the flip-flops' SE pins, as the own flat checks do, and buffers each
scan input under 6 ps. It read -3.2 ps at that pin and placed 5 buffers
(``arrive_q[46]``, ``arrive_q[34]``, ``head_copy_q[4]`` of ``g_landing[3]``,
a host request word and ``a_write_data_q[98]``), and the detailed route of
their 10 nets was clean.

================================  ===================  ===================
Item                              first top sign-off   after ``scan_hold``
================================  ===================  ===================
hold, shift, FF                   -0.3 ps              +2.0 ps
hold, func, FF                    +2.1 ps              +2.1 ps
setup, func, SS                   met                  +4.0 ps
``design``                        FAIL (13 runs)       PASS
================================  ===================  ===================

Verdicts
--------

- ``remap_channel``: **SIGNOFF PASS**, 28 checks passed. Setup +9.4 ps at SS,
  hold +4.4 ps at FF, mutants 28 of 30 and 18 of 20 in control logic,
  coverage 99.8% of lines and branches, IR drop 0.566%.
  ``signoff run --release`` on the same build reads SIGNOFF PASS, 29 checks
  with ``record``. Surviving mutants: ``read_return.sv:140`` (a counter's
  reset stuck at 0), ``clock_mux.sv:13`` (the ca mux select stuck at 0 at
  the register clock's inverter), ``swap_copy.sv:55`` (``chunk_valid`` stuck
  at 1) and ``swap_sequencer.sv:201`` (bit 26 of ``swap_count + 1`` stuck
  at 0).
- ``remap_engine``: **SIGNOFF PASS**, 29 checks passed. Setup +4.0 ps at SS
  from ``host_wdata[100]``, hold +2.0 ps at FF in shift from
  ``host_wdata[72]`` and +2.1 ps in func from ``synth_value_q[5]``,
  ``clocks``, ``levels``, ``drc``, ``grid`` and ``ir`` (1.676%) pass, mutants
  29 of 30 and 19 of 20 (survivors ``swap_sequencer.sv:220``,
  ``state == COMPARE`` inverted in the logic of ``swap_physical_a``, and
  ``media_queue.sv:374``, ``track_write_ptr[4]`` inverted). Its
  ``--release`` run reads SIGNOFF PASS (30 checks).

So both levels are signed off in this build, but the run was resumed, so it
is no release.

Forwarded clocks
----------------

``make forwarded-clocks`` on the partition's sign-off netlist and parasitics,
the late rising arrivals at its two clock ports:

=====  ======  =======  ======  ==========  =====
mode   corner  dfi ps   ca ps   difference  limit
=====  ======  =======  ======  ==========  =====
func   WC      431.2    412.4   18.8        100
func   BC      272.2    258.5   13.7        100
shift  WC      397.7    387.3   10.4        200
shift  BC      261.9    250.3   11.6        200
=====  ======  =======  ======  ==========  =====

At the top's ports, flat, every channel's pair is 18.1 to 18.5 ps apart in
func at WC, 13.5 to 13.6 ps at BC, 9.6 to 10.0 ps in shift at WC and 11.4 to
11.5 ps at BC, all within the limits.

Own checks
----------

Flat timing passes in all four sessions (func WC setup +4.0 ps, func BC hold
+0.9 ps, shift BC hold +2.0 ps; the media ports' worst setup 527.5 ps and
worst hold 0.9 ps). SLVT share (9.0% and 13.7% of cells), outline, the
summed IR drop (0.566% + 1.676% = 2.242%), the scan shift simulation of both
levels and the four-state check pass. The clock report fails::

    clock       flops   min ps   max ps  skew ps  max limit skew lim
    clk_core    64119    478.2    597.9    119.7        595      100
    FAIL crossing skew u_channel0: 107.5 ps, limit 80 ps

The crossing skew, 63.3 ps in ``fifteenth_pass``, runs from
``u_media.quarter[124]`` to ``u_media.media_wdata[103]`` in each partition
and is met at BC.

Hand-off views and bad cases
----------------------------

``make views`` on this build wrote the hand-off views of both levels, and
``scripts/check_views.py`` found them in agreement with the layouts.
``make own-check-cases`` on this build's sign-off outputs rejected all 17 bad
cases, among them the forwarded clock check's two (the ca forwarding gate
300 ps late, at the partition in func at WC and at the top's ``u_channel1``
in shift at BC).

Release runs
------------

``signoff run --release`` on this build reads SIGNOFF PASS at both levels:
29 checks at the partition and 30 at the top, ``record`` among them. The run
itself was resumed, so these verdicts stand for this build and are to be
repeated by a clean ``make signoff`` before a release is built from it.
