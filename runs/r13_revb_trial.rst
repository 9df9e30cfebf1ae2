Trial: revision B's ECO on run 13's layout
==========================================

``make revb-layout MEDANO_BUILD=build/revb/eco REVB_NETLIST=... FLOW_THREADS=4``
ran ``eco/revb/eco.tcl`` of commit ``8c22a11`` on a copy of run 13's routed
database. Run 13's RTL differs from today's in the issue loop and the tail
unit, but not in the sequencer or the loader, so the revision B netlist of
the trial is run 13's RTL with ``eco/revb/10-rtl.patch`` applied,
synthesized with run 13's flow settings. That keeps every register name of
the layout and lets the equivalence check prove the whole layout against
it. The changed registers are those of ``eco/revb/changed_registers.txt``:
11 sequencer registers whose next state depends on the new exit term, and
the five threshold flops ``u_loader/cfg_exit_exp``, which revision A's
synthesis removes.

How the change is built
-----------------------

``eco/revb/cones.tcl`` reads revision B's netlist and writes the fan-in
cones of the 16 registers up to registers, macros and ports: 213 cells over
83 edge nets. ``eco/revb/eco.tcl`` maps each edge net to the layout by the
register's name, or by its output net where synthesis numbered the
instance (the sequencer's one-hot state flops are ``_814_`` and ``_815_``
in run 13 and other numbers in the new netlist). A cone net is then taken
from the layout where a layout cell of the same function has the same
inputs (52 nets), where an exhaustive simulation of both over at most 20
inputs proves a layout net equal (5), or by name where a net of an
unchanged unit keeps its name (3, the FIFO read data). The other 134 cells
are copied and then mapped again for area by Yosys and ABC, which gives
105 cells. A SAT miter of revision B's cells against the layout's, cut at
the same registers and ports, then proves all 21 rewired register pins
equal before anything is placed:

::

   eco: 134 cells copied, 52 nets matched by structure, 5 proved equal by value, 3 taken by name, 21 register pins to connect
   eco: the copied logic maps to 105 cells for area, against 134 copied
   eco: 28 cells swept: u_seq/_702_ u_seq/_713_ ...
   eco: 21 register pins proved equal to revision B, over 79 inputs and 365 cells
   eco: 131 cells added, 0 cells moved, 28 removed

The miter was shown failing once. With the A1 and B1 inputs of one copied
``o21ai`` swapped after connection, the script stopped with ``FLW-0073``
(``Called with -verify and proof did fail``).

The five threshold flops are scan twins (``sg13g2_sdfrbpq``) named as in
revision B. They hang on the sequencer's clock leaves nearest the changed
registers, at most two on a leaf, the two slots that each sequencer leaf
keeps free (leaves 581, 585 and 592, now 6, 8 and 7 sinks). They join scan
chain 3 after ``u_seq/_814_``, ahead of ``u_seq/state[6]``, each on a net
of the scan enable tree with a free fanout slot. Chain 3 now holds 1,629
flops where the others hold 1,624 and 1,625 (``scripts/scan_netlist.tcl``
traces every chain to its ``scan_out`` on the edited database).

Causes and fixes
----------------

Five faults of the first versions were found on this layout.

The copied cells sat at the centres of what they connect, at the smallest
drive. The tail energy comes from ``u_tail`` near x = 1,600 um and the
sequencer's state sits near x = 3,250 um, so the exit term crossed 1.6 mm
twice through single-strength gates, with slews up to 3.9 ns. On placement
estimates the changed registers' inputs were 3.6 ns late. The ECO now
places the new cells by global placement with every other cell locked, sizes
them with ``repair_timing`` while every revision A cell and net is marked
untouchable, and puts an ``sg13g2_buf_8`` behind the 14 new drivers that
still ramp slower than 1 ns. The resizer cannot buffer there itself: it
stops with ``RSZ-3006`` on the untouchable loads.

The select of the threshold flops' load muxes is the loader's
configuration-take net, whose slew rose to 2.82 ns against the 2.51 ns
limit under the new long branch. New loads on such a net now sit behind a
buffer beside its driver.

The first routed trial put 35 diodes on 20 nets in its antenna round,
among them the nets that run 13 left over the ratio, which took the cell
count to 178. The repair's diodes on revision A's nets are now taken out
again, and only the change's nets are checked (``check_antennas -net``).

The first routed trial joined the new flops' scan enables to the
``scan_en`` port's own net, past its port buffer, since the search for a
free fanout slot took the port net for one more net of the tree. A port's
net now keeps its buffer as its only load.

