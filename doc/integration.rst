Integration notes
=================

Medano-FDE is a hard block of 6,924.96 by 1,731.24 um, placed with its long
edges north and south. The synchronization and channel-estimation partition
connects to its north edge, the deinterleaver and LDPC partition to its south
edge, and clocks, resets and test controls enter on the west edge. Its
clock and supply figures come from run 18, the layout of the current RTL:
revision A's timing ECO layout, whose whole sign-off passed every check but
the rtl check, which the same layout passes in a run of its own (the
README gives the sign-off state of both revisions). Figures that name runs
14, 16b or 17 were measured on the previous RTL's layouts. Runs 16b, 17 and
18 keep run 14's floorplan, pins and power grid, so the figures that name
run 14 hold for them.

Outline and layers
------------------

The die is 6,924.96 by 1,731.24 um (11,988,768 um2), the outline goal in the
specification's limits. Its core runs from (11.52, 11.34) to (6,913.44,
1,719.90) um, and the 16 SRAM banks stand against the core's edges. Inside,
each bank has a 20 um keep-out free of cell rows, a bank's pin edge faces a
channel of two keep-outs (40 um), and the turned banks CS0 and CS3 stand a
further 80 um higher. These keep-outs lie within the block and ask nothing of
the top.

============ =========================================== ========================
Layer        Use in the block                            Over the block
============ =========================================== ========================
Metal1       cell rails and cell wiring                  obstructed
Metal2       signal routing and pins                     obstructed
Metal3       signal routing and pins                     obstructed
Metal4       signal routing, clock nets and pins         obstructed
Metal5       signal routing, clock nets, bank straps     obstructed
TopMetal1    VDD and VSS straps, the supply pins         obstructed but for pins
TopMetal2    nothing                                     free for the top
============ =========================================== ========================

Signals use Metal2 to Metal5 only. You can route the top's power and signals
across the block on TopMetal2.

Pins
----

Every signal pin is a 0.2 by 1.0 um rectangle on the die edge. The north
links' pins sit in the gap between IS1 and IS2, the south link's in the gap
between WA3 and WB0, and clocks, resets and test controls above CS0.
``flow/pin_place.tcl`` spreads each edge's pins evenly over its gap on the
track pitch, so their positions follow from the banks' places. Run 14 placed
them as follows, with the first pin's centre given:

======= ====== ================= =========
Edge    Pins   First pin         Spacing
======= ====== ================= =========
North   106    x = 2,832.96 um   12.00 um
South   27     x = 2,863.68 um   46.08 um
West    22     y = 1,331.82 um   17.64 um
======= ====== ================= =========

The order along each edge is below. Positions count from the west end of the
north and south gaps and from the south end of the west gap. The table is
written from the flow's pin scripts by ``make pin-table``, and ``make check``
fails when it differs from them.

.. include:: pin_table.rst

Clocks
------

``clk`` (100 MHz) drives all core logic and the 16 banks, and ``link_clk``
(60.48 MHz) drives only the two north link receivers. The clocks are
asynchronous, and every crossing between them is synchronized inside the
block, so the top needs no phase relation between them.

The table gives the late arrival from each clock pin to every register's
clock pin on run 18's revision A layout, with sign-off's extraction of each
corner, propagated clocks and the 5% late derate. The budget reference is
sign-off's mean arrival at the same registers, each register taken midway
between its early and late arrival. It is the point from which the port
budgets count.

========= ====================== ========== ============ ========= ==========
Clock     Corner                 Registers  Mean late    Spread    Budget
                                            arrival                reference
========= ====================== ========== ============ ========= ==========
clk       slow, 1.08 V, 125 C    11,332     2.914 ns     0.414 ns  2.740 ns
clk       typical, 1.20 V, 25 C  11,332     1.993 ns     0.294 ns  1.869 ns
clk       fast, 1.32 V, -40 C    11,332     1.458 ns     0.267 ns  1.361 ns
link_clk  slow, 1.08 V, 125 C    954        2.047 ns     0.035 ns  1.932 ns
link_clk  typical, 1.20 V, 25 C  954        1.409 ns     0.034 ns  1.327 ns
link_clk  fast, 1.32 V, -40 C    954        1.027 ns     0.033 ns  0.964 ns
========= ====================== ========== ============ ========= ==========

