Run 11: repair on the global routes
===================================

Run 11 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit
c1a0ec5. Its RTL is run 10's (the freeze, 7e02fd7). The flow adds, against
run 10:

- a repair on global-route parasitics before detailed routing
  (``flow/route_repair.tcl``): design rules, then hold only, at a hold margin
  of 0.05 ns, with the changed nets routed again incrementally;
- the scan port buffers named without brackets (``scan_in_3_buffer``), since
  run 10's sign-off extraction escaped the brackets and its timer then
  matched none of their pins;
- the stock antenna repair after detailed routing;
- the sign-off command bounded to four cores.

.. image:: r11_route.png

Synthesis to global route
-------------------------

Synthesis, placement and the tree gave run 10's figures to the picosecond
(tree repaired: -0.94 ns in the flow's mode, clk group -0.63 ns, hold
+0.027 ns after the same hold cells).
Global routing ended without overflow in 15.6 minutes.

Repair on the global routes
---------------------------

On global-route parasitics, at the start of the detailed-route stage:

===================== ============== ============== ===================
Figure                Before repair  After repair   Notes
===================== ============== ============== ===================
Setup WNS (slow)      -1.186 ns      -1.186 ns      TNS -179.1, -178.5
Hold WNS              -0.072 ns      -0.021 ns      fast corner
Slew, fanout misses   92, 6          0              27 resized, 32 buffers
Hold endpoints        112            1              u_slicer/slicer_done SCD
===================== ============== ============== ===================

The last hold endpoint could not be repaired without a setup miss
(RSZ-0064). The 262 changed nets were routed again without overflow. The
step took 7 minutes (433 s), on run 10's global route as on run 11's.

Detailed routing
----------------

The router ended its fifth pass without violation (58,917, 18,391, 15,618,
239, 0), in 61 minutes on eight threads, 13.5 GB at peak. The stock antenna
repair then stopped with DPL-0036: the rows are filled before detailed
routing, so its diodes found no room, and the stage ended without writing
its database.

Commit 25635c2 moves that repair into ``flow/route_antenna.tcl``, which
writes the routed database, takes the fill out, repairs, routes the diodes
and fills again. The stage was run again in the same clone from the stored
global route, after pulling that commit (and 8213262, which changes only
the sign-off configuration). To leave time for sign-off, the hook was
stopped once it had written the routed database, and the final report and
stream were made from that database, so run 11's layout has no antenna
repair after detailed routing.

The hook itself ran on run 10's routed database, on five threads: it found
77 nets over the ratio, placed 119 diodes, and the router ended its fourth
pass without violation; 3 nets stayed over the ratio (208, 292 and 468
against 200). It took 42 minutes, 16 of them in the router's pin access.

Sign-off
--------

The sign-off command ran once on the final layout, with every group but
the decks (``--only project,function,logic,layout,timing -j 4``), started
beside the project's checks when the stream ended. It had not ended when
the first version of this record was written. A second, complete run
followed, ``signoff run signoff/medano.toml -j 4`` in the same clone at
commit 8213262, alone on the same layout, with the decks (the extra DRC
rules left out): 8,358 s, every check ended, verdict SIGNOFF FAIL.

============ ======== ======================================================
Check        Verdict  Figure (complete run)
============ ======== ======================================================
lock         pass
design       pass
size         open     153,380 cells against 105,000
structure    pass
equiv        pass
bench        pass
placement    pass
coverage     pass     99.7% of lines, 98.5% of branches
gatesim      pass
mutants      pass     90% and 85% caught; the same six survivors as run 10
crossings    pass
rtl          open     611 of 12,106 registers differ, as in run 10
antenna      open     77 nets (no repair after detailed routing in this run)
grid         pass
macros       pass
routing      pass     0 router violations; 14,625,764 um of signal wire
lvs          pass     11 of 11 items, 4,438 s into the run
drc          pass     3 of 3 items (main rules), 5,726 s into the run
power        pass     154.5 mW in the workload (clock 41.6 mW, banks
                      33.3 mW, leakage 0.05 mW), typical corner
ir           pass     0.17% (2.0 mV) static drop, fed at the block's
                      TopMetal1 pins
