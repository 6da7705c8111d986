Channel detailed route stopped at an SRAM
=========================================

The partition's first detailed route (commit c73878b) stopped in the first
pass, with no marker reported yet::

    Failed to find a path between pin u_control.u_counters.u_counter3.u_memory.u_macro/rd_out[12] and source aps:
    ( 153 442 3 ) (Idx) / ( 95760 58620 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_control.u_counters.u_counter3.memory_read_data\[12\] ...

Six nets failed, all into the lower east counter bank (``rd_out``, ``wd_in``
and ``clk``). Removing the supply vias within 1 um of the bank's pin edge did
not change the result (twelve failures on the same bank in the next run).

Cause
-----

The ``fakeram_256x64`` pins are 24 nm squares on M4. With the bank's lower
edge at y = 55.08 um, ``rd_out[12]`` is centred at 58.596 um, halfway between
two M4 tracks (origin 0.012 um, pitch 0.048 um). The banks at y = 99.36 and
187.92 um have their pins on tracks and routed. A check of every macro's pins
against its layer's tracks gave:

=============================  ==========  =========
Macro                          Level       On tracks
=============================  ==========  =========
counter banks 0 and 2, table 0 ``remap_channel``  yes
counter banks 1 and 3, table 1 ``remap_channel``  no
copy buffer                    ``remap_channel``  no
staging and return SRAMs (4)   ``remap_engine``   no
=============================  ==========  =========

The banks stood on a pitch of 44.28 um, 164 rows, which is 922.5 M4 tracks.

Fix
---

``place_macro_at`` now lowers a macro by whole rows until every signal pin is
centred on a track of its layer, and stops with an error if none of 16 rows
does. The partition's banks stand on a pitch of 45.36 um (21 times 2.16 um, a
whole number of rows and of M4 tracks). Both levels were rebuilt from the
floorplan. The floorplan check still passes with the lowest bank 2.16 um lower.
