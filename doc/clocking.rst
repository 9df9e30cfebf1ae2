Clocks, resets and test
=======================

Clocks
------

======== ========= ========= ================ ==========================================
Clock    Period    Mode      Uncertainty      Drives
======== ========= ========= ================ ==========================================
clk      10.0 ns   func      0.30 setup, 0.05 all core logic and the 16 SRAM macros
link_clk 16.534 ns func      0.50 both        the two link receivers' capture registers
                                              and FIFO write sides
clk      40.0 ns   shift     0.30 / 0.05      scan chains 0 to 6
link_clk 40.0 ns   shift     0.50 / 0.50      scan chain 7
======== ========= ========= ================ ==========================================

The two clocks are asynchronous. Only Gray-coded FIFO pointers and the reset
and flush indications cross between them, each through a two-flop
synchronizer (``fde_sync``). The FIFO words themselves are read only after the
synchronized write pointer shows them, so they are stable when read. Each
crossing is bounded by ``set_max_delay`` of one clk period (10 ns) with the
clock latencies ignored, and its hold check is removed, because a
synchronizer's first stage has no timing relation to the launching clock.

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at both
the slow and the fast corner (1.32 V, -40 C) for hold, with 5% derates on
cells and nets, early and late.

Port budgets
------------

========================== ========== ============== ==============================
Ports                      Clock      Outside        Inside
========================== ========== ============== ==============================
n_smp_*, n_chn_* in        link_clk   6.6 ns         9.9 ns to the capture register
n_smp_ready, n_chn_ready   link_clk   6.6 ns         9.9 ns from the ready register
s_sym_* out                clk        4.0 ns         6.0 ns from the output registers
s_sym_ready in             clk        4.0 ns         6.0 ns to the skid register
scan_in, scan_out          own chain  25% of period  75% of the period
========================== ========== ============== ==============================

Budgets count from the mean clock arrival at the registers, so the inside
share includes the clock tree's insertion delay. Every north input goes
straight into a capture register, every north and south output comes straight
from a register, and ``s_sym_ready`` goes straight into the formatter's skid
register.

Clock tree
----------

clk reaches its registers through a trunk and two spines that the flow
places itself (``flow/cts_trunk.tcl``), and the tree builder builds only the
branches below them. The trunk starts at a buf_16 beside the clk pin at the
top of the west edge. It runs down the free span above CS0, along the gap
under the north row and down to the band's centre line, 888 um up, at
x = 3,454 um, the middle of the registers' extent. From there a spine runs
along the centre line to each end of the free span between CS0 and CS3, at
x = 388 and 6,537 um. Trunk and spines have a buf_16 at least every
1,100 um. That spacing comes from the delay of a buf_16 line at the slow
corner, with the fitted wire values on Metal4 and Metal5 and the late
derate:

=============== ============ ============ ==========
Repeater every  Stage delay  Per mm       Slew
=============== ============ ============ ==========
300 um          0.148 ns     0.49 ns      0.06 ns
600 um          0.204 ns     0.34 ns      0.10 ns
900 um          0.265 ns     0.29 ns      0.15 ns
1,200 um        0.336 ns     0.28 ns      0.22 ns
1,800 um        0.493 ns     0.27 ns      0.37 ns
=============== ============ ============ ==========

Beyond 1,200 um the delay per mm hardly falls while the slew keeps rising.
The stock tree buffered its top levels every 300 um, at 0.49 ns a mm.

Sixteen taps stand on the spines at equal shares of the registers' extent,
each on the spine segment that passes it. Each tap drives two buffers, one
at the mean position of its share's registers north of the centre line and
one for those south of it, and every register that no clock gate drives
hangs on the buffer of its half share. Each clock gate is moved to the
centre of its registers, where the tree builder would put it, and is fed by
a buffer beside the last spine repeater on its way out from the centre.
That buffer hangs on the net that arrives at the repeater, so the gate's
branch skips the repeater's delay. The tree builder then builds one branch
below each half share and each gate, asked for leaves of at most six
sinks, and nothing above them. link_clk has a trunk of its own, from its pin to the
centre of its registers.

