Run 06: placement of the unit timing fixes
==========================================

The flow and RTL of commit c9567f9 were taken through synthesis, floorplan
and placement with ``make place`` on eight threads, on the die of run 05
(6,834.24 x 1,708.56 um). Commit e674628 derived the outline again from this
netlist afterwards, so the next run starts on a die 1.3% larger each way.
The netlist has 144,546 logic cells. Synthesis and placement took 98
minutes, 59 of them in design repair.

.. image:: r06_place.png

Changes since run 05
--------------------

In the RTL, the tail removers choose the next tap from range checks made in
parallel from registers, the twiddle unit registers its table index ahead of
the lookup, the lanes hold cos + sin and cos - sin in carry-save
accumulators with the constant multiples formed a cycle early, the weight
unit splits its scale add across two cycles, the output formatter copies its
data selects, and the link FIFOs register their read word and not-empty flag.
Latencies and port outputs are unchanged: the unit tests, ``make trace`` and
``signoff run --only lock,design,bench,coverage,mutants`` pass on this commit.

In the flow, global placement runs at 0.60 and is then spread to 0.40 from
where it stands.

Figures
-------

====================== =========== =========== =========== ==============
Stage                  WNS (ns)    TNS (ns)    Failing     Area (um2)
====================== =========== =========== =========== ==============
Run 05, placed         -3.58       -997        1,249       6,663,127
Run 06, before repair  -3.37       -674        665
Run 06, placed         -1.41       -106        275         6,756,451
====================== =========== =========== =========== ==============

Slow corner, ideal clocks, 0.3 ns setup uncertainty and 5% derates,
placement parasitics, after one ``repair_timing`` pass on the worst path.
Every failing endpoint is now in the lanes or nearly met:

============================ ========= ================
Registers                    WNS (ns)  Failing endpoints
============================ ========= ================
Lane 2                       -1.41     109
Lane 1                       -1.13     86
Lane 0                       -0.81     75
Tail removers                -0.40     3
Weight unit                  -0.08     2
============================ ========= ================

The issue loop and twiddle lookup (+0.01), loader, link receivers, output
formatter, slicer and sequencer meet. The worst lane paths end on the new
registers of the constant multiples (``u9`` and ``u3`` of each part): from
``x_index`` through the input select and a ripple of about 20 carry stages to
the 9x multiple. They are next in the RTL.

Global routing
--------------

The placed database was routed globally without the tree, with the flow's
layer adjustments, as a check of its congestion (3 extra iterations, 12
minutes on four threads):

::

   Metal2         1336829        725756           54.29%             1 / 11 / 23942
   Metal3         1996208       1745815           87.46%            16 /  2 / 163825
   Metal4         1624808        535204           32.94%             2 / 15 / 41187
   Metal5         2326376       1870673           80.41%            23 /  3 / 189811

That is 418,765 tracks of overflow and 39.6 m of wire, close to run 05's
479,299. Spreading from 0.60 gave 193,673 before design repair on run 05's
netlist, so repair's 5% of new buffers and the larger lanes take back most
of the gain. The placement cannot be routed, and detailed routing was not
started. Run 05's record lists the units whose east-west wire has grown.

Clock tree
----------

``make cts`` on six threads built the tree in 9 minutes, with the clock
wires estimated on Metal4 and Metal5 (commit d1586a8 is part of c9567f9).

========================== ============ ============ ============
Step                       Setup WNS    Setup TNS    Hold WNS
========================== ============ ============ ============
Tree built                 -2.73        -206         -0.66
Setup repair, worst 1%     -1.71        -190         -0.66
Hold repair, 1,487 cells   -1.71        -190         +0.029
========================== ============ ============ ============

Slow corner for setup, both corners for hold with the 0.03 ns margin,
propagated clocks and placement parasitics. The banks' wrapper registers are
clocked 3.34 to 3.65 ns after the clock port (5.5 to 5.7 ns in run 05), and
each bank's clock pin leads them by 0.61 to 1.29 ns. ``make
check-clock-tree`` was not run on this tree, because it estimates clock wires
with the platform's resistance until a final database's parasitics exist, and
would not measure the tree as built. ``make check-leaves`` passes (161
sequencer registers on 44 leaves of at most 6 sinks).
