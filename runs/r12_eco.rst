ECO on run 12's layout: the incremental route converges
=======================================================

``make eco FLOW_THREADS=4`` ran on run 12's final database (commit d1c68e9
plus the changes below), with run 12's sign-off extraction of the slow and
fast corners copied into ``build/signoff/medano/parasitics``. It repaired
slew, capacitance, setup and hold, routed the changed nets again, repaired
antennas, filled the rows and wrote ``6_1_fill.odb``, then the final report
and GDS of the variant ``eco``.

Why run 10's ECO did not converge
---------------------------------

The ECO extracted the layout at its start (``extract_parasitics``) to time
it. Extraction rewrites the stored wire of every net in wire order: on run
12's database all 192,418 wired nets changed their encoding and were marked
ordered; in a sample of 13 nets the shapes stayed, split at their
junctions. The detailed router
then reads the rewritten wires back wrongly. Run 09's ECO stopped on 77 bank
nets with ``DRT-1010`` (non-orthogonal wire), so the script took up the
wires of every bank and port net as well, and run 10 then read the rest
without an error but with broken shapes. The router's first passes keep
every net that has wires, so those shapes stood as violations:

::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Min Area             0      0 424580      0  57489      0  39498      0    804
   Short                0      1  82300      5 887053      2 161405      1 396794

The same steps on the flow's small example design (gcd on this kit) show
the same fault. Routed again unchanged in a new session, it has 25
violations in the first pass. After extraction the router stops with
``DRT-1010`` on six port nets. With the port nets' wires taken up, it has
28 violations without extraction and 1,371 with it, mostly Metal2 minimum
area (614) and Metal3 shorts (462). ``check_antennas`` leaves the wires as
they are.

Fix
---

``flow/eco.tcl`` no longer extracts before routing. It reads sign-off's own
extraction of each corner (``read_spef -corner``), which is what sign-off
times. Sign-off takes the escaped slashes out of the tree's names, so the
script gives those 4,292 cells and nets that form while it works and their
own names back before writing. The wires of the bank and port nets are
kept, and only the nets of new, resized or moved cells are routed again.
The layout is extracted for the end figures only after ``6_1_fill.odb`` is
written. The ECO also repairs slew and capacitance now, at margins of 20%,
and repairs antennas for up to three rounds. ``make eco`` fails when the
sign-off extraction is missing.

Repair
------

=============================== =============================================
Step                            Result
=============================== =============================================
Design rules (``repair_design``) 49 slew, 8 fanout and 176 capacitance misses
                                at the margins, 135 buffers on 210 nets, 17
                                cells resized
Setup, worst 1% (3 of 301)      2 cells resized, pins swapped on 4
Hold, both corners              120 endpoints, 85 buffers
Routed again                    245 cells added, resized or moved, 526 nets
=============================== =============================================

Detailed routing
----------------

================================ ============================ ============
Route                            Violations by pass           Time
================================ ============================ ============
Run 10's ECO                     2,144,255 in the first pass  stopped
This run, after the repair       8,104, 633, 439, 8, 0        40 min
Antenna round (41 diodes)        1,117, 127, 80, 0            35 min
================================ ============================ ============

Each route took 14 to 16 minutes of pin access on four threads before its
passes. 22 nets were over the antenna ratio after the first route and none
after one round. The script took 88 minutes, at 13.6 GB at its peak; the
final report took 4 minutes and the GDS 1.

Timing
------

The flow's mode leaves ``scan_en`` free, and the flow reads the kit's cell
library where sign-off reads the platform's older copy, so its figures
differ from sign-off's func mode: -1.636 ns against -1.349 ns on the same
extraction. The end figures come from the flow's own extraction, which
reads faster than sign-off's (likely because the platform's RC set-up gives
each via 2 ohms, where sign-off gives 20), so the base layout is timed the
same way for them.

======================================== ============ ========== ========== ==========
Figures, flow mode, slow setup, fast hold Setup WNS    Setup TNS  Hold WNS   Hold TNS
======================================== ============ ========== ========== ==========
Base, sign-off extraction                -1.636       -126.0     -0.088     -1.0
After the repair, changed nets estimated -1.423       -107.4     +0.030     0.0
Base, flow's extraction                  -1.004       -24.8      -0.083     -0.7
ECO, flow's extraction                   -0.974       -23.8      -0.017     -0.0
======================================== ============ ========== ========== ==========

Sign-off timing
---------------

``signoff run signoff/medano.toml -D layout=eco --only timing -j 2`` judged
the ECO's layout with its own extraction. Against run 12's sign-off:

======================================== ================ ================
Sign-off figure                          Run 12           ECO
======================================== ================ ================
func setup, slow                         -1.349 ns, 188   -1.051 ns, 163
                                         endpoints,       endpoints,
                                         -49.5 ns         -40.9 ns
func hold, fast                          -0.014 ns (3)    +0.011 ns
func hold, slow                          +0.199 ns        +0.212 ns
Pins over 300 fF, slow, typical, fast    24, 10, 2        4, 2, 1
Pins over the slew limit, slow           16               9
======================================== ================ ================

Shift mode meets setup and hold at every corner (+0.761 ns setup at the
slow corner, +0.011 ns hold at the fast). The only slack miss left is func
setup at the slow corner, in the lanes' accumulators
(``u_xform/lane[2].u_lane/imag_sum[27]``).

The clocks group stays open as in run 12, since the ECO leaves the tree
alone (link_clk port skew 0.762 ns at the slow corner, clock slew 216 ps
at 5 pins at the typical corner), and the sdc, constrained, exceptions,
corners and parasitics groups pass. The run took 34 minutes on two cores
and ended SIGNOFF PARTIAL, as ``--only`` makes it.

The four pins still over 300 fF were over in run 12 too (``u_is1`` read
data bits 41, 56 and 59 and ``u_is_steer/_1454_``), and bit 56 rose from
321 to 437 fF. The repair judged the nets that it buffered on placement
estimates, and on the bank read buses run 11 found twice the estimated
wire capacitance once extracted, so a margin of 20% does not cover them.
That cause is likely but was not shown.

Not checked
-----------

The script's commands ran as committed, but its comments were edited while
it ran, and the interpreter, which reads the script as it goes, stopped on
the last line after printing the end figures. The database had been
written, and the final report and GDS steps of ``make eco`` were then run by
hand (``do-6_report``, ``do-gds``). No whole ``make eco`` of the committed
script has run since. The other sign-off groups were not run on this layout.
