Run 13: one make signoff of commit d1c68e9
==========================================

Run 13 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit
``d1c68e9``, unchanged from the first step to the last. It is the first
whole run of the flow changes of commit ``fc85337``: the link reset
synchronizers in the link fence, clock nets over the fanout limit split,
registers moved off inner tree nets, and the repair on global routes at a
50% capacitance margin. It reached the stream in 2 h 36 min, and the
sign-off command then ran every check in both modes at every corner on four
cores, alongside the project's checks and the trace, and ended in 2 h 6 min.

.. image:: r13_route.png

Flow
----

================================== ============================================
Stage                              Result
================================== ============================================
Synthesis                          7.5 min, the netlist of run 12
Placement                          31 min; WNS -0.630 ns, TNS -3.4 ns after the
                                   setup repair on the worst path
Clock tree and its repair          6 min; setup -0.767 ns, hold +0.028 ns;
                                   2 link_clk nets of 16 sinks split, 128
                                   registers moved off inner tree nets
Global routing                     14 min, no overflow, 17,651,728 um
Repair on global routes            95 slew, 5 fanout, 327 capacitance misses,
                                   328 buffers; setup -1.377 ns, TNS -161 ns,
                                   hold +0.029 ns
Detailed routing                   63,024, 19,720, 17,582, 200, 0 violations
Antenna repair, one round          124 nets over the ratio, 190 diodes, routed
                                   again to 0 violations, 9 nets left
Whole route step                   91 min
================================== ============================================

Sign-off
--------

The command's verdict was SIGNOFF FAIL, with 23 checks passing. The only
failed check was clocks, whose items all passed. It failed because
signoff/pending still held a row for it, and a row with nothing failing
under it fails its check. That row has been removed, so the same report now
reads OPEN on size, rtl, antenna, slack and electrical.

====================================== ======================== ========================
Figure                                 Run 12                   Run 13
====================================== ======================== ========================
func setup, slow corner                -1.349 ns, 188 endpoints -1.082 ns, 114 endpoints
func setup TNS, slow corner            -49.48 ns                -27.18 ns
Hold, fast corner, both modes          -0.014 ns, 3 endpoints   -0.012 ns, 1 endpoint
link_clk port skew, slow corner        0.805 ns                 0.016 ns
clk port skew, slow corner             0.384 ns                 0.326 ns
Clock slew, typical corner             214 ps at 5 pins         97 ps
Pins over the slew limit, slow         16                       6
Pins over 300 fF, slow, typical, fast  24, 10, 2                10, 3, 0
Nets over the antenna ratio            3                        9
rtl, registers differing               2,297 of 11,396          611 of 12,106
Power, workload, typical               154.5 mW                 156.2 mW
Static IR drop                         0.17%                    0.12%
====================================== ======================== ========================

The worst setup path is still a lane's accumulator:

::

   Startpoint: u_xform/lane[1].u_lane/g_part[1].g_slot[0].g_kind[0].g_half[0].g_select[0].g_live.select_copy$_DFF_P_
   Endpoint: u_xform/lane[1].u_lane/imag_sum[27]$_DFF_P_
                                          -1.0821   slack (VIOLATED)

The one hold miss is a scan data input in the weight unit, from
``u_weight/first[59]`` to ``u_weight/u_recip/g_unit[11].kept[23]`` SCD,
-0.012 ns at the fast corner. The clocks check now passes in both modes:
with the link reset synchronizers in the link fence, link_clk's port skew
fell from 0.805 ns to 0.016 ns, and with no register left on an inner tree
net, the clock slew fell from 214 ps to 97 ps. The capacitance misses moved
from the bank read buses to the weight unit's bank address registers
(``u_weight/cs_addr[31]``, 361 fF at the slow corner).

Project checks
--------------

The scan shift simulation passed through all eight chains (1,624 to 1,625
flops on clk, 954 on link_clk). The four-state reset simulation, the outline
and pin rules, the leaf slots (161 sequencer registers on 49 leaves) and the
trace also passed. The clock-tree check failed on clk: a spread of 0.727 ns
and a mean insertion of 3.551 ns, against 0.5 and 3.0 ns. link_clk passes
both, with 0.035 and 1.897 ns against 0.865 and 2.375 ns in run 12.

Not run
-------

``make eco`` was not run on this layout. The kit's extra DRC rules were
left out, as in every run here.
