Trial r14c: clk's trunk and spines
==================================

Trial r14c replaces the top of the core clock tree with a trunk and two
spines that the flow places itself, and leaves the tree builder only the
branches below them. Its trials ran the flow's clock-tree stage through ORFS
in a work folder of their own, on run 13's placed database (trials 1 to 3)
and on run 14's (trials 4 to 9). Most stopped after the tree, the leaf
moves, the balance and the bank clocks; trials 5, 6, 7 and 9 also ran the
stage's repair. The figures are the project check's measure, the late
arrival at every clk register's clock pin at the slow corner, taken by a
script of the trial's own with the fitted wire values. They rest on
placement parasitics unless marked as global routes or extracted, so they
are estimates. Nothing of the new tree was routed in detail or extracted.

Cause
-----

Run 13's tree missed both of the project's targets on its extracted layout:

::

   clock_tree: FAIL  clk skew 0.727 ns over 11373 flops is at most 0.5 ns
   clock_tree: FAIL  clk mean insertion 3.551 ns is at most 3.0 ns

The trial's measure on run 13's routed layout and extraction gives those
figures exactly, and on its tree with placement parasitics 0.830 and
4.096 ns. Sign-off's clocks check bounds neither. It passed run 13 with the
clk registers' mean arrival at 3.480 ns at the slow corner, 0.737 ns of
skew, 0.326 ns of port skew against 0.5 ns and 97 ps of clock slew at the
typical corner against 150 ps. Run 14's tree, built by the same flow, reads
3.501 and 0.821 ns on run 14's extraction.

The tree builder put the ten clock gates on a tree of their own and the
plain registers on another, both from the pin:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 10 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3220 sinks.
   [INFO CTS-0102]  Path depth 15 - 16

On run 13's extracted layout the pin's own wire reached the plain tree's
root at the band's centre at 1.058 ns, through three buffers that the
builder's long-wire repair put 600 to 1,400 um apart. Below the root,
sixteen buf_16 levels took the plain registers to a mean of 3.624 ns, at
0.16 ns a level. The gated branches came off the other tree at 2.28 to
2.65 ns and reached their registers' means at 3.33 to 3.71 ns, so the tail
unit's registers were the earliest (3.201 ns) and plain registers the
latest (3.928 ns). The plain tree alone spread over 0.57 ns. It assumed
evenly spread sinks and fed WA0's read registers at x = 31 um from a node at
x = 2,312 um. A bank's chain adds one buffer input, 16 fF, to its inner
net, about 5 ps behind a buf_16.

Fix
---

``flow/cts_trunk.tcl``, the stage's PRE_CTS_TCL, builds the trunk from a
root buffer beside the pin to the band's centre line, then spines to both
ends of the free span, with a buf_16 at least every 1,100 um. Sixteen taps
on the spines take the plain registers by shares of the band, each through
a buffer for its north and one for its south half. A feed beside the last
repeater before each clock gate takes the gate, which moves to the centre of
its registers. The tree builder builds only the branches below the halves,
the gates and link_clk's own trunk (``-clk_nets``), and its own long-wire
repair is left out. ``flow/cts_balance.tcl`` delays each branch to within
0.15 ns of the latest. ``flow/cts_macro_clock.tcl`` starts a bank's chain
at any buffer input of an inner net, with a buffer every 1,100 um, and
``flow/cts_leaves.tcl`` also moves registers off leaves that are far from
their drivers or over six sinks. doc/clocking.rst gives the design and its
figures.

Trials
------

====== ========= ============================================ ========= ========
Trial  Placement Structure                                    Mean (ns) Spread
====== ========= ============================================ ========= ========
1      run 13    binary tree of 16 taps, gates on its first   3.666     0.425
                 level
2      run 13    trunk and spines, taps and gates on the      3.334     0.418
                 segment that passes them
3      run 13    every tap and gate beside a repeater         3.797     0.373
4      run 14    gates beside a repeater, taps on segments    3.213     0.363
5      run 14    trial 4 and the stage's repair               3.244     0.363
6      run 14    bank chains from any buffer input, every     3.247     0.393
                 1,100 um, second balance, repair
7      run 14    link_clk's own trunk, no long-wire repair,   3.247     0.393
                 repair
