Run 17: release 1.0
===================

The release runs judge the layouts that run 17's ``make signoff`` handed
over (runs/r17_signoff.rst), with the command's release bars. Run 17's
clone was brought to commit ``36a39ec``, which adds run 17's sign-off
figures to runs/signoff.csv and changes no file that the flow or the
sign-off command reads. ``make release FLOW_THREADS=8 SIGNOFF_CORES=4``
then started at 15:35 UTC. Every flow stage and both sign-off verdicts
were kept by their stamps:

::

   stage revb: inputs unchanged since its last run, results kept
   stage signoff: verdict SIGNOFF PASS of build/signoff/medano/report.json kept
   stage signoff_b: verdict SIGNOFF PASS of build/signoff/medano_b/report.json kept
   stage release: running signoff run signoff/medano.toml -D layout=eco -j 4 --release --out build/signoff/release

The two release runs followed one after the other, on four cores each,
since revision B's run alone peaks near 38 GB. Revision A's ended at 16:47
and revision B's at 18:06.

After the release runs, ``make signoff`` at commit ``f6f7bc6`` kept every
stage and both sign-off verdicts, and ran the project's checks, the trace,
the clock figures of every corner and the views of both revisions again on
the handed-over layouts. All of them passed, in 25 min 47 s, so the whole
chain of ``make signoff`` holds at one commit. ``make release`` at
``39d6985`` then kept both release verdicts by their stamps.

Verdicts
--------

::

   SIGNOFF PASS medano: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS medano_b: 31 passed; not applicable: rebuilt, levels, faults

============================ ==================== ====================
Figure                       Revision A           Revision B
============================ ==================== ====================
Run time                     1 h 12 min           1 h 19 min
Checks passed                30                   31
Record check                 17 of 17 items       17 of 17 items
Setup, func, slow corner     +0.283 ns            +0.273 ns
Hold, func, fast corner      +0.016 ns            +0.016 ns
Static drop, worse rail      1.47 mV              1.47 mV
Power, workload, typical     155.5 mW             155.5 mW
Cells added, moved           n/a                  132, 0
============================ ==================== ====================

The record check holds 15 figures of each run (cells, areas, wire length,
slacks, power, endpoints, exceptions and the bench's frame intervals) to
their rows in runs/signoff.csv, within its tolerances, and finds every row
measured. Beyond that check, every figure of revision A's release report
equals its sign-off report's, except the bench's own simulation time (16.5 s
against 20.1 s). The same holds for revision B (22.4 s against 21.6 s).

Both reports give shift-mode setup of +1.366 ns at the slow corner
(revision B +1.365 ns), which the README now quotes. Run 16b's record gives
+1.77 ns for that figure, and run 17's sign-off report, whose other
figures equal run 16b's, does not repeat it. Run 16b's reports were lost
with its machine, so the difference is not explained.

Not applicable and not checked
------------------------------

``frozen`` applies only to revision B, whose configuration freezes revision
A's layout, and passes there (6 of 6 items). ``rebuilt``, ``levels`` and ``faults`` are not applicable,
since the configurations list no rebuilt view, no levels and no faults. The
release runs' notes name what the command left out or judged only in part:

::

   note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   note: not a full proof: 19 of 42541 compare points rest on 20000 random cycles (u_xform.lane[0].u_lane.g_part[0].v25[18], ...)
   note: compared only with scan_en = 0, test_mode = 0
   note: activity comes from a run without cell delays, so glitch power is left out

The mutation check's six survivors stand in both runs. The formal proofs
of tests/formal/ cover them as the README's Mutants item describes, outside
the sign-off command.