The arrivals were measured by ``make clock-corners`` after run 18's revision
A sign-off, which runs the clock-tree check once for each corner, each in a
session of its own, since with several corners loaded a corner takes another
corner's delays. The budget references are the sign-off clocks check's mean
arrivals (``clock_arrival_*`` in its report). The banks' 24 clock pins lead
the registers' mean by 0.71 to 1.25 ns at the slow corner, 0.40 to 0.82 ns
at the typical and 0.24 to 0.58 ns at the fast corner, and are not counted.

The tree's top is a trunk from the pin to the band's centre and two spines
along the band (commit ``2edba3a``, :doc:`clocking`). It meets the project's
clk targets of 3.0 ns mean and 0.5 ns spread at the slow corner, where run
14's stock tree gave 3.635 and 0.868 ns.

Port budgets
------------

Every budget counts from the budget reference in the clock table, the mean
clock arrival at the block's registers. To meet them, your tree must reach the
block's clock pins earlier than the neighbours' registers by that reference.

============================================ ====== ========= =========== ======= ==================================
Ports                                        Dir    Clock     Outside     Hold    Inside
============================================ ====== ========= =========== ======= ==================================
n_smp_valid, n_smp_type, n_smp_data          in     link_clk  6.6 ns      0       9.934 ns to the capture registers
n_chn_valid, n_chn_type, n_chn_data          in     link_clk  6.6 ns      0       9.934 ns to the capture registers
n_smp_ready, n_chn_ready                     out    link_clk  6.6 ns      0       9.934 ns from the ready registers
s_sym_ready                                  in     clk       4.0 ns      0       6.0 ns to the skid register
s_sym_valid, s_sym_status, s_sym_data        out    clk       4.0 ns      0       6.0 ns from the output registers
scan_in[0:6], scan_out[0:6]                  both   clk       25% of      0       75% of the period
                                                              the period
scan_in[7], scan_out[7]                      both   link_clk  25% of      0       75% of the period
                                                              the period
============================================ ====== ========= =========== ======= ==================================

For an input, the outside share is the latest arrival at the pin after the
reference, and for an output, the time that the top needs after the pin. A
hold of 0 means that an input may change at the reference edge itself and
that an output changes no earlier than it. The budgets assume an
``sg13g2_buf_4`` driving each input and 20 fF on each output.

``rst_n`` and ``link_rst_n`` are asynchronous. Inside, each reaches its
registers within 10 ns of the pin, and neither has a hold or removal check.
``scan_en`` and ``test_mode`` are held constant in each mode.

Resets
------

``rst_n`` resets the core on ``clk`` and ``link_rst_n`` the link receivers on
``link_clk``. Each asserts asynchronously in its own domain and reaches the
other domain through a synchronizer as a synchronous clear.

=========== ============================ =====================================
Reset       Minimum low time             Release
=========== ============================ =====================================
rst_n       8 clk and 4 link_clk cycles  second clk edge after it rises
link_rst_n  4 link_clk and 8 clk cycles  second link_clk edge after it rises
=========== ============================ =====================================

The minimum times count cycles of both clocks, so keep both clocks running
while a reset is low. The resets may be low together and may rise in either
order.

While either reset is low, and until the core has left reset,
``n_smp_ready`` and ``n_chn_ready`` are low, so no north word is taken into
logic that is in reset. While ``rst_n`` is low ``s_sym_valid`` is low.
``s_sym_valid`` is low at the first four clk edges after ``rst_n`` rises and
can rise at the fourth. The first word sent south after that is a status
packet with code 2 (reset), so the south neighbour can tell a frame cut
short. A frame in progress when ``rst_n`` falls
is lost without a status packet.

When ``link_rst_n`` falls alone, the readies fall at once and the core flushes
the link FIFOs within three clk cycles. A frame whose load is incomplete is
aborted with a status packet of code 1, a frame already loaded runs to its
end, and the south link goes on.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, which run north
to south over the whole height of the die. VDD and VSS alternate, and each
net repeats every 75.52 um in run 14. ``flow/pdn.tcl`` derives that pitch from
the banks' places, near 75.6 um, so that a VDD strap runs over the supply pins
of both CS0 and CS3. In run 14 VDD has 92 straps centred from x = 26.49 um to
6,898.81 um, and VSS 91 straps from x = 64.25 um to 6,861.05 um. Connect them
from TopMetal2.

The specification's limit on static drop is 2% per rail. Sign-off feeds
each rail only where the top's TopMetal2 pairs cross its straps, assumed every
200 um across the block (see :doc:`floorplan`), at nine heights from y = 65.62
um. ``make power-sources`` writes those 828 VDD and 819 VSS feed points from
the floorplan into ``signoff/power_sources.toml``. On run 18's revision A
layout, at 156.5 mW, the workload's power at the typical corner, fed so, VSS
drops 1.59 mV (0.13%) and VDD 1.69 mV (0.14%) in its sign-off. On run 14's
layout the same feed gave 1.94 and 1.64 mV, against 1.89 and 1.57 mV with
every strap held at the supply over its whole length. Your own drop down to the straps
adds to the block's, so the chip's budget for each rail must cover both.

