Trial engine_port_window: the host window and the scan heads on fourteenth_pass's top
=====================================================================================

The top's ECO round (setup to late step) and final stage, run again on the
detailed route of run ``fourteenth_pass`` with that run's routed partition,
in a scratch build folder (four threads, eight for the routes), with three
changes to the round that were not committed. ``signoff run --only
slack,clocks`` judged the result, 2026-12-24.

Changes tried
-------------

1. The scan heads' delay chain balanced against the mean of the host port
   registers, in the setup step and again in the touch setup step on the
   routed wires (``fourteenth_pass`` balanced it once, against the mean of
   all the top's registers, in the setup step).
2. The registers that the host inputs' buffers reach on their D pins made
   SLVT (``SDFHx1_ASAP7_75t_SL``) in the setup and hold steps. Liberty gives
   the SLVT scan flip-flop 20.9 and 15.1 ps of setup at SS (rise, fall)
   against 25.1 and 19.7 ps for LVT, and 1.2 against 3.7 ps of falling hold
   at FF, at mid slew and load.
3. Where a whole hold buffer did not fit a pin's func setup slack, the shift
   hold repairs swapped the buffers of the path's single-fanout tail for the
   LVT or RVT cell of the same footprint, while the slack kept the
   Liberty's added delay at SS (BUFx2: LVT 4.3 ps and RVT 11.6 ps at SS for
   1.6 and 4.2 ps at FF, at mid load).

Scan heads
----------

On ``fourteenth_pass``'s detailed route, timed as the setup step times it,
the heads' chain read 534.8 ps at WC before and 554.3 ps after its one new
buffer; on that run's routed top it read 523.2 ps. Buffer by buffer, the
difference lies in the chain's long wire to ``scan_head_clock_middle``: the
new buffer and that wire took 80.2 ps on the estimate, as the wire had on the
detailed route before the round, and 61.1 ps once the round had routed them
again (the rest: 8 ps on the top chain's new last net). In the trial the
touch setup step, on the routed wires, read the heads at 525.2 ps against the
host port registers' mean of 550.7 ps, added one buffer and estimated
547.1 ps, and sign-off no longer lists a scan head among the port registers
over the skew limit.

Sign-off lines
--------------

::

    OPEN  slack   34 of 36 items passed
      fail hold/func/FF: -0.000669 ns, u_host_port.write_beat[35]$_DFF_P_/QN
           to u_write_staging.u_staging_b.u_macro/wd_in[35]; 1 of 22899 endpoints miss
      fail hold/shift/FF: -0.006026 ns, host_req[7] to u_host_port.req_pin_q[7]$_DFF_P_/D;
           15 of 22882 endpoints miss
    FAIL  clocks  9 of 10 items passed
      fail port_skew/func/SS/clk_core: 0.044173 ns (at most 0.041665),
           u_host_port.write_beat[234]$_DFF_P_/CLK at 0.4921, mean 0.5363; 17 of 616 over
    figures: setup_slack_ns=0.00503 hold_slack_ns=-0.006026

Before and after (sign-off, top)
--------------------------------

==============================  =====================  ======================
Item                            fourteenth_pass        this trial
==============================  =====================  ======================
setup, SS                       +7.4 ps                +5.0 ps
hold in shift, FF               -7.2 ps, 14 endpoints  -6.0 ps, 15 endpoints
hold in func, FF                met                    -0.7 ps, 1 endpoint
port-register skew, SS          45.9 ps, 40 over       44.2 ps, 17 over
worst port register             ``scan_head_q[7]``     ``write_beat[234]``
==============================  =====================  ======================

Findings
--------

- The swaps bought little hold. On the request inputs' light loads sign-off
  put an LVT BUFx2 at 9.4 to 13.3 ps at FF against 8.7 to 13 ps for the SLVT
  cells of the same paths, and the SLVT register's hold time read 6.9 ps at
  FF against 6.8 ps for LVT (sharp data, 20 ps clock slew), not the 2.5 ps
  less that the mid-table figures gave. The late step then found 7 endpoints
  under 5 ps of setup at WC, host request inputs among them, and resized 6
  cells.
- The first shift step read the swapped cells and their drivers faster than
  before the swap on the nets that the hold step had changed, which that
  session times from placement (at BC ``hold4729`` 15.2 to 9.5 ps,
  ``input12`` 16.2 to 9.4 ps), so its figures after the swaps were wrong. On
  extracted wires a swap read as Liberty gives it (an analysis session on
  ``fourteenth_pass``'s routed top: +3.3 ps at WC for one LVT BUFx2).
- The faster SLVT register put ``write_beat[35]``'s path into the staging
  SRAM 0.7 ps short of hold at FF.
- The request registers' window moves with the corner. On this trial's
  routed top at WC the host input registers lie 32 ps before the mean of
  all the top's registers (the reference register of the port budgets),
  while in sign-off's shift session at FF ``u_host_port.req_pin_q[11]``'s
  clock arrives 82.2 ps after the reference register's (36 ps of it beyond
  the two 5% derates). A request input therefore pays at SS for the hold
  delay that FF needs, and the windows left, func setup at SS plus hold in
  shift at FF, were 1.6 to 9.0 ps on the 15 missing inputs.
- The setup step pads port leaves against the mean of all the top's
  registers (526.7 ps at WC there), while sign-off measures against the port
  registers' own mean (536.3 ps at SS on the routed top). After that step
  had padded 7 leaves, sign-off put ``write_beat[234]`` 44.2 ps early.

None of the three changes was committed. Balancing the scan heads on the
routed wires, and padding port leaves against the port registers' own mean,
remain the changes for the port skew if a clean run misses it again.
