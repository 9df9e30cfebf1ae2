Run 17: make signoff from a clean clone
=======================================

Run 17 is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=4`` in a clean clone
of commit ``7c456ae``, started at 09:25 UTC on an empty build folder. Run
16b's build, which held revision A's signed-off layout and revision B's
ECO, was lost with the machine that held it, before revision B's sign-off
had finished. The inputs of every flow stage are those of runs 16 and 16b
and the thread count is the same, so the flow is expected to repeat run
16b's layout. The clone takes no later commit while the run goes on.

Flow
----

================================== ============================================
Stage                              Result
================================== ============================================
Synthesis                          running at the time of this record
================================== ============================================

Not yet run
-----------

Sign-off's extraction, the timing ECO, revision B's ECO, both sign-off
runs, the project's checks on the handed-over layout, the trace, the clock
figures of every corner and the views of both revisions.
