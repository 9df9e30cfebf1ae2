Run 12: one make signoff with the antenna repair after routing
=============================================================

Run 12 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit
cc894d1, on the RTL freeze (7e02fd7). Before its sign-off step began, the
clone was brought forward to commit 580e5b7, which changes only the pending
rows (signoff/pending) and adds ``--record`` to the sign-off command's line
in ``make signoff``; no flow input changed. Against run 11, the flow adds
the antenna repair after detailed routing (``flow/route_antenna.tcl``),
which run 11 had stopped, and the sign-off command runs without the kit's
extra DRC rules (commit 8213262).

.. image:: r12_route.png

Synthesis to detailed routing
-----------------------------

Every stage to the end of detailed routing gave run 11's databases: the
placement, tree and global-route databases have the same checksums in the
flow's stage table (c6e7b09, 9fca1ec, 42439bd), and the repair on global
routes and the router printed the same figures (setup -1.186 ns and hold
-0.021 ns on global-route parasitics after the repair; the router's passes
58,917, 18,391, 15,618, 239 and 0 violations, 59 minutes on eight threads,
13.4 GB at peak).

Antenna repair after routing
----------------------------

``flow/route_antenna.tcl`` found 77 nets over the antenna ratio on the
detailed routes, placed 109 diodes, and routed again: 2,460, 221, 138 and
0 violations in four passes. Three nets stayed over the ratio. The hook
took 24 minutes (1,442 s), of which the router's pin access took 9.

The flow's stage times add up to 9,516 s (2 h 39 min) after synthesis;
the stream was written 2 h 48 min after the start.

Sign-off
--------

``make signoff`` then ran the sign-off command (``signoff run
signoff/medano.toml -j 4 --record``), the project's checks and the trace
side by side. The command ran every check, decks included (the kit's extra
DRC rules left out), in 8,558 s, and ended **SIGNOFF OPEN**: 23 checks
pass, six are open and every miss stands under its pending row. The
``make signoff`` target itself exits with an error, since the project's
clock-tree check fails.

============ ======== ======================================================
Check        Verdict  Figure
============ ======== ======================================================
lock, design pass
size         open     153,380 cells against 105,000
structure,   pass
equiv,
bench,
placement
coverage     pass     99.7% of lines, 98.5% of branches
crossings,   pass
gatesim,
grid, macros
mutants      pass     90% and 85% caught
antenna      open     3 nets: ``u_tail/net26245`` (ratio 564, Metal3),
                      ``fanout_tree_net_183`` (208), ``fanout_tree_net_233``
                      (204), against 200 (run 11: 77 nets)
lvs          pass     11 of 11 items, the banks as the kit's black boxes
drc          pass     3 of 3 items, main rules
rtl          open     2,297 of 11,396 registers and 552 of 4,816 bank inputs
                      differ, and the output ``s_sym_valid``; see below
parasitics   pass     every loaded net carries parasitics
electrical   open     16 pins over the slew limit at the slow corner (worst
                      2.673 ns, limit 2.507); 24, 10 and 2 pins over 300 fF
                      at the slow, typical and fast corners (worst
                      u_is1/rdata[37] Q, 415 fF)
slack        open     func setup -1.349 ns at the slow corner (188 of
                      25,703 endpoints, 49.48 ns in all); hold -0.014 ns at
                      the fast corner in both modes (3 endpoints)
clocks       open     link_clk port skew 0.805 ns slow, 0.570 ns typical at
                      u_rst_link/stage1 (limit 0.5); clock slew 214 ps at 5
                      pins at the typical corner (limit 150)
corners,     pass
exceptions,
constrained,
sdc
power        pass     154.5 mW in the workload (clock 41.6 mW, banks
                      33.3 mW, leakage 0.05 mW), typical corner
ir           pass     0.17% (2.0 mV) static drop, fed at the block's
                      TopMetal1 pins
routing      pass     no router violation, open or short; 14,623,422 um of
                      signal wire, 1,243,603 vias
goals        pass
record       n/a      the run wrote 15 figures to runs/signoff.csv
levels,      n/a      no hardened block; no project fault listed
faults
============ ======== ======================================================

Worst slack by mode and corner (``report.json``):

============================ ============= ==============
Mode and corner              Setup WNS     Hold WNS
============================ ============= ==============
func, slow                   -1.349 ns     +0.199 ns
func, typical                +3.026 ns     +0.072 ns
func, fast                   +4.019 ns     -0.014 ns (3)
shift, slow                  +0.677 ns     +0.199 ns
shift, typical               +4.139 ns     +0.072 ns
shift, fast                  +6.115 ns     -0.014 ns (3)
============================ ============= ==============

The timing, clock and electrical figures are run 11's within a few
picoseconds: the layouts differ only by the 109 diodes and the nets routed
again around them. Clock figures: mean insertion 3.44 ns, skew 0.89 ns,
port skew 0.80 ns, clock slew 214 ps.

The rtl check's figure moved from run 11's 611 registers to 2,297, with a
differing output and bank inputs, on the same synthesis and placement (the same database
checksums) and a final netlist that equiv proves
equal to it, register by register, as gatesim also passes. Where its proof
is incomplete the check rests on random runs; the unpaired registers (the
regrouped decision array and the issue loop's renamed registers, as in run
11) leave their fan-out to those runs, whose outcome differs between the
two layouts' netlists. The finding is the unpaired names, not a functional
difference.

The project's checks (``make signoff-checks``) on the final database: the
scan shift simulation passes in all eight chains (1,624 to 1,625 flops on
clk, 954 on link_clk); the four-state reset simulation passes (no control
output unknown, five status words after 60 cycles); the outline and pin
rules pass; the sequencer's leaves pass (161 registers on 44 leaves, at
most 6 sinks); the clock-tree check fails: clk spread 0.825 ns and mean
insertion 3.497 ns, link_clk spread 0.865 ns (latest at u_rst_link/stage1,
3.154 ns), against 0.5 and 3.0 ns. ``make trace`` matches the model's issue
sequence in all four cases.

Times: 2 h 48 min to the stream, 2 h 23 min of sign-off, 5 h 11 min in all
on eight threads for the flow and four cores for the command.
