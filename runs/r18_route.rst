Run 18: the current RTL from an empty build folder
==================================================

Run 18 builds the RTL with the standard's header generators and amplitude
and the new frame pairing rules (commit ``6e8091f``), which change the
tail remover, the PN generator, the loader and the top. It is ``make
stages FLOW_THREADS=8 SIGNOFF_CORES=4`` in a clean clone, started at 05:49
UTC on an empty build folder. The clone later took commits up to
``ccd814a``, which change the model, the vectors, the bench, the unit
tests, the proofs and revision B's bench patch, and no input of a flow
stage before revision B's ECO. The session's time did not allow the
sign-off command's full runs, so neither revision's layout is signed off
yet; the figures below are the flow's own and those of a sign-off run of
the timing groups alone.

.. image:: r18_route.png

The picture is the routed layout before the ECO (``scripts/place_image.tcl``
with ``PLACE_VIEW=route``).

Flow
----

================================== ============================================
Stage                              Result
================================== ============================================
Synthesis                          7 min
Floorplan                          2 min
Placement                          36 min; WNS -2.77 ns, TNS -333.5 ns
                                   after its repair, from the transform
                                   issue loop's data stage to lane 0's
                                   butterfly input (run 17: -1.134 ns)
Clock tree and its repair          14 min; setup -0.471 ns, TNS -5.2 ns, hold
                                   +0.044 ns (flow mode; run 17: -0.523 ns,
                                   -2.4 ns, +0.045 ns)
Global routing and its repair      18 min; no overflow, 17,902,425 um; setup
                                   -0.725 ns before the repair, -0.319 ns
                                   and TNS -0.9 ns after it, hold +0.050 ns
                                   (run 17: -0.741, -0.204, -0.7, +0.048)
Detailed routing                   64,129, 20,755, 17,724, 259, 5, 0
                                   violations
Antenna repair, two rounds         92 nets over the ratio, then 5 and 0; each
                                   round routed again to 0 violations
Whole route step                   2 h 26 min, 28 min of it beside the
                                   landing checks (``.ci/run``, with a
                                   placement of their own on eight threads)
Fill, final report, stream         5 min; 3 h 48 min from the start,
                                   design area 6,941,666 um2 at 59%
Sign-off's extraction              31 min
================================== ============================================

The placed figure is worse than run 17's, with a different worst path, and
the tree's repair takes it to run 17's level. The synthesized netlist
differs in the tail remover (two Booth multipliers in place of the shift
and add), the loader and the PN generator, and the placement follows from
the netlist, so a different placed worst path is no surprise. The
-0.5 ns placement target stays open.

Timing ECO
----------

``make eco`` read sign-off's extraction of both corners. Its figures are
the flow's, in its mode with ``scan_en`` free:

::

   figures eco_start: setup WNS -0.161 ns, hold WNS -0.034 ns
   eco: 1 bank inputs over their slew limit, 0 gates sized up and 1 buffers added ahead of them
   figures eco_repair: setup WNS 0.046 ns, hold WNS 0.050 ns
   eco: 61 cells added, resized or moved; wires of 60 of 116 nets taken up; 116 signal nets without wires
   eco: 4 nets over the antenna ratio after detailed routing
   eco: 0 nets over the antenna ratio after antenna round 1
   figures eco_end: setup WNS 0.367 ns, hold WNS -0.018 ns
   figures eco_end: setup TNS 0.0 ns, hold TNS -0.1 ns

The stage took 66 min. At its end the fast corner's hold shows link_clk at
-0.02 ns and clk at +0.06 ns; run 17's ECO ended at +0.010 ns hold. The
miss is in the flow's view after the ECO's route, and sign-off's own
extraction and timing have not judged it.

Revision B's ECO
----------------

Revision B's ECO on the timing ECO's layout (79 min, alone):

::

   eco: 21 register pins proved equal to revision B, over 79 inputs and 371 cells
   eco: 4 of the change's nets over the antenna ratio after detailed routing
   eco: 0 of the change's nets over the antenna ratio after antenna round 1
   eco: done, 138 cells added, 0 moved, 27 removed, 0 of the change's nets over the antenna ratio

Not run
-------

Neither sign-off run, the project's layout checks (scan shift, reset,
outline, clock tree, leaves), ``make clock-corners`` and the views were run
on run 18's layouts before the session ended. ``make signoff`` in the same
build keeps every stage above by its stamps and runs them next. The
landing checks passed on ``ccd814a`` (``.ci/run``, 1,682 s).
