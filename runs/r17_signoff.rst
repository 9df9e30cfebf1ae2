Run 17: make signoff from a clean clone
=======================================

Run 17 is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=4`` in a clean clone
of commit ``7c456ae``, started at 09:24 UTC on an empty build folder. Run
16b's build, which held revision A's signed-off layout and revision B's
ECO, was lost with the machine that held it, before revision B's sign-off
had finished. The inputs of every flow stage are those of runs 16 and 16b
and the thread count is the same, so the flow is expected to repeat run
16b's layout. The clone takes no later commit while the run goes on.

.. image:: r16b_route.png

The picture is run 16b's, since ``scripts/place_image.tcl`` with
``PLACE_VIEW=route`` on run 17's handed-over layout (``eco/6_final.odb``)
gives the same file, byte for byte.

Flow
----

================================== ============================================
Stage                              Result
================================== ============================================
Synthesis                          4 min
Floorplan                          1 min
Placement                          20 min
Clock tree and its repair          8 min; setup -0.523 ns, TNS -2.4 ns, hold
                                   +0.045 ns (flow mode), as in run 16
Global routing and its repair      8 min; no overflow; setup -0.741 ns before
                                   the repair, -0.204 ns and TNS -0.7 ns after
                                   it, hold +0.048 ns, as in run 16
Detailed routing                   62,704, 20,652, 17,678, 258, 0 violations,
                                   as in run 16
Antenna repair, three rounds       80 nets over the ratio, then 8, 1 and 1;
                                   each round routed again to 0 violations
Whole route step                   1 h 19 min
Fill, final report, stream         3 min; 2 h 2 min from the start
================================== ============================================

Every figure above equals run 16's, so the flow repeats at eight threads on
this machine, which runs it in half of run 16's time.

ECO stages
----------

Sign-off's extraction took 16 min. The timing and antenna ECO (43 min) gave
the same change as in run 16b, line for line:

::

   figures eco_start: setup WNS -0.080 ns, hold WNS -0.033 ns
   figures eco_repair: setup WNS 0.055 ns, hold WNS 0.050 ns
   eco: 48 cells added, resized or moved; wires of 54 of 99 nets taken up; 99 signal nets without wires
   eco: 5 nets over the antenna ratio after detailed routing
   eco: 2 nets over the antenna ratio after antenna round 1
   eco: 0 nets over the antenna ratio after antenna round 2
   figures eco_end: setup WNS 0.279 ns, hold WNS 0.010 ns

Revision B's ECO (35 min) ran beside revision A's sign-off, since neither
reads what the other writes, and again gave run 16b's change:

::

   eco: 21 register pins proved equal to revision B, over 79 inputs and 365 cells
   eco: done, 135 cells added, 0 moved, 27 removed, 0 of the change's nets over the antenna ratio

To run the two side by side, ``make signoff`` was stopped once the ECO
stage had its stamp, and the stage ``signoff`` (``scripts/stage.py
signoff`` with the command line of ``make signoff``) and ``make stages``
were started together. The first start of the sign-off stage was stopped
after five minutes, because the clone's folder lacked the locked limits
that the lock check compares with, and the check found nothing to compare.
It was started again with them in place.

Revision B's sign-off was then started beside revision A's, once its ECO
and revision A's rtl check had ended. A memory guard stopped it after four
minutes, when less than 4 GB was free: revision A's DRC and LVS decks and
the command itself held about 33 GB. It runs after revision A's.

Revision A's sign-off
---------------------

``signoff run signoff/medano.toml -D layout=eco -j 4 --record``, as the
stage ``signoff``, from 12:29 to 13:46 (4,583 s, the static drop last),
beside revision B's ECO for its first 30 minutes:

::

   PASS  rtl          7 of 7 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 2929 s
   PASS  lvs          11 of 11 items passed, 3709 s
   PASS  routing      6 of 6 items passed, 4401 s
   PASS  ir           2 of 2 items passed, 4583 s
   SIGNOFF PASS medano: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 16b's, and the record that it wrote equals the
committed runs/signoff.csv:

::

   pass setup/func/slow_1p08V_125C 0.28257 ns (at least 0), u_xform/lane[2].u_lane/coef_copy[63]$_DFF_P_/Q to u_xform/lane[2].u_lane/out_data[2]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C 0.015667 ns (at least 0), u_chn_rx/capture_data[43]$_DFF_P_/Q to u_chn_rx/u_fifo/words[3][43]$_DFFE_PP_/D
   pass slew/func/slow_1p08V_125C 0 pins over; worst u_is0/u_macro/A_DIN[12] 0.5101 ns (at most 0.5952)
   pass drop/VDD 0.12283 % (at most 2), 1.47 mV at clock_balance_89 (3460.08, 892.587)
   pass total 155.5 mW on the run case=workload, mode func, corner typ_1p20V_25C