Sign-off's netlist writer refused the first database, since a fanout
buffer and its net had the same name (``Cannot add cell `\revb_split_'
because a signal with the same name was already created``). New names are
now checked against both cells and nets.

Figures
-------

Timing is the flow's, on placement estimates of every net (the routed nets
of revision A are estimated too), in the flow's mode with ``scan_en`` free.

======================================== ================ ================
Figure                                   First version    Committed script
======================================== ================ ================
Cells copied, cells after area mapping   134, none        134, 105
Cells added, moved, removed (pre-route)  143, 0, 28       131, 0, 28
Worst setup through the change, slow     -3.61 ns         +2.27 ns
Worst hold through the change, fast      not run          +0.22 ns
New slew misses, slow                    6 pins           none
======================================== ================ ================

Sign-off on the edited database before routing, with ``-D build`` and
``-D netlist`` pointing at the trial's files:

::

   PASS  frozen       6 of 6 items passed, 572 s
   figures: cells_added=131 cells_removed=28 cells_resized=0 cells_moved=0 nets_rerouted=122
   PASS  equiv        6 of 6 items passed, 100 s
           pass registers: 12332 of 12332 registers' next states proved equal to the synthesised netlist
   PASS  structure    6 of 6 items passed, 72 s
   PASS  crossings    7 of 7 items passed, 176 s

The 28 removed cells are the sequencer's old next-state gates, which
``[frozen] except`` in ``signoff/medano_b.toml`` names as ``u_seq.*``.

Routing
-------

The script took 86 minutes on four threads, at 14.3 GB at its peak, and the
final report and the stream 8 minutes more. Only the 94 touched nets that
had wires were taken up, besides the new cells' own nets.

============================= ============= =================================== ==========
Route                         Pin access    Violations by pass                  Passes
============================= ============= =================================== ==========
After the edit                15 min        1,225, 224, 213, 2, 0               19 min
Antenna round (8 diodes)      19 min        609, 43, 18, 0                      21 min
============================= ============= =================================== ==========

::

   eco: 5 of the change's nets over the antenna ratio after detailed routing: fanout_tree_net_2365 {smp_rd_data\[17\]} {smp_rd_data\[15\]} net23729 revb_buffer_net_4
   eco: antenna round 1 keeps 8 diodes on the change's nets and takes out 11 on revision A's
   eco: 0 of the change's nets over the antenna ratio after antenna round 1
   eco: done, 139 cells added, 0 moved, 28 removed, 0 of the change's nets over the antenna ratio

The flagged nets are the loader's read data and configuration-take tree and
a scan enable net, which gained long branches to the threshold flops' muxes,
and one new buffered net.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/medano_b.toml --only
frozen,equiv,structure,placement,routing,antenna,timing,goals --out
build/revb/signoff_trial -D build=build/revb/eco -D netlist=... -j 2`` took
83 minutes and ended SIGNOFF FAIL on antenna, slack, electrical and goals:

::

   PASS  frozen       6 of 6 items passed, 563 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  routing      6 of 6 items passed, 4161 s
           pass rules: 0 violations
   FAIL  antenna      0 of 1 items passed, 469 s
   FAIL  slack        36 of 39 items passed, 3936 s
           fail setup/func/slow_1p08V_125C: -1.0176 ns (at least 0), u_xform/lane[1].u_lane/... to u_xform/lane[1].u_lane/imag_sum[27]$_DFF_P_/D; 122 of 25713 endpoints miss, by 27.22 ns in all
   ERROR goals        3 of 5 items passed, 0 s
           pass cells_added: 131 (at most 150)
           pass cells_moved: 0 (at most 300)

Structure, placement, parasitics, corners, clocks, sdc, constrained and
exceptions pass as well. Every miss is revision A's own:

====================================== ======================== ========================
Figure                                 Run 13 sign-off          Revision B trial
====================================== ======================== ========================
func setup, slow corner                -1.082 ns, 114 endpoints -1.018 ns, 122 endpoints
func setup TNS, slow corner            -27.18 ns                -27.22 ns
Hold, fast corner, both modes          -0.012 ns, 1 endpoint    -0.012 ns, 2 endpoints
Pins over the slew limit, slow         6                        6
Pins over 300 fF, slow, typical, fast  10, 3, 0                 10, 3, 0
Nets over the antenna ratio            9                        4, all among run 13's 9
clk port skew, clock slew              0.326 ns, 97 ps          0.363 ns, 97 ps
Cells added, moved (frozen)            none                     131, 0
====================================== ======================== ========================

The setup misses are in the lanes' accumulators and the hold miss is the
weight unit's scan input of run 13. No pin of the change is over a limit.
Timed in the flow's mode on sign-off's extraction of the routed layout,
the paths through the change have +3.55 ns of setup slack at the slow
corner (``u_seq/holds_is`` from ``cfg_exit_exp[4]``) and +0.22 ns of hold
at the fast corner (the scan input of ``cfg_exit_exp[0]``). The frozen
check counts 131 cells added. The script's own count of 139 includes the 8
diodes, which the check does not count. The goals check's error is the
bench figures, which a layout run does not measure.

Not run or open
---------------

- DRC, LVS, grid, macros, power and IR drop were not run on the trial's GDS
  and database.
- The rtl, bench, gate simulation, coverage and mutant checks were not run.
  The trial's netlist is run 13's RTL with the patch, not today's RTL, so
  equivalence here proves the ECO and not revision B's RTL.
- ``make check-scan-shift`` on the edited database shifts its pattern
  through all eight chains, but fails its own split rule, since chain 3 now
  holds 1,629 flops against 1,624 to 1,625. ``make check-leaves`` fails as
  expected with two free slots a leaf (leaves 585 and 592 hold 8 and 7
  sinks) and passes with ``CHECK_FREE_SLOTS=0``, the kit's limit of 8.
  Both checks need a revision B setting that they do not have yet.
- ``make revb-eco`` itself did not run: the trial called ``make
  revb-layout`` with ``REVB_NETLIST`` set to the trial's netlist, so
  ``make revb-synth`` was not part of it.
- The area mapping and the sizing were added after the routed trial of the
  first version, and the trial above is the only route of them.
