Run 14: one make signoff of commit e85c8cc
==========================================

Run 14 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit
``e85c8cc``, unchanged from the first step to the last. It is the first
whole run of the RTL with packed register arrays (``a4373c3``), the wire
estimates fitted to the sign-off extraction with setup repair on every
failing endpoint after the tree and on the global routes (``7c9cb23``),
antenna repair in up to three rounds (``4b39d40``) and a hold margin of
0.05 ns. Its ``make signoff`` predates the ECO stage, so the sign-off
command judged the routed layout itself. The flow reached the stream in
3 h 36 min, an hour more than run 13, and the sign-off command then ran
every check in both modes at every corner on four cores.

.. image:: r14_route.png

Flow
----

================================== ============================================
Stage                              Result
================================== ============================================
Synthesis                          5 min
Placement                          29 min; WNS -1.134 ns, TNS -41.2 ns after
                                   the setup repair on the worst path
Clock tree and its repair          14 min; 2,621 hold buffers; setup -1.018 ns
                                   (flow-mode test-control bound), clk group
                                   -0.63 ns, hold +0.049 ns
Global routing                     19 min, no overflow, 17,632,728 um
Repair on global routes            156 slew, 6 fanout and 157 capacitance
                                   misses, 199 buffers; setup on all 223
                                   failing endpoints, -1.519 to -0.502 ns,
                                   TNS -103.8 to -2.1 ns; hold +0.050 ns;
                                   12 min
Detailed routing                   63,448, 20,630, 17,997, 245, 0 violations
Antenna repair, two rounds         87 nets over the ratio, 157 diodes, 5
                                   left; 11 diodes, none left; each round
                                   routed again to 0 violations
Whole route step                   2 h 19 min
================================== ============================================

The placed WNS of -1.134 ns misses the -0.5 ns target by more than run 13's
-0.63 ns. The two are not comparable. Run 14's placement is timed with the
fitted wire values, which put Metal5 at 204 aF/um where run 13's estimate
used 86, so every long net reads slower. Its worst path runs from a Booth
digit register of lane 2's coefficient multiplier through three
single-strength fan-out buffers (0.6 ns each, 5 to 8 loads) to
``out_data[5]``. The repair after placement works on the worst path only,
and it stopped there at -1.127 ns. The later repairs took these paths in.

The worst path after the tree, -1.018 ns, is a flow-mode bound: the test
controls ``scan_en`` and ``test_mode`` are held to one clk period to the
banks' enables. Sign-off holds them by case analysis in both modes, so it
does not time that path. The clk group read -0.63 ns there.

Sign-off
--------

The command's verdict was SIGNOFF FAIL after 2 h 22 min. Slack and
electrical are open as listed. rtl fails with 2,319 of 12,255 registers,
the output ``s_sym_valid`` and 420 bank inputs differing from the RTL,
which commit ``a4373c3``'s synthesized netlist did not show; it is not yet
diagnosed. lock fails because the clone's neighbouring lock copy was an
old one. Size (153,429 logic cells), antenna, routing, DRC, LVS, clocks,
power (156.3 mW) and static drop pass.

====================================== ======================== ========================
Figure                                 Run 13                   Run 14
====================================== ======================== ========================
func setup, slow corner                -1.082 ns, 114 endpoints -0.153 ns, 3 endpoints
func setup TNS, slow corner            -27.18 ns                -0.42 ns
Hold, fast corner, both modes          -0.012 ns, 1 endpoint    -0.017 ns, 2 endpoints
Pins over the slew limit, slow         6                        2 (bank inputs)
Pins over 300 fF, slow, typical, fast  10, 3, 0                 0, 0, 0
Pins over the fanout limit of 8        0                        5
Nets over the antenna ratio            9                        0
rtl, registers differing               611 of 12,106            2,319 of 12,255
Power, workload, typical               156.2 mW                 156.3 mW
Static IR drop                         0.12%                    0.16%
====================================== ======================== ========================

The worst setup paths are now two lane 1 coefficient registers, fed from
the twiddle unit's index register, and the weight unit's scale register:

::

   Startpoint: u_xform/lane[1].u_twiddle/index[4]$_DFF_PN0_
   Endpoint: u_xform/lane[1].u_lane/coef_copy[12]$_DFF_P_
                                          -0.1533   slack (VIOLATED)
   Startpoint: u_weight/u_recip/quotient[13]$_DFFE_PN_
   Endpoint: u_weight/scale_low_q$_DFF_P_
                                          -0.1417   slack (VIOLATED)

The lanes' accumulators, run 13's worst paths, now meet setup, so the miss
is within what sizing takes and no RTL change is needed for it. Hold misses
by 0.017 ns at the fast corner on a link_clk path in the sample receiver
(``u_smp_rx/in_ready`` to ``capture_valid``) and by 0.015 ns from
``scan_in[1]``. The capacitance misses are gone: with the fitted wire
values the repair saw the weight unit's bank address buses at their load.

The timer's fanout report is new, and the antenna repair after routing
causes it. Its diodes (``sg13g2_antennanp``) are loads, and on long nets it
hung up to 16 of them beside the logic loads:

::

   Pin                                   Limit Fanout  Slack
   u_tail/wire23155/X                        8     23    -15 (VIOLATED)
   fanout_tree_233/X                         8     12     -4 (VIOLATED)

``u_tail/net23154`` drives 7 gates and 16 diodes. The electrical check counts diodes as capacitance and not as fanout, and
passes these pins. Buffering such long nets before the repair would need no
diodes there.

Project checks
--------------

The scan shift simulation passed through all eight chains (1,619 flops on
each clk chain, 954 on link_clk). The four-state reset simulation, the
outline and pin rules, the leaf slots and the trace passed. The clock-tree
check failed on clk, with a spread of 0.821 ns and a mean insertion of
3.501 ns against 0.5 and 3.0 ns. Commit ``2edba3a`` replaces the top of the
tree with a placed trunk and balanced branches.

Run 15
------

Run 15, ``make signoff`` of commit ``f1b66a1`` with the ECO stage and the
stage stamps, started while run 14's sign-off ran. Its synthesis,
placement, tree and global route repeated run 14's exactly (placed WNS
-1.134 ns, 17,632,728 um of global routes), which shows the flow repeats at
a fixed thread count. It was stopped at the start of detailed routing, so
that run 14's sign-off kept the machine. Its stamps keep the stages it
finished.

Not run
-------

The ECO stage did not exist in this commit, so the sign-off judged the
routed layout before any ECO. The kit's extra DRC rules were left out, as in
every run here.