corners      pass
parasitics   fail     only for the pending row ``medano:parasitics``, which
                      nothing failed under any more; the row is removed
slack        open     func setup -1.349 ns at the slow corner (194
                      endpoints); hold -0.014 ns at the fast corner in both
                      modes (3 endpoints)
clocks       open     link_clk port skew 0.780 ns slow, 0.552 ns typical
                      (limit 0.5, at u_rst_link/stage1); clock slew 214 ps
                      at 5 pins at the typical corner (limit 150)
electrical   open     16 pins over the slew limit at the slow corner (worst
                      2.673 ns, limit 2.507); 25, 10 and 2 pins over 300 fF
                      at the slow, typical and fast corners (worst
                      u_is1/rdata[37] Q, 414.9 fF)
sdc,         pass
constrained,
exceptions
goals        pass
record       error    runs/signoff.csv had no row: no run had been made with
                      ``--record`` (commit 580e5b7 makes ``make signoff``
                      record)
levels,      n/a      no hardened block; no project fault listed
faults
============ ======== ======================================================

Timing of the complete run (``report.json``), worst slack by mode and
corner:

============================ ============= ============== ================
Mode and corner              Setup WNS     Hold WNS       Run 10, sign-off
============================ ============= ============== ================
func, slow                   -1.349 ns     +0.199 ns      setup -1.13 ns
func, typical                +3.018 ns     +0.073 ns      hold -0.204 ns
func, fast                   +4.015 ns     -0.014 ns (3)  hold -0.184 ns
shift, slow                  +0.689 ns     +0.199 ns      hold -0.263 ns
shift, typical               +4.148 ns     +0.073 ns
shift, fast                  +6.123 ns     -0.014 ns (3)  hold -0.184 ns
============================ ============= ============== ================

The setup misses are in the lanes' accumulators (worst
``u_xform/lane[0].u_lane/g_part[1].candidate_b[141]`` to
``imag_sum[26]``), 194 of 25,703 endpoints, 49.85 ns in all. The three hold
misses are a link receiver's capture register into its FIFO word
(-0.014 ns), a tail address register and an input capture from
``n_smp_data[14]``: each is clock skew between branches of the tree, the
link ones between the two halves of the link clock's tree (0.18 ns and
0.38 ns at the fast corner), whose west branch reaches out to the reset
synchronizers at the west pins. Clock figures: mean insertion 3.44 ns,
skew 0.87 ns, port skew 0.78 ns, clock slew 214 ps. At the typical corner
ten pins exceed the capacitance limit; extraction gave those bank read
buses twice the wire capacitance that the repair on global routes
estimated (0.36 against 0.17 pF on ``u_is1/rdata[37]``), so the repair
did not see them.

The project's checks on the same database (``make signoff-checks``):

- scan shift: all eight chains shift the pattern through (1,624 to 1,625
  flops on clk, 954 on link_clk), and chain 7 does not end on a
  synchronizer's first stage;
- four-state reset: no control output unknown after reset; five status
  words sent after 60 cycles;
- outline: 4:1, 52.71% starting utilization, banks and pin sides as
  planned;
- clock tree: fails, clk spread 0.825 ns and mean insertion 3.499 ns,
  link_clk spread 0.840 ns (mean 2.375 ns), against 0.5 and 3.0 ns;
- sequencer clock leaves: pass.

``make trace`` was not run on this layout; it reads only the RTL, which is
unchanged since run 10, and passed in CI on commit 8213262.

Decks on run 10's layout
------------------------

With the extra rules left out (commit 8213262), ``signoff run --only
drc,lvs -j 2`` ran alone on run 10's GDS, beside run 11: LVS passed (11 of
11 items, the banks as the kit's black boxes, 6,390 s with the command's
preparation), and DRC with the main rules passed (3 of 3 items, 6,735 s; the
front-end deck took 34 minutes; density was not checked). An
earlier attempt with the extra rules had found nothing in three of their
decks (LU.a, LU.d and the metal deck), and was stopped by the kernel's
out-of-memory killer, on purpose the first victim, while run 11 routed.
