Run 04: clock tree and first global route
=========================================

The placed database of run 02 (RTL of commit ccdbf76) was taken through the
clock-tree stage of commit 0b9e4d8 and into global routing, on eight
threads, to try the stages after placement before the RTL fixes of run 03
were placed. Global routing did not end, so there is no routed database, no
GDS and no full sign-off run yet.

Clock tree
----------

The first try stopped in hold repair with setup at -16.05 ns and hold at
-33.5 ns. The hook that takes the banks' clock pins off the tree looked for
the tree's buffers by instance name, found none, and joined all 24 bank clock
pins to the unbuffered clock port net. It now recognizes the buffers by
master and stops with an error when it finds no inner net. The second try
took 11 minutes.

========================== ============ ============ ============ ============
Step                       Setup WNS    Setup TNS    Hold WNS     Area (um2)
========================== ============ ============ ============ ============
Tree built                 -7.37        -42,410      -1.02        6,543,754
Setup repair, worst 1%     -5.50        -31,410      -1.02        6,545,697
Hold repair, 3,104 cells   -5.50        -31,538      +0.03        6,596,365
========================== ============ ============ ============ ============

Slow corner for setup, both corners for hold (0.03 ns margin), propagated
clocks and placement parasitics, constraints in their flow mode, with
``scan_en`` and ``test_mode`` free so that shift paths get hold repair too.

The project's checks on this database give:

============================== =============================== ===========
Check                          Figure                          Result
============================== =============================== ===========
Scan shift, eight chains       1,424 or 1,425 flops in 0 to 6,  pass
                               954 in chain 7
Reset, four-state              no control output unknown       pass
Clock arrival spread, clk      1.49 ns (target 0.5)            fail
Mean insertion, clk            5.56 ns (target 3.0)            fail
Spread and insertion, link_clk 0.76 and 3.17 ns                fail
Sequencer leaves               2 of 48 leaves with 7 sinks     fail
============================== =============================== ===========

The bank clock lead is not what the plan asks for. The wrapper registers are
clocked at 4.82 to 5.13 ns. CS0, CS1, IS0 and IS1 are clocked 2.7 to 3.7 ns
ahead of them, and the other 12 banks 0.1 to 1.2 ns behind. The hook chose
the inner net by its depth in the tree, and the 27 buffers that balance the
latency make a deep net early in depth but not in time. The worst read paths
are WB3 at -3.38 ns and CS3 at -2.03 ns. The hook must choose the net by its
arrival, about 1 ns ahead of the registers, nearest the bank.

Global route
------------

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
the router overflowed and spent 2 minutes on each extra iteration. With 0.3,
0.3 and 0.15, five rounds of five extra iterations each still overflowed,
and each round dropped the clock nets' routing rules. The run was left going
after an hour without a result. The placement packs 182,000 cells at the
placer's 0.60 density into the middle third of the band (see run 02's
picture), which is the likely cause, together with the store buses that
cross it. The congestion report is written only when the router ends, so the
cause has not been confirmed.

``signoff run --early`` on the clock-tree database passes (sdc, constrained,
exceptions), and ``--only crossings`` passes once the two reset
synchronizers between the domains are listed.
