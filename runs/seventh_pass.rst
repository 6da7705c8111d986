Seventh pass: started, stopped before detailed routing ended
============================================================

Run ``seventh_pass`` was a whole ``make signoff`` from a clean clone with an
empty build folder, at 4 threads a stage and 8 for detailed routing.

It started at commit d17f233 with ``make -k -j2 channel-views``. Synthesis of
the partition stopped at once: the two synthesis steps of ORFS were given to
one make under ``-j2`` and ran side by side, and the second read the first's
output before it was written (``1_1_yosys_canonicalize.rtlil not found``).
Commit 3c60963 runs them one after the other, and the partition then ran from
synthesis to detailed routing in the same clone.

Partition figures at global route (flow, setup at WC, hold at BC, from the
logs of ``global_route`` and ``hold_global_route``): setup has no negative
slack; hold was -27.4 ps (TNS -148.5 ps) before the global-route hold step and
+10.0 ps after it.

The run was stopped in the partition's detailed route (50% of the first
iteration), because the session had no time left for the rest of the flow and
both sign-off runs. It built none of commits 6ef17a0 (the top's ``scan_en``
bound), d17f233 (the ECO round's touch steps) or 435e028 (the head pointer
copies) to a routed database, and gave no verdict.
