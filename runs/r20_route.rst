Run 20: run 18's layout again from an empty build folder
=========================================================

The machine and its build folder were replaced after run 19, and run 20
builds the layout again from committed files: ``make stages
FLOW_THREADS=8 SIGNOFF_CORES=4`` at ``b429ce2``, started at 17:35 UTC on
an empty build folder. The flow inputs equal run 18's, and the thread
count is the same. The flow's figures below are set against run 18's to
show whether the stages repeat that layout exactly, in which case run
19's sign-off of revision A judged this layout too.

Flow
----

================================== ============================================
Stage                              Run 20 (run 18)
================================== ============================================
Synthesis                          6 min (7 min)
Floorplan                          3 min (2 min)
Placement                          29 min (36 min); WNS -2.77 ns, TNS
                                   -333.45 ns after its repair
                                   (reports/.../3_detailed_place.rpt), as
                                   run 18
Clock tree and its repair          15 min (14 min); setup -0.471 ns, TNS
                                   -5.2 ns, hold +0.044 ns, as run 18
Global routing and its repair      18 min (18 min); no overflow, 17,902,425
                                   um, as run 18
Detailed routing and two antenna   2 h 32 min (2 h 26 min, 28 min of it
rounds                             beside the landing checks); 64,129,
                                   20,755, 17,724, 259, 5, 0 violations; 92
                                   nets over the antenna ratio, then 5, then
                                   0, each round routed again to 0
                                   violations, as run 18
Fill, final report, stream         6 min (5 min)
Sign-off's extraction              about 30 min
Timing ECO and its hold round      about 3 h, beside the trial below;
                                   eco_start setup -0.161 ns, hold -0.034
                                   ns; eco_repair +0.046 and +0.050 ns;
                                   eco_end +0.367 and -0.018 ns, each as
                                   run 18; after the hold round +0.367 and
                                   +0.059 ns in the flow's view
Revision B's ECO                   started at about 23:40; the session
                                   ended before it did

================================== ============================================

The rtl check beside the mutants check
--------------------------------------

Run 19's whole run turned its rtl check to the second reading about a
minute after the mutants check ended (runs/r19_signoff.rst). To see
whether the mutants check running beside it causes the turn, the rtl check
ran on run 20's synthesized netlist, a copy of ``base/1_synth.odb`` as the
layout variant ``t_synth``, once alone and once beside the mutants check.
The two runs started at 17:41 UTC, side by side with each other and with
the flow's placement on eight threads:

::

   signoff run signoff/medano.toml --only rtl -D layout=t_synth -j 2 --out build/signoff/x_rtl
   PASS  rtl          7 of 7 items passed, 805 s
           note: not a full proof: 23 of 42538 compare points rest on 20000 random cycles

   signoff run signoff/medano.toml --only rtl,mutants -D layout=t_synth -j 4 --out build/signoff/x_rtl_mut
   PASS  mutants      2 of 2 items passed, 820 s
   PASS  rtl          7 of 7 items passed, 970 s
           note: not a full proof: 23 of 42538 compare points rest on 20000 random cycles

Both runs passed through the same steps, with the second about three
minutes behind. Neither turned to a second reading.

The command's ``-j`` bounds the tools that run at once across all checks,
not the checks: a third run with ``-j 1``, from 18:31, shows the rtl
check's steps taking turns with the mutants check's simulations, and
each check took about three times as long as alone:

::

   signoff run signoff/medano.toml --only rtl,mutants -D layout=t_synth -j 1 --out build/signoff/x_rtl_mut_j1
   PASS  mutants      2 of 2 items passed, 2556 s
   PASS  rtl          7 of 7 items passed, 2826 s

In a whole run with ``-j 4``, the rtl check's steps therefore wait behind
the other checks' tools, which may explain why its first reading ran for
more than 70 minutes in whole runs against 16 to 21 minutes alone. That
is an inference from these runs and has not been shown. Waiting for 47
minutes did not make the check turn here. The mutants check beside the
rtl check does not cause the turn on this netlist, and the cause of the
turn in whole runs is still unknown.

The rtl check beside the DRC decks
----------------------------------

A fourth trial ran the rtl check on run 20's routed layout before the ECO
(``-D layout=base``) beside the drc and lvs checks with two tool slots,
from 21:26 to 23:22 UTC:

::

   signoff run signoff/medano.toml --only rtl,lvs,drc -D layout=base -j 2 --out build/signoff/x_rtl_lvs
   PASS  lvs          11 of 11 items passed, 6311 s
   PASS  drc          3 of 3 items passed, 6446 s
   OPEN  rtl          3 of 6 items passed, 6920 s
           fail outputs: 1 of 28 outputs differ from the RTL: s_sym_valid
           fail registers: 2282 of 12303 registers' next states differ from the RTL
           fail macros: 419 of 4816 macro inputs differ from the RTL

From 21:57 the two DRC decks held both slots, and the rtl check's next
ABC step waited with its command written and no log. When the check got
a slot again, it had turned to the second reading (read_slang-optimised)
and failed as in the whole runs. During the run the command's own Python
process used about one core, spread over one thread per check.

This is the whole runs' failure, reproduced in under two hours with three
checks. The check's result depends on how long its steps wait behind
other checks' tools in the command's shared ``-j`` pool. The same layouts
pass it alone. The fault is the command's, and signoff/pending keeps the
``tool:`` rows. Not tried yet: a whole run with more slots than the
long-running tools of that run, which this result suggests may pass.