Project checks on the handed-over layout
----------------------------------------

After revision A's sign-off, the project's checks, the trace and the clock
figures ran on the timing ECO's layout with sign-off's slow extraction, as
``make signoff`` runs them (``make -k -j 2 signoff-checks trace``, then
``make clock-corners``), from 13:47 to 13:59. Every check passed:

::

   scan_shift: all 8 chains passed
   reset_x: all passed
   check: pass  starting utilization 52.71% (macros 4224907 um2, synthesized cells 1991368 um2, core of CORE_AREA) is 52% within 1 point
   clock_tree: pass  clk skew 0.449 ns over 11333 flops at the slow corner is at most 0.5 ns
   clock_tree: pass  clk mean insertion 2.916 ns at the slow corner is at most 3.0 ns
   leaves: 161 sequencer registers on 56 leaves, at most 6 sinks a leaf
   trace: every transform matches the model
   trace: every revision B transform matches the model

The clock figures of the typical and fast corners were those of run 16b:
clk 0.294 and 0.253 ns of spread, 1.999 and 1.462 ns of mean insertion.

Views
-----

Revision A's views were written from the handed-over layout and revision
A's sign-off extraction, with ``make views
VIEW_RESULTS=build/medano/results/ihp-sg13g2/medano/eco`` (4 min):

::

   views: wrote medano_slow.lib and medano_slow.spef
   views: wrote medano.lef, medano.v and medano_func.sdc
   views: wrote medano_shift.sdc
   views: wrote medano_typ.lib and medano_typ.spef
   views: wrote medano_fast.lib and medano_fast.spef

The shift SDC holds both clocks at 40 ns with ``scan_en`` and
``test_mode`` set to 1 by case analysis.

Revision B's sign-off
---------------------

``signoff run signoff/medano_b.toml -j 4 --record --out
build/signoff/medano_b``, as the stage ``signoff_b``, from 13:47 to 15:00,
beside revision A's project checks and views for its first 20 minutes:

::

   PASS  frozen       6 of 6 items passed, 529 s
           note: clock_tree: frozen.except allows 5 changes
           note: placement: frozen.except allows 27 changes
   PASS  drc          3 of 3 items passed, 2208 s
   PASS  rtl          7 of 7 items passed, 2794 s
   PASS  lvs          11 of 11 items passed, 3075 s
   PASS  ir           2 of 2 items passed, 4300 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS medano_b: 30 passed; not applicable: rebuilt, levels, faults, record

::

   pass setup/func/slow_1p08V_125C 0.2728 ns (at least 0), u_xform/lane[2].u_lane/coef_copy[63]$_DFF_P_/Q to u_xform/lane[2].u_lane/out_data[2]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C 0.015667 ns (at least 0), u_chn_rx/capture_data[43]$_DFF_P_/Q to u_chn_rx/u_fifo/words[3][43]$_DFFE_PP_/D
   pass cells_added 132 (at most 150)
   pass cells_moved 0 (at most 300)

Its record added revision B's rows to runs/signoff.csv.

Revision B's checks
-------------------

``make revb-checks`` first failed on the outline check, which held the
clk scan chains within one flop of each other whatever bar the checks were
given. The ECO puts the five threshold flops into chain 3, so it holds
1,624 flops against 1,619 in the others, within the bar of 6 that the
scan shift check already applied to revision B. The outline check now
takes the same bar (``e11cbe8``), and the same layout fails it at 1 and
passes at 6:

::

   check: FAIL  chains 0 to 6 hold equal parts (1619 to 1624 flops, at most 1 apart)
   check: pass  chains 0 to 6 hold equal parts (1619 to 1624 flops, at most 6 apart)

With the clone pulled to ``e11cbe8``, whose stamps are unchanged,
``make revb-checks`` passed on revision B's layout from 15:07 to 15:16:

::

   scan_shift: all 8 chains passed
   reset_x: all passed
   check: pass  chains 0 to 6 hold equal parts (1619 to 1624 flops, at most 6 apart)
   clock_tree: pass  clk skew 0.449 ns over 11338 flops at the slow corner is at most 0.5 ns
   clock_tree: pass  clk mean insertion 2.917 ns at the slow corner is at most 3.0 ns
   leaves: pass
   signoff-checks: all passed

``make revb-views`` wrote revision B's views in 3 min.

Not run
-------

- The release runs (``make release``) of either revision.
- ``make signoff`` as one command to its end. After revision A's
  sign-off stage, the project's checks, the trace, the clock corners, the
  views and revision B's sign-off stage were started by hand, with the
  commands that ``make signoff`` runs, to overlap them. ``make -n signoff``
  at ``e11cbe8`` then keeps every stage and both verdicts by their stamps.
