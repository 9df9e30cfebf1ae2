Run 16b: make signoff with the ECO's net slew pass
==================================================

Run 16b is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=4`` in a clone
started at commit ``915d8ed``, whose stages from synthesis to sign-off's
extraction have the inputs of run 16's (``scripts/stage.py`` compared them
by content and kept run 16's results, copied with their stamps). Its timing
ECO ran with the net slew pass of ``9dd8dce``, and revision B's ECO on that
layout. The sign-off command ran as a stage of its own at commit
``ea635f1`` (the electrical row dropped in ``7a4a006``, the sign-off stages
added in ``25915fe`` to ``ea635f1``), alone on the machine.

.. image:: r16b_route.png

The picture is the timing ECO's layout, which ``make signoff`` hands over
(``scripts/place_image.tcl`` with ``PLACE_VIEW=route`` on
``eco/6_final.odb``). The routed layout before the ECO is run 16's
(runs/r16_route.png).

Timing ECO
----------

``make eco`` read sign-off's extraction of run 16's routed layout:

::

   figures eco_start: setup WNS -0.080 ns, hold WNS -0.033 ns
   [INFO RSZ-0038] Inserted 17 buffers in 33 nets.
   eco: bank slew at u_wa3/u_macro/A_ADDR[9], sized u_wa_steer/_215_ from sg13g2_inv_1 to sg13g2_inv_4
   eco: bank slew at u_is0/u_macro/A_DIN[11], sg13g2_buf_8 beside u_is_steer/_1334_ (sg13g2_nor2_2) on u_is_steer/_0484_
   eco: 2 bank inputs over their slew limit, 1 gates sized up and 1 buffers added ahead of them
   eco: slew on u_is_steer/_0404_, sg13g2_buf_8 beside u_is_steer/_1214_ (sg13g2_nor2_2) on u_is_steer/_0404_
   eco: 1 other nets over a slew limit, 0 drivers sized up and 1 buffers added beside them
   [INFO RSZ-0032] Inserted 24 hold buffers.
   figures eco_repair: setup WNS 0.055 ns, hold WNS 0.050 ns
   eco: 48 cells added, resized or moved; wires of 54 of 99 nets taken up; 99 signal nets without wires
   eco: 5 nets over the antenna ratio after detailed routing
   eco: 2 nets over the antenna ratio after antenna round 1
   eco: 0 nets over the antenna ratio after antenna round 2
   figures eco_end: setup WNS 0.279 ns, hold WNS 0.010 ns

The net slew pass read the sign-off extraction's slews after the flow's
own repair, which had passed the net by (report
``6_eco_net_slew.rpt`` of the ECO):

::

   u_is_steer/_1216_/A                     2.51    2.64   -0.14 (VIOLATED)
   u_is_steer/_1214_/Y                     2.51    2.61   -0.10 (VIOLATED)

Revision B's ECO on this layout gave the same change as in run 16:

::

   eco: 21 register pins proved equal to revision B, over 79 inputs and 365 cells
   eco: done, 135 cells added, 0 moved, 27 removed, 0 of the change's nets over the antenna ratio

Sign-off
--------

``signoff run signoff/medano.toml -D layout=eco -j 4 --record``, as the
stage ``signoff`` of ``make signoff``, from 02:42 to 06:10, the static drop
last (12,426 s):

::

   PASS  rtl          7 of 7 items passed, 6592 s
   PASS  electrical   19 of 19 items passed, 7019 s
   PASS  slack        39 of 39 items passed, 7044 s
   PASS  lvs          11 of 11 items passed, 8106 s
   PASS  drc          3 of 3 items passed, 8789 s
   PASS  ir           2 of 2 items passed, 12426 s
   SIGNOFF PASS medano: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The electrical items at the slow corner, where run 16 had its two pins:

::

   pass slew/func/slow_1p08V_125C 0 pins over; worst u_is0/u_macro/A_DIN[12] 0.5101 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_cs3/u_macro/A_DOUT[53] 17.59 fF (at most 64)
   pass fanout/func/slow_1p08V_125C 0 pins over; worst fanout27544/X 8 (at most 8), u_xform/u_issue/read_head[2]$_DFFE_PP_/Q 6 (at most 8)

====================================== ======================== ========================
Figure                                 Run 16                   Run 16b
====================================== ======================== ========================
Verdict                                SIGNOFF OPEN             SIGNOFF PASS
Pins over the slew limit, slow         2 (one net)              0
func setup, slow corner                +0.296 ns                +0.283 ns
func setup, typical corner             +2.71 ns                 +2.71 ns
Hold, fast corner, both modes          +0.016 ns                +0.016 ns
Hold, typical and slow                 +0.143, +0.227 ns        +0.143, +0.227 ns
shift setup, slow corner               +1.39 ns                 +1.77 ns
Power, workload, typical               155.5 mW                 155.5 mW
Static drop, worse rail                1.47 mV, 0.12%           1.47 mV, 0.12%
Logic cells (size check)               153,429                  153,429
Sign-off time                          10,840 s                 12,426 s
====================================== ======================== ========================

The slow corner's worst func path is the same, lane 2's coefficient copy
to its accumulator output (``coef_copy[63]`` to ``out_data[2]``), 13 ps
less than in run 16, whose ECO had one net slew buffer fewer. The worst hold is
the channel receiver's FIFO word ``words[3][43]`` at the fast corner. The
command wrote its figures to runs/signoff.csv (``--record``).