Test
----

Full scan has eight chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 shift on ``clk`` with 1,618 to 1,619 flops each (11,332 in
all), and chain 7 on ``link_clk`` with 954 flops (the scan shift simulation
of run 18's revision A layout). In revision B, chain 3 holds 1,624 flops,
because the layout ECO puts the five threshold flops into the sequencer's
part of it (run 18's revision B layout).

====== ============ ================= =========== =============
Mode   clk period   link_clk period   ``scan_en`` ``test_mode``
====== ============ ================= =========== =============
func   10.0 ns      16.534 ns         0           0
shift  40.0 ns      40.0 ns           1           1
====== ============ ================= =========== =============

While ``scan_en`` is high the clock gates are open and the banks are
deselected. In ``test_mode`` both resets pass straight past their
synchronizers, so the tester controls every asynchronous reset. The banks'
built-in self-test inputs are tied off inside the block, and no port reaches
them.

Revisions A and B
-----------------

Revision B adds early exit to revision A. Its ports, pin order, outline, grid
and clock tree are revision A's, and sign-off's frozen check holds its pins,
outline and clock tree to revision A's database. The two revisions differ at
the ports in two fields only:

=========================================== ====================== ==========================================
Field                                       Revision A             Revision B
=========================================== ====================== ==========================================
Configuration word, ``exit_exp`` (19:15)    ignored                threshold exponent ``T``, and a frame ends
                                                                   after a pass whose tail-change energy is
                                                                   below ``2**T``
Status word 0, passes run (14:12)           the frame's pass count the passes that ran, which may be fewer
                                                                   than the pass count
=========================================== ====================== ==========================================

An aborted frame reports 0 passes in both revisions. In revision B the status
packet gives an energy of 0 for each pass not run, and a frame that ends early
starts its output sooner. A frame that does not end early is processed cycle
for cycle as in revision A. :doc:`interface` gives the packet formats and
:doc:`specification` the exit rule.

Hand-off views
--------------

``make views`` writes revision A's views into ``build/medano/views`` and
``make revb-views`` writes revision B's into ``build/medano/views_b``, each
from the final layout of its revision and sign-off's extraction of that
layout. ``make signoff`` builds both at its end, revision A's from the timing
ECO's layout. Run alone, ``make views`` takes the routed layout before the ECO
unless ``VIEW_RESULTS`` names another.

=================================================== ============================================
File                                                Contents
=================================================== ============================================
medano.gds                                          layout, banks included
medano.lef                                          abstract with the pins, and obstructions on
                                                    Metal1 to TopMetal1 over the block
medano.v                                            netlist of the final layout
medano_func.sdc, medano_shift.sdc                   constraints of each mode, with propagated
                                                    clocks and a source latency of 0
medano_slow.lib, medano_typ.lib, medano_fast.lib    timing model per corner, func mode, inputs
                                                    undriven
medano_slow.spef, medano_typ.spef, medano_fast.spef sign-off's extraction per corner
=================================================== ============================================

The timing models are written in func mode, one corner a session with that
corner's Liberty of the cells and banks. Each mode's SDC is written in a
session of its own at the slow corner, read after that corner's extraction
with the tree built, as sign-off reads it. Every port delay then carries a
``-reference_pin``, the clock pin of the register whose arrival is nearest
the mean at the slow corner, so the budgets count from the budget reference
and either SDC can be read without the project's scripts. ``make views``
fails if any port delay lacks one. Sign-off's sessions at the other corners
take the register nearest their own mean, which can be another register of
the same tree. Neither SDC drives the inputs, since a timing
model would count the driving cell into every arc. The banks are timed by
the kit's own Liberty views of the SRAM macros, so every figure of a model
that passes through a bank is an estimate to that extent. The models leave
the source latency to you.

Run 18 wrote both revisions' views from its layouts of the current RTL,
revision A's with ``make views
VIEW_RESULTS=build/medano/results/ihp-sg13g2/medano/eco`` in 13 min and
revision B's with ``make revb-views``, each corner's model and each mode's
SDC in a session of its own, with all 300 port delays of each SDC carrying
a reference pin. Neither layout is signed off (see the README).
