Run 07: fenced placement and ordered scan chains
================================================

The flow of commit ce45331 (RTL of commit fdec955) was taken through
synthesis, floorplan and placement with ``make place`` on eight threads, and
through the clock tree with ``make cts`` on six, on the outline of commit
e674628 (6,924.96 x 1,731.24 um). The netlist has 150,158 logic cells, 5,600
more than run 06, most of them in the lanes' carry-save multiples.

.. image:: r07_place.png

Cause of the overflow
---------------------

Two causes were found behind the horizontal overflow of runs 05 and 06.

The scan chains were stitched in an order sorted by height first, because
the last of two nested sorts gives the primary key. Consecutive flops of a
chain therefore alternated across the whole band. On this run's global
placement the scan nets spanned 19.4 m east to west with that order and 3.3 m
with the columns sorted last (commit e7a8b9e).

The placer also stretched each large unit along the band or split it in
two, so that up to 7,165 nets crossed a vertical line through the band's
centre. The large units are now fenced for global placement
(doc/floorplan.rst). On run 06's netlist, unrepaired and without scan
stitching, the crossings fell to at most 2,279 and a global route overflowed
by 23 tracks with 13.7 m of wire.

Figures
-------

====================== =========== =========== =========== ============ ==========
Stage                  WNS (ns)    TNS (ns)    Failing     Area (um2)   Overflow
====================== =========== =========== =========== ============ ==========
Run 06, placed         -1.41       -106        275         6,756,451    418,765
Run 07, placed         -1.23       -93         271         6,593,218    1,195
Run 07, tree repaired  -1.25       -170                                 
====================== =========== =========== =========== ============ ==========

Placed figures are at the slow corner with ideal clocks, placement
parasitics, 0.3 ns of setup uncertainty and 5% derates. The overflow is from
a global route of the placed database without the tree, with the flow's
layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), 15.4 m of
wire before design repair. Design repair took 20 minutes (59 in run 06).

Every failing endpoint is in the transform engine. The tail removers and the
weight unit now meet.

=================================================== ========= ==========
Registers                                           WNS (ns)  Endpoints
=================================================== ========= ==========
Lane multiples of the pair (``u3``, ``u9``, ``v3``)  -1.23     74
Lane accumulators                                   -0.85     63
Lane input point, from the read-data select         -0.76     19
Lane output, through the coefficient multiply       -0.72     67
Transform bank addresses and coefficients           -0.5      26
=================================================== ========= ==========

The multiples' path starts at the radix register, subtracts the point index
to find the partner, selects the partner point and adds. Commit 8b8072f
registers the partner select ahead. The input point and output paths cross
up to 3 mm from the transform engine's centre to lanes 0 and 1 at the band's
ends, so commit ab279aa moves those lanes beside the centre and the tail
removers and weight unit to the ends.

Clock tree
----------

The tree took 8.5 minutes. After its setup and hold repair (2,628 hold
buffers), setup is -1.25 ns (TNS -170 ns) and hold +0.030 ns at both
corners, with propagated clocks and placement parasitics. Each bank's clock
leads its wrapper registers by 0.78 to 1.28 ns. The ``path delay`` group, the
bounded crossings, reads -0.93 ns in the flow's multi-corner session and is
checked again at sign-off, one corner at a time.

Global routing
--------------

``make grt`` on eight threads took 29 minutes and stopped with the route
incomplete. With the adjustments of commit ce45331 (0.65 on Metal2, 0.5 on
Metal3) five extra iterations left 644 tracks of overflow. With 0.5 and 0.3
(commit 98ea9d3) they left 147, and the antenna repair's own incremental
route then stopped the step:

::

   Metal2          981219        400921           40.86%             0 /  1 /  5
   Metal3         1653959        798444           48.27%             3 /  0 / 55
   Metal4         1690987        217715           12.88%             0 /  3 / 35
   Metal5         2274273        518994           22.82%             2 /  0 / 52
   Total          6600438       1936074           29.33%             5 /  4 / 147
   [ERROR GRT-0232] Routing congestion too high.

Of the 125 tracks in the step's congestion report, 107 lie in the two
corners where CS0 and CS3 stood 40 um above WA0 and WB3, whose pins beneath
them had no other way out, and 15 at the inner corner of IS1, where the
store buses met the fences' 30 um margins. Commit 98ea9d3 widens the
channels along the pin edges to 80 um and commit 5df21b3 raises the turned
banks by 80 um. Detailed routing was not started on run 07, which also
misses the placement target.
