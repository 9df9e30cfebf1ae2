Run 16: make signoff with the ECO stages
========================================

Run 16 is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=4`` in a fresh clone,
started at commit ``1e1469a``. It is the first whole run with the placed
clock trunk and spines (``2edba3a``), the timing and antenna ECO as a stage
on the routed layout, and revision B's ECO as a stage after it. The clone
took later commits that left the inputs of its finished stages unchanged,
which ``scripts/stage.py`` checks by content: it stopped once at the
extraction stage, whose folder a clean checkout lacked (fixed in
``12b259d``), and once at the end of a session during the ECO. Its ECO and
revision B stages ran with commit ``78fa09c`` and its sign-off with
``15f1620``, whose pending rows follow the ECO layout's timing.

.. image:: r16_route.png

The picture is the routed layout before the ECO (``scripts/place_image.tcl``
with ``PLACE_VIEW=route``).

Flow
----

================================== ============================================
Stage                              Result
================================== ============================================
Synthesis                          6 min
Placement                          33 min; WNS -1.134 ns, TNS -41.2 ns, as in
                                   run 14
Clock tree and its repair          18 min; trunk and spines by placed buffers;
                                   2,333 hold buffers; setup -0.523 ns, TNS
                                   -2.4 ns, hold +0.045 ns (flow mode)
Global routing and its repair      17 min; no overflow, 17,555,868 um; setup
                                   -0.741 ns before the repair, -0.204 ns and
                                   TNS -0.7 ns after it, hold +0.048 ns
Detailed routing                   62,704, 20,652, 17,678, 258, 0 violations
Antenna repair, three rounds       80 nets over the ratio, then 8, 1 and 1;
                                   each round routed again to 0 violations
Whole route step                   2 h 43 min
Fill, final report, stream         7 min; 4 h 6 min from the start
Sign-off's extraction              32 min (``make extract``)
================================== ============================================

The placed WNS misses the -0.5 ns placement target as run 14's did: the
placement is run 14's, at the same commit inputs, and its worst path is the
fan-out of lane 2's coefficient multiplier (runs/r14_route.rst). The repairs
after the tree and on the global routes take it in.

Clock tree
----------

The project's clock-tree check on the routed layout, with sign-off's slow
extraction (``make check-clock-tree`` on the layout before the ECO, which
keeps the tree):

::

   clock_tree: info  clk earliest 2.676 ns at u_xform/lane[0].u_lane/g_slot[4].next_word[29]$_DFF_P_/CLK
   clock_tree: info  clk latest 3.126 ns at u_slicer/partial_carry[9]$_DFF_P_/CLK
   clock_tree: pass  clk skew 0.449 ns over 11333 flops at the slow corner is at most 0.5 ns
   clock_tree: pass  clk mean insertion 2.916 ns at the slow corner is at most 3.0 ns
   clock_tree: info  clk reaches 24 macro clock pins from 1.653 to 2.209 ns, 0.708 to 1.264 ns ahead of the flops' mean
   clock_tree: pass  link_clk skew 0.058 ns over 954 flops at the slow corner is at most 0.5 ns
   clock_tree: pass  link_clk mean insertion 2.000 ns at the slow corner is at most 3.0 ns

Run 14's stock tree gave 0.868 ns and 3.635 ns on the same extraction.

The same check on the timing ECO's layout, the one handed over, with the
sign-off run's own slow extraction, run by hand after the sign-off (run 16
was stopped before its own checks reached it): spread 0.449 ns, mean
insertion 2.917 ns, both passing.

Timing ECO
----------

``make eco`` (1 h 19 min) read sign-off's extraction of both corners. Its
figures are the flow's, in its mode with ``scan_en`` free:

::

   figures eco_start: setup WNS -0.080 ns, hold WNS -0.033 ns
   [INFO RSZ-0038] Inserted 17 buffers in 33 nets.
   eco: bank slew at u_wa3/u_macro/A_ADDR[9], u_wa_steer/_215_ sg13g2_inv_1 to sg13g2_inv_4
   eco: bank slew at u_is0/u_macro/A_DIN[11], sg13g2_buf_8 after u_is_steer/_1334_ (sg13g2_nor2_2) on u_is_steer/_0484_
   [INFO RSZ-0032] Inserted 24 hold buffers.
   figures eco_repair: setup WNS 0.055 ns, hold WNS 0.050 ns
   eco: 47 cells added, resized or moved; wires of 53 of 97 nets taken up; 97 signal nets without wires
   eco: 5 nets over the antenna ratio after detailed routing
   eco: 2 nets over the antenna ratio after antenna round 1
   eco: 0 nets over the antenna ratio after antenna round 2
   figures eco_end: setup WNS 0.291 ns, hold WNS 0.010 ns

The sizing pass took setup to +0.019 ns and the pass that may buffer to
+0.055 ns, on lane 1's and lane 2's accumulators. ``eco_end`` is timed on
the flow's own extraction of the routed change.

Revision B ECO
--------------

``make revb-eco`` (1 h 3 min) on the timing ECO's layout:

::

   eco: 5 new registers: {u_loader/cfg_exit_exp\[0\]$_DFFE_PP_} ... {u_loader/cfg_exit_exp\[4\]$_DFFE_PP_}
   eco: u_loader/cfg_exit_exp\[1\]$_DFFE_PP_ on clock leaf clknet_5_23__leaf_clock_trunk_34_net, now 8 sinks
   eco: chain u_seq/_815_ -> 5 new registers -> u_seq/_814_
   eco: 21 register pins proved equal to revision B, over 79 inputs and 365 cells
   eco: 132 cells added, 0 cells moved, 27 removed
   eco: done, 135 cells added, 0 moved, 27 removed, 0 of the change's nets over the antenna ratio

