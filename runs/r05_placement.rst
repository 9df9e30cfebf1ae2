Run 05: spread placement, tighter repair and the clock tree on upper metal
==========================================================================

The flow and RTL of commit 0f85619 were taken through synthesis, floorplan
and placement with ``make place`` on eight threads, then through the clock
tree. The RTL carries the twiddle table as case ROMs with the twiddle
registered ahead of the coefficient (fc0d181) and the tail removers'
sweep controls registered a cycle early (314541e). The netlist has 147,494
cells. Placement took 83 minutes, 53 of them in design repair.

.. image:: r05_place.png

Placement density
-----------------

Global routing of run 03's placement had overflowed by 113,000 tracks, all
in the middle 2.5 mm of the band, where the placer had packed the logic at
its target density of 0.60. The band as a whole is about 75% full. Spread
again at 0.40 as a trial, the same placement routed globally with 1,050
tracks of overflow. ``PLACE_DENSITY`` is now 0.40, which the placer reports
as 80% of the free area, and the logic fills the band from the west banks to
the east ones (picture above).

Repair limits
-------------

Many of run 03's failing paths held a single-strength gate driving 0.15 to
0.2 pF with a slew of 1.3 to 2.5 ns, which is within the kit's limits of
2.5 ns and 0.3 pF, so design repair left them. ``SLEW_MARGIN = 40`` and
``CAP_MARGIN = 20`` make repair hold 60% and 80% of those limits. To judge
this alone, run 05b repeated design repair and legal placement from run
05's own global placement without the margins.

====================== ============= ============= ========== =========== ===========
Run                    WNS (ns)      TNS (ns)      Failing    Area (um2)  Repair (min)
====================== ============= ============= ========== =========== ===========
05, margins            -3.58         -997          1,249      6,663,127   48
05b, no margins        -2.81         -1,402        1,360      6,554,764   30
====================== ============= ============= ========== =========== ===========

Slow corner, ideal clocks, placement parasitics, after one ``repair_timing``
pass on the worst path. Worst slack by unit in run 05 (05b in brackets):
tail removers -3.58 (-2.28), lane -2.55 (-2.77), twiddle lookup -2.08
(-2.37), weight unit -1.01 (-2.20), sequencer -0.64, loader -0.28 (-0.54),
link receivers -0.28, output formatter -0.13. The margins cost 1.7% of area
and 18 minutes and took 405 ns off TNS. The worst path of run 05 is in the
tail removers (-3.58), and it runs from the sweep's cycle count through the
next tap index and its two compares to ``tap_ok``, which the earlier
registration had made one long cycle. The twiddle lookup (-2.08) is the
lookup's address arithmetic and ROM in one cycle. Both are RTL faults, and
the margins stay.

Clock tree
----------

The tree of run 05 (flow of 0f85619) reached the registers at 5.54 ns on
average, with a spread of 1.08 ns. Setup after the tree's own repair was
-2.45 ns with a TNS of -6,115 ns, six times that of placement. The tree
builder estimates clock wires with the platform's clock resistance, four
times that of Metal4 and Metal5, and buffered the 6.8 mm band against it in
up to 22 stages. Run 05c built the tree again on the same placement with the
clock wires estimated as Metal4 and Metal5 and global routing held to those
layers for the clock nets (d1586a8).

========================== ================ ================
Step                       Run 05           Run 05c
========================== ================ ================
Tree built, setup          -3.92 / -11,192  -3.70 / -1,692
After setup repair         -2.45 / -6,087   -2.35 / -1,070
After hold repair, setup   -2.45 / -6,115   -2.36 / -1,072
Hold, both corners         +0.028           +0.030
Register clock mean (ns)   5.54             about 4.1
Bank clock lead (ns)       0.62 to 1.21     0.70 to 1.25
========================== ================ ================

Setup is WNS / TNS in ns at the slow corner, hold at both corners with the
0.03 ns margin, propagated clocks and placement parasitics. On run 05's
tree, ``make check-leaves`` passes (161 sequencer registers on 51 leaves of
at most 6 sinks), and ``make check-clock-tree`` fails: clk spread 1.08 ns
and mean insertion 5.54 ns against 0.5 and 3.0 ns, link_clk spread 0.86 ns
(mean 2.87 ns passes). The run 05c figures come from the flow's own report,
since the check estimates the tree's wires at the platform's clock
resistance until the final database's parasitics exist.

Global routing
--------------

Global routing of run 05's tree (``make route``) ended its search with
479,299 tracks of overflow and 43.3 m of wire, after 11 minutes of pin
access and 27 of routing on eight threads:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1336829        855179           63.97%             2 / 11 / 31630
   Metal3         1996208       1876440           94.00%            15 /  2 / 219689
   Metal4         1624808        561054           34.53%             2 / 17 / 32936
   Metal5         2326376       1883634           80.97%            16 /  2 / 195044
   Total          7284221       5176307           71.06%            35 / 32 / 479299

The horizontal layers are short across the whole band, not in one place,
while Metal2 and Metal4 run at a third to two thirds. Detailed routing was
not started, and the stage was stopped during antenna repair. Run 05c's
tree, with the clock nets held to Metal4 and Metal5, routed the same way
(478,516 tracks of overflow, 43.2 m) and was stopped at the same point. Placed at 0.40
directly, the units stretched east and west toward their banks: detailed
placement ended at 29.7 m of wire (26.2 m of it in x) against 19.9 m in run
03. The trial that had routed with 1,050 tracks of overflow had spread run
03's placement from 0.60, which kept each unit together.

To check that reading, run 05's own netlist was placed again at 0.60 and
spread to 0.40 from there (``FDE_SPREAD_DENSITY``, commit c9567f9), and
both global placements were routed globally without a tree or repair
buffers. Run 05's direct placement stopped the router (GRT-0229, an edge
usage beyond its counter). The two-step placement routed with 33.9 m of wire
and 193,673 tracks of overflow (Metal3 65,665, Metal5 95,502). That is better
but far from routable: at this size the netlist's east-west wiring does
not fit the band's two horizontal layers. Run 03's netlist had
routed with 24.6 m after the same spread. Releasing the banks' read
registers before the spread, in case they pulled the units apart, made it
worse (35.6 m, 260,973 tracks).

East-west wire by the unit that drives each net (sum of each net's extent
in x, from cell centres) shows where the two-step placement spends it, next
to run 03's placement spread the same way after its repair:

=============================== ============== ==============
Driving unit                    Run 05 netlist Run 03 netlist
=============================== ============== ==============
Tail removers (``u_tail``)      4.46 m         1.46 m
Weight unit                     3.29 m         1.71 m
Lane 0                          2.66 m         1.02 m
Lane 1                          1.84 m         0.96 m
Issue loop                      1.75 m         0.49 m
Transform, other                1.73 m         1.37 m
Lane 2                          1.06 m         1.09 m
Output formatter                0.87 m         0.39 m
All nets                        22.96 m        15.80 m
=============================== ============== ==============

In the same units the north-south extent fell (the tail removers from 0.62
to 0.35 m), so the units lie as thin strips along the band. The run 05
column is before design repair and the run 03 column after it, whose
repair buffers (2.6 m of its total) are counted apart from the units.