A gated branch is deeper than a tap's. The gate adds 0.24 ns, and below it
the tree builder puts five buffer stages for the weight unit's 1,366
registers, where a tap's few hundred registers get three or four. After the
tree is built, ``flow/cts_balance.tcl`` delays each branch whose registers'
mean arrival is more than 0.15 ns ahead of the latest branch's, by buf_16
stages of 0.1 ns in front of its tap or feed. About 100 buffers do this. It
runs again after the banks' clocks are joined, for their load on the
spines.

The banks' clock pins are taken off the tree while it is built and then
joined to the tree ahead of their wrapper registers' mean by the lead of
1.0 ns. Each bank's chain of buffers starts at the point of the tree whose
arrival, plus the chain's estimated delay, comes closest to that lead:
the driver of an inner net or any buffer input on it, so that a chain can
start at the far end of a spine segment. The chain has a buf_16 every
1,100 um, as the trunk does. The banks at the band's ends still lead their
registers by only 0.62 to 0.72 ns with placement parasitics, because the
spines reach the ends at about 2.3 ns. The placement estimate takes some of
these chains' last stages at the signal wires' resistance, and reads up to
0.53 ns of slew at a bank's clock pin, where global routes give 0.24 ns.

The tree builder also hangs some registers straight on an inner net of the
tree, beside the buffers that the net drives: 354 in run 11, 48 of them over
200 um from the driver, which gave the clock slew misses of run 10's
sign-off. Below the taps it also hangs a few registers on a leaf far from
the leaf's driver, up to 770 um away when the taps were not split. After
the tree is built, each register on an inner net over 60 um from its
driver, and each register on a leaf over 400 um from its driver, moves to
the nearest leaf of the same branch within 200 um that has fewer than six
sinks, or, with none there, gets a leaf buffer of its own beside it
(``flow/cts_leaves.tcl``). A leaf that the builder makes with seven sinks
gives up its farthest registers the same way, to a leaf up to 400 um away.
Five leaves, none of them the sequencer's, keep seven sinks where no leaf
that near has room. Where a clock's registers sit close together, as
the link domain's do in its fence, the builder can also leave out the
middle levels of its H-tree and hang 16 branch buffers on one net, over the
kit's fanout limit of 8 (link_clk in trial r12b). Each such net's sinks are
split into groups of at most eight, each behind a buffer of its own, so
that every sink gains the same stage. The clock nets are routed on Metal4
and Metal5, and the tree is built with its wires estimated on those layers.

The project holds the tree to these targets, measured at the slow corner
with propagated clocks from the late arrival at every register's clock pin:

============================== ============ ==================================
Measure                        Target       Check
============================== ============ ==================================
Arrival spread, per clock      0.5 ns       ``make check-clock-tree``
Mean insertion delay           3.0 ns       ``make check-clock-tree``
Sinks on a sequencer leaf      6 at most    ``make check-leaves``
============================== ============ ==================================

The banks' clock pins are reported apart from the registers and are not
counted in either figure.

The spread bounds hold repair. After run 14's stock tree, hold repair added
2,621 buffers with placement parasitics in the flow's mode. Of these, 2,009
serve link_clk registers, which its 0.5 ns hold uncertainty needs with any
tree, 364 serve clk registers, almost all at scan data inputs, and 248 could
not be traced to a register. After the trunk and spines it added 2,333: the
same 2,009 for link_clk, 114 for clk registers, 7 at bank address pins and
203 not traced.