The five flops sit on three sequencer leaves, which reach 7 and 8 sinks,
within the kit's fanout limit of 8 that revision B's leaf check holds.

Sign-off
--------

``signoff run signoff/medano.toml -D layout=eco -j 4 --record`` judged the
timing ECO's layout alone on the machine, as ``make signoff`` now runs it,
from 22:27 to 01:29, 10,840 s, the static drop last. Its verdict:

::

   SIGNOFF OPEN medano (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but electrical, which is open under its row:

::

   PASS  rtl          7 of 7 items passed, 5471 s
   OPEN  electrical   17 of 19 items passed, 6492 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_is_steer/_1216_/A 2.64 ns (at most 2.507), u_is_steer/_1214_/Y 2.608 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_is_steer/_1216_/A 2.64 ns (at most 2.507), u_is_steer/_1214_/Y 2.608 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 6508 s
   PASS  drc          3 of 3 items passed, 4797 s
   PASS  lvs          11 of 11 items passed, 6896 s
   PASS  ir           2 of 2 items passed, 10840 s

Power in the workload at the typical corner was 155.5 mW (run 14: 156.3
mW), the static drop 1.47 mV or 0.12% on the worse rail with the feed of
signoff/power_sources.toml, and the size check counted 153,429 logic cells.
The command wrote its figures to runs/signoff.csv (``--record``).

====================================== ======================== ========================
Figure                                 Run 14                   Run 16
====================================== ======================== ========================
func setup, slow corner                -0.153 ns, 3 endpoints   +0.296 ns
func setup, typical corner             +2.79 ns                 +2.71 ns
Hold, fast corner, both modes          -0.017 ns, 2 endpoints   +0.016 ns
Hold, typical and slow                 +0.065, +0.22 ns         +0.143, +0.227 ns
Pins over the slew limit, slow         2 (bank inputs)          2 (one net)
Pins over 300 fF, slow, typical, fast  0, 0, 0                  0, 0, 0
Nets over the antenna ratio            0                        0
rtl                                    fail (2,319 registers)   pass
clk spread, mean insertion (slow)      0.868, 3.635 ns          0.449, 2.916 ns
====================================== ======================== ========================

The worst setup path runs from lane 2's coefficient copy register to its
accumulator output, ``coef_copy[63]`` to ``out_data[2]``. The worst hold
path at the fast corner is a link_clk word of the channel receiver's FIFO
(``capture_data[43]`` to ``words[3][43]``).

Cause and fix of the open slew
------------------------------

Both pins are on one net, ``u_is_steer/_0404_``. The in-store steering's
``_1214_``, a nor2_2 at (2,866, 1,444) um, drives one nand2 input at
(1,836, 1,342) um, 1,030 um of wire with 400 fF:

::

   Net u_is_steer/_0404_
    Wire capacitance: 0.400
   Driver pins
    u_is_steer/_1214_/Y output (sg13g2_nor2_2) (2868, 1446)
   Load pins
    u_is_steer/_1216_/A input (sg13g2_nand2_2) 0.004-0.006 (1838, 1344)

The net was over the limit on the routed layout before the ECO (2.643 ns on
the same extraction), and the ECO's repair_design, which judges each net by
its own estimate of the wire, passed it by. The kit has no stronger nor2.
Commit ``9dd8dce`` adds a step after repair_design and the bank-pin step:
every net that sign-off's extraction still puts over a slew limit gets a
stronger cell of the same function, or a buf_8 beside its driver where
there is none. A trial of the ECO's repair steps on run 16's routed layout,
with its extraction (``global_route -start_incremental``, the estimate,
``repair_design`` and both slew steps, timed on sign-off's slow
extraction), left no pin over a slew limit:

::

   eco: slew on u_is_steer/_0404_, sg13g2_buf_8 beside u_is_steer/_1214_ (sg13g2_nor2_2) on u_is_steer/_0404_
   eco: 1 other nets over a slew limit, 0 drivers sized up and 1 buffers added beside them

This is the third fix of the slew class: the fitted wire values
(``7c9cb23``) took run 13's six slews and ten capacitance misses, the
bank-pin step (``39c01c4``) run 14's two bank inputs, and this step the last
net. It has not been judged by a sign-off run yet.

Run 16b
-------

Run 16b is a clone at ``915d8ed`` given run 16's results and stamps up to
the extraction, whose inputs that commit leaves unchanged
(``scripts/stage.py`` reran none of them). Its ECO stage took the same
repairs as run 16's and the new slew step, with 48 cells added, resized or
moved and setup +0.279 ns, hold +0.010 ns at its end in the flow's view.
Its revision B stage then added 135 cells, moved none and removed 27, as
in run 16, with no antenna left on the change's nets. Both stages are
stamped; its sign-off of both revisions is the next step.

Machine
-------

Run 16b's ECO ran beside run 16's sign-off. While the sign-off's DRC decks
ran, the two used 47.4 GB of the 48 GB (the sign-off command 14.8 GB, its
three DRC processes 18.5 GB, the ECO's router 13.4 GB), and nothing was
killed. Two sign-off runs side by side would not fit.

Not run
-------

Run 16 was stopped after its sign-off, before its project checks, trace,
clock figures at every corner, revision B's sign-off and the views, since
run 16b replaces both ECO layouts. The kit's extra DRC rules were left out,
as in every run here.
