Trial r12b: link fence, tree leaves and capacitance margin
==========================================================

Trial r12b is a scratch run of the flow changes made beside run 12, from
placement to the repair on global routes, on run 11's stored floorplan
(synthesis and floorplan are unchanged by them). It ran on four threads and
was stopped in detailed routing, so it judges the changes at the tree and
at global route only. Against run 11's flow:

- the link domain's reset synchronizers (``u_rst_link``, ``u_rst_ready``)
  join the link fence (``flow/place_fences.tcl``);
- after the tree is built, tree nets over the fanout limit of 8 are split,
  and registers that hang on an inner net of the tree over 60 um from its
  driver move to a leaf (``flow/cts_leaves.tcl``);
- the repair on global routes holds nets to a capacitance margin of 50%
  (``FDE_GRT_CAP_MARGIN``), not 20%.

The tree stage ran twice: the first time without the split, which left two
link_clk nets driving 16 branch buffers each; the figures below are from the
second.

Clock tree
----------

With the synchronizers in the link fence, every link_clk register sits in
the fence, and the tree builder left out the middle levels of its H-tree:
``clkbuf_1_0_0_link_clk`` and ``clkbuf_1_1_0_link_clk`` drove 16 branch
buffers each. The split gave each half of them a buffer (4 buffers). Of 128
registers on inner tree nets over 60 um from the driver (up to 1,009 um),
117 moved to a leaf with a free slot within 200 um and 11 got a leaf buffer
of their own.

Late clock arrivals at the registers, slow corner, placement parasitics
with the platform's wire model (the measure of
``scripts/check_clock_tree.tcl`` without a SPEF, on each run's tree
database):

=============================== ================== ==================
Measure                         Run 11             Trial r12b
=============================== ================== ==================
link_clk, earliest to latest    2.673 to 3.951 ns  2.765 to 2.829 ns
clk, ungated registers          4.490 to 5.775 ns  4.700 to 5.983 ns
clk, all registers              4.302 to 5.775 ns  4.383 to 5.983 ns
=============================== ================== ==================

The link clock's spread falls from 1.28 ns to 0.06 ns. The core clock's
does not improve: its latest registers are the bank wrappers at the west
end of the band (``u_wa0/rdata``, ``u_cs0/rdata``), 3 mm from the tree's
root, and its earliest are the tail unit's gated registers, so its spread
follows the die's length and the gated branches' depth, which these changes
do not touch.

Tree repair (flow's mode, placement parasitics): setup WNS -0.767 ns (clk
group -0.77 ns) against run 11's -0.941 ns (-0.63 ns); hold +0.028 ns. The
placed design had already moved, at -0.630 ns against -0.351 ns before the
tree: the worst path is a lane's partner-select fan-out into
``u_xform/lane[2].u_lane/g_part[0].v3[17]``, inside a fence that the
changes do not alter, so the difference is taken as placement variation.

Global route and its repair
---------------------------

Global routing ended without overflow; wirelength 17,633,541 um (run 11:
17,624,001 um). On the global routes, the repair found 95 slew, 5 fanout
and 327 capacitance misses, resized 23 cells and added 328 buffers on 393
nets (run 11 at a 20% margin: 92 slew and 6 fanout misses, no capacitance
miss, 32 buffers). Afterwards two pins stayed over the slew limit, both
``u_cs3/u_macro`` BIST data inputs (0.41 and 0.39 ns against 0.38 ns), and
no pin over the capacitance or fanout limit.

============================ ============== ==============
Figure, global routes        Run 11         Trial r12b
============================ ============== ==============
Setup WNS, after repair      -1.186 ns      -1.377 ns
Setup TNS, after repair      -178.5 ns      -161.1 ns
Hold WNS, after repair       -0.021 ns      +0.029 ns
============================ ============== ==============

A first run of the repair, at a hold margin of 0.1 ns, found 357 endpoints
within that margin but added one hold buffer, since the others would break
setup (RSZ-0064); the flow therefore keeps 0.05 ns. The flow's own
detailed-route stage then ran the repair at 0.05 ns (figures above: 133
hold endpoints, 2 hold buffers, the same slew, fanout and capacitance
repair) and started detailed routing on six threads, beside run 12's
sign-off: its first pass ended with 63,024 violations (run 11: 58,917), and
in its second pass, at 59 minutes, the kernel's out-of-memory killer
stopped it, as the side job set up to be the first victim, while run 12's
sign-off decks ran.

Not judged here: a finished detailed route, the extracted timing and every
sign-off check. The changes enter the flow after run 12 and have not yet
run in a whole ``make signoff``.