8      run 14    leaf registers over 200 um moved             3.245     0.416
9      run 14    taps in north and south halves, leaf         3.246     0.374
                 registers over 400 um and full leaves moved,
                 repair
====== ========= ============================================ ========= ========

Trial 1's first-level nodes drove seven loads, at 0.28 ns a stage, and the
slicer's gate hung 1.2 mm from its node, so its registers came last at
3.806 ns. Trial 2's first try rounded the spines' stage count down, to
segments of 1.5 mm that the tree builder's long-wire repair buffered again,
and its banks hung on the trunk, five of them on the net into the centre.
Trial 3 hung every tap beside a repeater too, where its buffer drove up to
1 mm of wire, and the repair buffered the spines again:

::

   [INFO RSZ-0047] Found 6 long wires.
   [INFO RSZ-0048] Inserted 7 buffers in 6 nets.

At a limit of 1,100 um the repair still buffered a spine segment of
1,021 um, and at 2,000 um it left link_clk's pin to drive 1.8 mm alone,
which took link_clk's mean from 2.233 to 2.332 ns. The trunks therefore
carry their own buffers and the repair is left out. In trial 5 the banks
at the band's ends found no net early enough for 400 um steps and led
their registers by 0.43 to 0.66 ns. Trial 7 found 140 registers hung on
leaves over 200 um from their drivers, u_is0's read register 770 um away at
a slew of 0.25 ns. Trial 8 moved them, but 78 found no leaf with a free slot
and took buffers of their own, on parent nets of up to 23 sinks or, kept to
the fanout limit, a stage deeper, at a spread of 0.472 ns. Trial 9 split
the taps instead, which left 103 registers to move, and also found the
sequencer's first leaf with seven sinks:

::

   leaves: FAIL  clknet_4_0__leaf_clock_trunk_28_net (driver clkbuf_4_0__f_clock_trunk_28_net) has 7 sinks, more than 6

Results
-------

Run 14's own tree and trial 9 on the same placement, slow corner:

=================================== ================= =================
Figure                              Run 14's tree     Trial 9
=================================== ================= =================
Mean insertion, placement           4.086 ns          3.246 ns
Spread, placement                   0.640 ns          0.374 ns
Mean insertion, global routes       4.266 ns          3.344 ns
Spread, global routes               0.670 ns          0.408 ns
Mean insertion, extracted           3.501 ns          not routed
Spread, extracted                   0.821 ns          not routed
Pin to the centre or the tree root  1.35 ns           1.23 ns
Hold buffers after the tree         2,621             2,333
of which at clk registers           364               114, and 7 bank pins
Worst register clock-pin slew       0.094 ns          0.096 ns
Widest clock net                    8 sinks           8 sinks
Leaves over six sinks               0                 5, none sequencer
Setup after the stage's repair      -1.023 ns         -0.523 ns
of which on clk paths               -0.63 ns          -0.30 ns
Bank leads at the band's ends       0.91 to 1.09 ns   0.62 to 0.72 ns
link_clk mean and spread            2.233, 0.035 ns   2.141, 0.035 ns
``make check-leaves``               pass              pass
=================================== ================= =================

Trial 9's lines for the top of the tree:

::

   cts: trunk from the pin to the centre at 3454,888 in 5 buffers
   cts: link_clk from its pin to its registers' centre in 5 buffers
   cts: of 118 registers on inner tree nets over 60 um or on leaves over 400 um from their driver or over the sink limit, 109 moved to leaves and 4 given leaf buffers
   cts: 90 buffers balance the branches to within 0.15 ns of the latest

The spread meets its target with placement parasitics and the mean does
not. The mean's floor there is about 3.22 ns, since the weight unit's
branch arrives at 3.37 ns (doc/clocking.rst). The extraction read run 13's
and run 14's trees 13% and 14% below their placement estimates, which would
put the new tree near 2.8 ns, but it read run 14's spread 28% above.

Not run
-------

No whole run has used the new tree, so neither target has been measured on
an extracted layout, and sign-off's clocks check, port skew and slew items
have not seen it. The bank leads at the band's ends have not been checked
against the banks' read and write paths on routed timing. Five leaves keep
seven sinks, against none in run 14's tree, none of them the sequencer's.
Hold repair after global routing and the hold buffers of a whole run were
not counted.
