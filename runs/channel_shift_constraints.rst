Shift-mode constraints of the media interface
=============================================

The partition's first whole sign-off run (``channel_signoff``) failed
``slack`` in shift mode on two groups. Both were read again with sign-off
runs limited to the timing checks, on the same routed database (flow of
commit fe43f9e).

Forwarded clock ports
---------------------

In shift the clock muxes pass ``scan_clk`` to the ``clk_dfi`` and ``clk_ca``
branches, and the forwarded clock ports were timed as data against half the
period. The falling edge of ``scan_clk`` reaches ``media_dfi_clk`` through the
clock gate ``u_clocks.u_dfi_forward`` and met a capture half a period later::

    5.0000    5.0000   clock scan_clk (fall edge)
              5.8078 v media_dfi_clk (out)
             -5.0000    5.0158   output external delay
                       -0.7920   slack (VIOLATED)

The shift mode file now makes both ports generated clocks of ``scan_clk``
(``clk_dfi_out``, ``clk_ca_out``), as func does with the divided clocks, and
the media outputs count from them with half the period. The top's shift file
does the same for its eight media clock ports. Both files also give each
channel's two clock ports output delays against each other, a window of
200 ps in shift. OpenSTA times no data path into a port on which a generated
clock is defined, so these delays only keep ``check_setup`` clean. The
alignment is measured by the own check ``make forwarded-clocks``, which takes
the rising arrivals at both forwarded clock ports of each channel, at the
partition pins and at the top's ports, at WC and BC in func and shift, and
holds their difference to 100 ps in func and 200 ps in shift. Run
``seventeenth_pass`` measured it first (``seventeenth_pass.rst``).

Media inputs and the divided branches
-------------------------------------

Of the 292 hold misses in shift (SS), 128 were ``media_rdata`` inputs, with
an input delay of 0 against the mean ``scan_clk`` arrival and capture
registers on the ``clk_dfi`` branch, which arrives up to 440 ps after that
mean in shift. The sign-off SDC helper refuses to move an input delay with a
reference pin to another clock, so the shift mode file cannot count them
from ``clk_dfi_out``. Leaving ``media_rdata`` out of the shared file's shift
inputs fixes them; the shared file is read by every flow stage, so that
change waits for the next placement of the partition.

The other 164 (187 at FF) are D-pin paths inside ``scan_clk``, from
``clk_core`` branch registers into the delayed ``clk_dfi`` and ``clk_ca``
branches (``command_stage[16]`` to the ``media_cmd[16]`` register, -341 ps at
SS). In shift the scan enable selects SI, so these captures do not happen,
but the ASAP7 scan flip-flop's Liberty has no condition on its D checks. They
would be real in a capture cycle clocked by ``scan_clk``, which no sign-off
mode covers. The cause is the test path into each divided branch: the tree
builder balances the clock mux's ``clk_core`` input as a leaf, with 16 delay
buffers in front of it.

===================================  ===========================  ==========================
Shift, SS / TT / FF                  before                       after (mode file change)
===================================  ===========================  ==========================
setup, ns                            -0.792 / -0.652 / -0.579     +0.043 / +0.098 / +0.125
hold, ns                             -0.371 / -0.297 / -0.258     -0.371 / -0.297 / -0.258
hold endpoints failing               292 / 292 / 315              292 / 292 / 315
===================================  ===========================  ==========================

A variant that added the forwarded clock to ``media_rdata`` with a false path
from ``scan_clk`` through those inputs passed their hold (+0.083 ns at SS), but
sign-off's ``exceptions`` check reported that the false path matched no path
in any mode, and it was not kept. Func figures were identical in every run.
