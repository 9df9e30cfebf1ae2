Run 19: revision A's whole sign-off with the rtl row pending
=============================================================

Run 19 judged run 18's layouts again, in run 18's build folder, brought to
``6bb0d9a`` by ``git reset --hard``. That commit's sign-off inputs equal
those of ``b429ce2``, whose changes are a proof script and the check
script. Every flow stage was kept by its stamp (``make stages
FLOW_THREADS=8 SIGNOFF_CORES=4``: "inputs unchanged since its last run,
results kept"). The run judged the layout of runs/r18_signoff2.rst, the
timing ECO's layout after its hold round. This time signoff/pending held
the rtl check of both revisions as ``tool:`` rows.

The machine and its build folder were replaced before the run's folders
were copied anywhere that lasts. This record gives what was read off the
run while it ran: the verdict, the figures below and the finish times.
Revision B's verdict and the rtl checks run alone afterwards were not
read, and they are not recorded here.

Revision A's sign-off
---------------------

``signoff run signoff/medano.toml -D layout=eco -j 4 --record`` ran as
the stage ``signoff`` with the command line of ``make signoff``, from
04:21 to 06:45 UTC (144 min, 8,645 s to its last check, the static drop).
A local run of ``.ci/run`` on ``b429ce2`` (1,967 s, every part passed)
ran beside it. Verdict:

::

   SIGNOFF OPEN medano: 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The rtl check turned to its second reading of the RTL (the folder
read_slang-optimised) at about 05:59 UTC, 98 minutes into the run. It
failed at 6,073 s, as in runs 14 and 18:

- outputs: s_sym_valid differs;
- registers: 2,281 of 12,303 differ;
- macros: 420 of 4,816 macro inputs differ;
- unpaired: 196 RTL registers and 21 netlist registers.

The other checks ended at these times: lvs at 4,846 s, mutants at 5,825 s,
drc at 6,355 s, slack (39 of 39 items) at 6,807 s, routing at 8,152 s and
ir at 8,645 s. So the turn came about a minute after the mutants check
ended. The times of run 18's whole runs were not read against this, so
this timing is an observation and not a cause.

Figures, equal to those of run 18's second sign-off of the same layout:

::

   setup_slack_ns=0.35642 hold_slack_ns=0.063651 power_mw=156.51
   bench_frame_cycles=33093 bench_frame945_cycles=59494

The bench noted that its runs took 62 s in all, over the 40 s that keeps
gate simulation and mutant runs short.

Revision B's sign-off
---------------------

``signoff run signoff/medano_b.toml -j 4 --record --out
build/signoff/medano_b`` started at 06:45 UTC, after revision A's run.
Its gatesim and placement checks had passed by 07:53. Its verdict was not
read before the machine was replaced.

Not run or not recorded
-----------------------

- Revision B's verdict, and ``make rtl-alone`` for both revisions after
  the whole runs: these were started, but their results were not read.
- The project's checks, the clock corners and the views on run 19's
  layouts. runs/r18_signoff2.rst records them on the same layouts.
- The release runs.
