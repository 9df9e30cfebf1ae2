Floorplan and power grid
========================

Outline
-------

The outline is a 4:1 rectangle whose core holds the macros and the
synthesized cells at 52% utilization. ``flow/size_die.tcl`` derives it from
the synthesized netlist, and it is derived again while the RTL still grows
and until the RTL is frozen. The figures below are from the synthesis of
commit c9567f9:

============================== =====================================
Quantity                       Value
============================== =====================================
Macro area, 16 banks           4,224,904 um2 (8 x 263,946 + 8 x 264,167)
Synthesized cell area          1,895,856 um2 at ``LANES = 3``
Core area needed at 52%        11.771 mm2
Die                            6,924.96 x 1,731.24 um
Core                           11.52 11.34 to 6,913.44 1,719.90 um
============================== =====================================

The die has three rows and 24 sites of margin around the core. The height is
a whole number of 3.78 um rows and the width a whole number of 0.48 um sites.

Banks
-----

The banks line the outline, with their pins toward the central band of logic.
``flow/macro_place.tcl`` finds each bank by master and instance name and turns
it so that the edge holding its pins faces the side given below.

=============== ========================================== ============= =============
Edge            Banks, west to east or south to north      Orientation   Pins face
=============== ========================================== ============= =============
South           WA0 WA1 WA2 WA3, output pin gap,           MX            north
                WB0 WB1 WB2 WB3
West            CS0, above the south row                   R90           east
East            CS3, above the south row                   R270          west
North           CS1 IS0 IS1, input pin gap, IS2 IS3 CS2    R0            south
=============== ========================================== ============= =============

Banks in a row touch only with their pinless sides and share one 20 um
keep-out. A pin edge gets two keep-outs, 40 um, as a channel for its wires.
CS0 and CS3 stand a further 80 um higher, so that the pins of WA0 and WB3
beneath them have a 120 um channel out to the band. With 40 um there,
global routing of run 07 overflowed in those two corners.
The central band between the rows is about 900 um tall.

Unit placement
--------------

The plan put the link units, loader and tail removers north of the centre,
the transform engine south of it and the weight unit in the middle. Placed
that way at 0.60, the logic packed into the middle 2.5 mm of the band and
global routing overflowed there by 113,000 tracks. Unguided at 0.40, the
placer stretched each unit along the band or split it in two, so that up to
7,200 nets crossed the band's centre and global routing overflowed by
419,000 tracks (run 06).

Global placement now keeps the large units in fences, which
``flow/place_fences.tcl`` derives from the banks' positions. The zones are
the band west of the centre column, the centre column itself, and the band
east of it. Each zone is shared out west to east among its units in
proportion to their cell area, with 30 um between fences and 80 um along
the banks' pin edges for the wrappers, the steering and the small units,
which are not fenced. With 30 um along the pin edges too, global routing of
run 07 overflowed at the inner corners of IS1, CS0 and CS3.

=================== ==================================== ==========================
Zone                Units, west to east                  Reason
=================== ==================================== ==========================
West band           tail removers, lane 1                tail removers under CS1
                                                         and IS0, lane 1 near the
                                                         centre
Centre, north       link receivers, loader, link-domain  input pins; the reset
                    reset synchronizers                  synchronizers on the
                                                         link clock's tree
Centre, band        issue loop, lane 2                   shortest reach to all
                                                         eight work banks and to
                                                         the other two lanes
Centre, south       output formatter                     output pins
East band           lane 0, weight unit                  lane 0 near the centre,
                                                         weight unit by CS2 and
                                                         CS3
=================== ==================================== ==========================

The two reset synchronizers of the link domain (``u_rst_link`` and
``u_rst_ready``) share the link fence. Unfenced, they followed their reset
pins to the west edge, 2.2 mm from the link receivers, and the link clock's
branch out to them arrived 0.77 ns after the domain's mean (run 10's
sign-off clocks check). In the placement-to-global-route trial r12b, on run
11's floorplan, the link clock's arrivals spread over 0.06 ns with
placement parasitics, against 1.28 ns in run 11 on the same estimate
(runs/r12b_trial.rst).

The lanes flank the centre because the transform engine's read-data select,
coefficients and controls reach all three every cycle. With lanes 0 and 1 at
the band's ends (run 07), those wires missed the 10 ns period by up to
0.76 ns.

The fences are dropped once global placement ends, because repair and clock
buffers belong to no fence and legalization would push them out. On run 06's
netlist before repair, at most 2,279 nets cross any vertical line through
the band with the fences, against 7,165 without them.

Pins
----

``flow/pin_order.tcl`` is the pin order handed to chip integration. The north
links' pins sit on the north edge in the input gap between IS1 and IS2, the
south link's on the south edge in the output gap between WA3 and WB0, and
clocks, resets, scan and test controls on the west edge above CS0. North and
south pins use Metal2 and Metal4, west pins Metal3.

Wire estimates
--------------

Every repair before extraction estimates the wires from per-layer values.
The platform's values came from small designs, and on this block they hid
the load of long nets: Metal5 at 86 aF/um where the sign-off extraction of
run 12 gives 204, a cut at 2 ohm where the kit's LEF and the extraction give
20, and one set for every corner, while the extraction scales capacitance
by 1.12 at the slow corner and 0.88 at the fast one. The 1.1 mm bank buses,
mostly on Metal5, were extracted at twice their estimate and broke the
300 fF limit after a repair that had passed them.

``flow/layer_rc.tcl`` holds values fitted to run 12's extraction by
``scripts/rc_fit.py`` (``make layer-rc``), a least-squares fit of each net's
extracted capacitance and resistance to its routed length on each layer and
its cut count, over 192,418 nets:

========= ================= ===============
Layer     Capacitance       Resistance
========= ================= ===============
Metal2    127 aF/um         0.447 ohm/um
Metal3    181 aF/um         0.442 ohm/um
Metal4    160 aF/um         0.437 ohm/um
Metal5    204 aF/um         0.442 ohm/um
Each cut  94 aF             20 ohm
========= ================= ===============

These are typical-corner values, written for the slow and fast corners at
the extraction's scales. On nets over 500 um the extraction's median is 1.01
times the fitted estimate. On the 2,747 nets extracted at over 200 fF, where
the capacitance limit binds, it is 1.09, and 99% of them lie within 1.33,
mostly the dense bank buses, whose neighbours add coupling. The repair on
global routes therefore holds nets to a capacitance margin of 30%. The clock tree
estimates its wires as the mean of Metal4 and Metal5. Fit the values again
after a run whose routing differs much from run 12's.

Power grid
----------

``flow/pdn.tcl`` builds the block grid:

- Metal1 rails along the cell rows;
- TopMetal1 straps, 2.2 um wide, north to south over the whole block, about
  75.6 um apart, which are the block's supply pins. Their pitch and offset
  are chosen so that a VDD strap runs over the VDD pins of both turned banks;
- Metal5 straps, 4 um wide at a 30 um pitch, over each bank of the north and
  south rows, crossing the banks' Metal4 supply pins and crossed by TopMetal1;
- on CS0 and CS3, whose Metal4 supply pins run east to west, TopMetal1 meets
  the pins directly through the via stack.

TopMetal2 is left to the top level. Signals use Metal2 to Metal5.

The static IR-drop limit of 2% per rail applies to this block's own grid. The
top level adds its own drop from its TopMetal2 pairs, which are assumed every
200 um across the block. Run 12's sign-off gives a static drop of 0.17%
(2.0 mV), fed at the block's TopMetal1 pins.