The insertion bound limits the derate that common-path pessimism removal
leaves on a path. The removal takes the derates off the part of the tree
that a path's two registers share, so the path keeps 5% of the latency
below the point where their branches part, once late at the launch and once
early at the capture. That is 10% of the latency below that point. Every
register shares the trunk to the centre, 1.23 ns late and 1.17 ns without
the derate. At the target mean of 3.0 ns, 2.86 ns without the derate, a
path between registers on the two sides of the centre keeps 0.17 ns, and a
path inside a gated unit, whose registers share the tree down to the gate
at about 2.2 ns, keeps 0.08 ns. With placement parasitics the new tree's
mean of 3.25 ns leaves 0.19 ns across the centre. Run 14's tree, whose
gated and plain branches parted at 1.3 ns under a mean of 4.09 ns, left
0.27 ns between them. The target thus holds the derate on paths across the
band to 0.17 ns of the setup margin.

The latest branch sets a floor under the mean. The weight unit's registers,
the farthest of the large gated units from the centre, arrive at 3.37 ns
with placement parasitics, the sum of these parts:

==================================================== ============
Part                                                 Delay
==================================================== ============
Pin to the root buffer's input                       0.06 ns
Trunk, 4,233 um in four stages, to the centre        1.17 ns
East spine, two stages, to the repeater at 5,515 um  0.73 ns
Feed, 359 um to the gate                             0.24 ns
Gate and its branch, five stages, registers' mean    1.17 ns
==================================================== ============

Every other branch is delayed to within 0.15 ns of it, so with placement
parasitics the mean cannot fall below about 3.22 ns, and the 3.0 ns target
is out of reach on that estimate. The check reads the extracted layout.
The extraction gave the mean 13% below the placement estimate on run 13's
tree and 14% below on run 14's, but the spread 12% below on run 13's and
28% above on run 14's. On the new tree that puts the extracted mean near
2.8 ns, or 2.9 ns if the trunk's long stages keep more of their estimate,
and the spread between 0.33 and 0.48 ns. Run 16, the first whole run with
the new tree, gave 2.916 ns and 0.449 ns on sign-off's slow extraction of
its routed layout, within both targets (``make check-clock-tree`` on the
layout before the ECO, which keeps the tree). The table gives the figures
of trial r14c-9 on run 14's placement against run 14's own tree, with
placement and global-route parasitics, and the extracted figures of runs
14 and 16, both from sign-off's slow extraction of the routed layout.

=============================== ================= =================
Figure, slow corner             Run 14's tree     Trunk and spines
=============================== ================= =================
Mean insertion, placement       4.086 ns          3.246 ns
Spread, placement               0.640 ns          0.374 ns
Mean insertion, global routes   4.266 ns          3.344 ns
Spread, global routes           0.670 ns          0.408 ns
Mean insertion, extracted       3.635 ns          2.916 ns (run 16)
Spread, extracted               0.868 ns          0.449 ns (run 16)
Pin to the centre or tree root  1.35 ns           1.23 ns
Hold buffers after the tree     2,621             2,333
Worst register clock-pin slew   0.094 ns          0.096 ns
Widest clock net                8 sinks           8 sinks
link_clk mean, spread           2.233, 0.035 ns   2.141, 0.035 ns
=============================== ================= =================

Resets
------

``rst_n`` resets the core and ``link_rst_n`` the link side. Each is asserted
asynchronously in its own domain and released two edges after it rises, by
``fde_reset_sync``. The north ready registers have a third synchronizer whose
input is ``rst_n`` and ``link_rst_n`` together, so either reset drops the
readies at once. The other domain's reset reaches each side through a
synchronizer as a synchronous clear.

Test
----

Full scan has eight chains. Chains 0 to 6 hold the clk flops in equal parts
and chain 7 the link_clk flops. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. The clock gates are ``sg13g2_slgcp_1`` cells with
``scan_en`` on their test enable: one per lane, one per tail remover, one for
the tail unit's shared datapath and one for its decision register, and one
each in the weight unit, the slicer and the output formatter. In ``test_mode`` the
reset synchronizers pass the reset ports straight through, so scan controls
every asynchronous reset. While ``scan_en`` is high the SRAMs are deselected.

In the ``shift`` mode both clocks run at 40 ns with ``scan_en`` and
``test_mode`` held at 1. In ``func`` both are held at 0.
