Run 18: revision A's sign-off, the ECO's hold round, and revision B's frozen list
===================================================================================

This record goes on from runs/r18_route.rst, in the same build folder. The
clone was brought to each commit named below by ``git reset --hard`` to the
main branch; no commit between ``ccd814a`` and ``cd73550`` changes an input
of a flow stage.

Revision A's sign-off
---------------------

``signoff run signoff/medano.toml -D layout=eco -j 4 --record``, as the
stage ``signoff`` (``scripts/stage.py signoff`` with the command line of
``make signoff``), at ``cd73550``, from 15:58 to 18:47 UTC (10,288 s, the
static drop last). For its first 35 minutes two runs of ``signoff run
signoff/medano_b.toml --only frozen -j 2`` (below) ran beside it, and
nothing else. Verdict:

::

   FAIL  rtl          3 of 6 items passed, 6175 s
           fail outputs: 1 of 28 outputs differ from the RTL: s_sym_valid
           fail registers: 2281 of 12303 registers' next states differ from the RTL: tail_cs_we, tail_is_en, tail_is_we, u_output.credit[0], u_output.credit[1] and 2276 more
           fail macros: 420 of 4816 macro inputs differ from the RTL: u_is3.u_macro/A_ADDR[7], u_is3.u_macro/A_ADDR[9], u_is3.u_macro/A_DIN[0], u_is3.u_macro/A_DIN[1], u_is3.u_macro/A_DIN[2] and 415 more
   FAIL  slack        37 of 39 items passed, 7620 s
           fail hold/func/fast_1p32V_m40C: -0.006704 ns (at least 0), u_chn_rx/capture_data[43]$_DFF_P_/Q to u_chn_rx/u_fifo/words[7][43]$_DFFE_PP_/D; 5 of 25598 endpoints miss, by 0.009607 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.006711 ns (at least 0), u_chn_rx/capture_data[43]$_DFF_P_/Q to u_chn_rx/u_fifo/words[7][43]$_DFFE_PP_/D; 5 of 24550 endpoints miss, by 0.009642 ns in all
   SIGNOFF FAIL medano (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them bench, mutants (6,015 s), gatesim,
equiv, crossings, drc, lvs, routing, antenna, electrical, clocks, power and
ir. Figures of the items that passed:

::

   pass setup/func/slow_1p08V_125C 0.35642 ns (at least 0), u_xform/lane[0].u_lane/pair_alone$_DFF_P_/Q to u_xform/lane[0].u_lane/g_part[1].candidate_b[144]$_DFF_P_/D
   pass hold/func/typ_1p20V_25C 0.16786 ns (at least 0)
   pass hold/func/slow_1p08V_125C 0.2998 ns (at least 0)
   pass slew/func/slow_1p08V_125C 0 pins over; worst u_wa3/u_macro/A_ADDR[9] 0.573 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_cs3/u_macro/A_DOUT[28] 17.78 fF (at most 64)
   pass total 156.5 mW on the run case=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD 0.14092 % (at most 2), 1.69 mV at clkbuf_0_clock_trunk_31_net (2839.92, 407.732)
   pass drop/VSS 0.13292 % (at most 2), 1.59 mV at clock_trunk_6 (2425.68, 888.689)
   figures: bench_frame_cycles=33093 bench_frame945_cycles=59494 synth_cells=1.6875e+05 die_area_um2=1.1989e+07 cell_area_um2=2.7177e+06 wire_length_um=1.4821e+07 power_mw=156.51

The bench notes that its runs took 59 s in all, over the 40 s that keeps
gate simulation and mutant runs short. The record that the run wrote to
runs/signoff.csv is not committed, since the verdict is FAIL; the
committed file still holds run 17's figures.

The hold misses
~~~~~~~~~~~~~~~

The five endpoints are words of the channel link FIFO, bit 43, at -0.0067,
-0.0011, -0.0009, -0.0006 and -0.0004 ns. The path is the capture register,
an inverter of fanout 8 and each word's o21ai input gate, 0.431 ns from the
launch clock pin; the capture clock comes 0.108 ns later over another
branch of the link clock's tree, and the link clock's 0.5 ns hold
uncertainty applies. The ECO had reported every hold path at +0.05 ns
after its repair (run 18's route record), and -0.018 ns on its own
extraction after its route.

The rtl check
~~~~~~~~~~~~~

The check's folder holds a second reading of the RTL, started at 17:32,
about 95 minutes after the first, and its failure is that reading's, as in
run 14 (runs/r14r_rtl_check.rst): 196 registers of the RTL and 21 of the
netlist have no partner, and the failing registers follow from them. The
same layout was judged by the rtl check alone, in a folder of links to the
build, from about 17:53 to 18:12, beside the end of the whole run:

::

   signoff run signoff/medano.toml --only rtl -D layout=eco -j 4 --out .../out_rtl
   PASS  rtl          7 of 7 items passed, 1099 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 24 of 42538 compare points rest on 20000 random cycles (u_xform.lane[0].u_lane.g_part[0].v25[18], u_xform.lane[0].u_lane.g_part[0].v25[19], u_xform.lane[0].u_lane.g_part[1].v25[18] and 21 more)

The layout thus matches the RTL, and the failure comes with the whole
run, where the check shares the machine with the mutant and gate
simulations. Revision B's configuration now gives each tool eight times
the command's time-out (``patience = 8``). Revision A's keeps four,
because the extraction stage reads signoff/medano.toml and a change would
start the layout's extraction and both ECOs again.

Revision B's frozen list
------------------------

``signoff run signoff/medano_b.toml --only frozen -j 2`` on run 18's
revision B layout, from a folder of links to the build with its own copy
of signoff/, first with one name excepted in an included file (to see how
the check prints and matches names, and that an included except list is
read), then with the list that ``scripts/frozen_except.py`` writes from
the ECO's log (``10e2429``):

::

   FAIL  frozen       4 of 6 items passed, 549 s
           fail clock_tree: 5 changes: u_loader.cfg_exit_exp[0]$_DFFE_PP_ (added), u_loader.cfg_exit_exp[1]$_DFFE_PP_ (added), u_loader.cfg_exit_exp[2]$_DFFE_PP_ (added), u_loader.cfg_exit_exp[3]$_DFFE_PP_ (added), u_loader.cfg_exit_exp[4]$_DFFE_PP_ (added)
           fail placement: 26 changes: u_seq._427_ (removed), u_seq._428_ (removed), u_seq._713_ (removed), u_seq._714_ (removed), u_seq._715_ (removed) and 21 more
           note: placement: frozen.except allows 1 changes

   PASS  frozen       6 of 6 items passed, 569 s
           note: clock_tree: frozen.except allows 5 changes
           note: placement: frozen.except allows 27 changes

The list names the five threshold flops and the 27 gates that the ECO
removes, 32 cells in all, where the old pattern ``u_seq.*`` excepted the
sequencer's 619 cells. Revision B's full sign-off with the list has not
run (below).

Views
-----

``make views VIEW_RESULTS=build/medano/results/ihp-sg13g2/medano/eco``, at
``cd73550``, on the layout that revision A's sign-off judged, with its
extraction (16 min):

::

   views: func budgets of clk count from u_xform/u_issue/flight_row[372]$_DFF_P_/CLK
   views: func budgets of link_clk count from u_smp_rx/u_fifo/words[4][42]$_DFFE_PP_/CLK
   views: wrote medano_slow.lib and medano_slow.spef
   views: wrote medano.lef, medano.v and medano_func.sdc
   views: shift budgets of clk count from u_xform/u_issue/flight_row[372]$_DFF_P_/CLK
   views: shift budgets of link_clk count from u_smp_rx/u_fifo/words[4][42]$_DFFE_PP_/CLK
   views: wrote medano_shift.sdc
   views: func budgets of clk count from u_xform/lane[1].u_lane/acc_diff[182]$_DFF_P_/CLK
   views: func budgets of link_clk count from u_smp_rx/u_fifo/words[5][37]$_DFFE_PP_/CLK
   views: wrote medano_typ.lib and medano_typ.spef
   views: wrote medano_fast.lib and medano_fast.spef
   check_view_sdc: build/medano/views/medano_func.sdc: all 300 port delays carry a reference pin
   check_view_sdc: build/medano/views/medano_shift.sdc: all 300 port delays carry a reference pin

Each corner's model was written in a session of its own. The SDCs are
written from the slow corner's session; the typical corner's session
chose other reference registers, as the README's open items say.
Revision B's views were not written, since they read revision B's own
sign-off extraction, which has not run.

The ECO's hold round
--------------------

The eco stage now ends with ``flow/eco_hold.tcl`` (``make eco-hold``).
Run 18's ECO had repaired hold with repair_timing, which times on its own
estimates of the nets in place of the extraction that the script reads
before it, so it saw +0.05 ns on paths that its route left at -0.018 ns.
The round reads the database afresh from ``6_1_fill.odb``, times it on the
ECO's own extraction of the routed change (``6_1_eco.spef``), and puts the
kit's shortest delay cell ahead of each endpoint under the flow's 50 ps
hold margin, where the endpoint has 1 ns of setup slack to give, then
routes that change as the ECO does.

Three trials ran before the round as committed, and were stopped or
failed: a repair_timing round on the same database saw +0.059 ns and
changed nothing; a floor of 20 ps crashed (signal 11) after its first
insertion, on a path end that the insertion had freed; and that fault
mended, a run was stopped once its first pass had shown the figures that
the committed comment in ``flow/flow.mk`` now cites. The committed round
ran as the stage ``eco`` (``scripts/stage.py eco -- make eco-hold``) with
the files of ``043a5dc``, from 19:22 to 20:10 UTC on eight threads, on the
ECO result that the stage had written at ``ccd814a``. That script is the
same repair and route as the committed ``flow/eco.tcl``, whose route
steps have since moved into ``flow/eco_route.tcl`` unchanged; the ECO's
first part was not run again, and the stage's stamp is that of
``043a5dc``.

::

   figures eco_hold_start: setup WNS 0.367 ns, hold WNS -0.018 ns
   eco: hold WNS -0.018 ns after the route is under 0.05 ns; hold round
   eco: sg13g2_dlygate4sd1_1 eco_hold_0 ahead of u_chn_rx/u_fifo/words[7][43]$_DFFE_PP_/D, hold -0.018 ns, setup 11.701 ns
   eco: sg13g2_dlygate4sd1_1 eco_hold_1 ahead of u_chn_rx/u_fifo/words[6][43]$_DFFE_PP_/D, hold -0.012 ns, setup 11.438 ns
   eco: sg13g2_dlygate4sd1_1 eco_hold_2 ahead of u_chn_rx/u_fifo/words[5][43]$_DFFE_PP_/D, hold -0.012 ns, setup 11.338 ns
   eco: sg13g2_dlygate4sd1_1 eco_hold_3 ahead of u_chn_rx/u_fifo/words[0][43]$_DFFE_PP_/D, hold -0.011 ns, setup 11.620 ns
   eco: sg13g2_dlygate4sd1_1 eco_hold_4 ahead of u_chn_rx/u_fifo/words[2][43]$_DFFE_PP_/D, hold -0.011 ns, setup 11.703 ns
   eco: sg13g2_dlygate4sd1_1 eco_hold_5 ahead of u_chn_rx/u_fifo/words[3][43]$_DFFE_PP_/D, hold -0.009 ns, setup 11.594 ns
   eco: sg13g2_dlygate4sd1_1 eco_hold_6 ahead of u_chn_rx/u_fifo/words[1][43]$_DFFE_PP_/D, hold -0.009 ns, setup 11.745 ns
   eco: sg13g2_dlygate4sd1_1 eco_hold_7 ahead of u_chn_rx/u_fifo/words[4][43]$_DFFE_PP_/D, hold -0.007 ns, setup 11.637 ns
   eco: 8 cells added, resized or moved; wires of 8 of 16 nets taken up; 16 signal nets without wires
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 nets over the antenna ratio after detailed routing
   figures eco_hold_end: setup WNS 0.367 ns, hold WNS 0.059 ns

The route took 14 min 26 s of the round's 48 min; the final report and the
stream followed. Cell area rose by 116 um2 (6,942,577 to 6,942,693 um2).
On the flow's extraction the round took link_clk's worst hold from
-0.018 to +0.06 ns at the fast corner, with clk at +0.06 ns.

Sign-off's timing of the layout after the round, the parasitics and slack
groups alone, ``signoff run signoff/medano.toml --only parasitics,slack -D
layout=eco -j 4 --out build/signoff/r18_hold`` (2,094 s), beside revision
B's ECO:

::

   pass setup/func/slow_1p08V_125C 0.35642 ns (at least 0), u_xform/lane[0].u_lane/pair_alone$_DFF_P_/Q to u_xform/lane[0].u_lane/g_part[1].candidate_b[144]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C 0.063655 ns (at least 0), u_chn_rx/capture_data[27]$_DFF_P_/Q to u_chn_rx/capture_data[30]$_DFF_P_/SCD
   pass hold/shift/fast_1p32V_m40C 0.063651 ns (at least 0), u_chn_rx/capture_data[27]$_DFF_P_/Q to u_chn_rx/capture_data[30]$_DFF_P_/SCD
   pass hold/func/typ_1p20V_25C 0.16786 ns (at least 0)
   pass hold/func/slow_1p08V_125C 0.2998 ns (at least 0)
   SIGNOFF PARTIAL medano (not signed off): 2 passed

Every setup and hold item of both modes at the three corners passes, and
setup is unchanged. This is a partial run, not a sign-off: the other
checks of the whole run have not judged this layout.

Revision B's ECO again
----------------------

The stage ``revb`` ran from 20:10 to 21:23 on the layout after the hold
round, beside the timing groups above, and made the same change as
before:

::

   eco: 21 register pins proved equal to revision B, over 79 inputs and 371 cells
   eco: 129 cells added, 0 cells moved, 27 removed
   eco: 4 of the change's nets over the antenna ratio after detailed routing: {smp_rd_data\[15\]} revb_split_net revb_buffer_net_4 revb_buffer_net_5
   eco: 0 of the change's nets over the antenna ratio after antenna round 1
   eco: done, 138 cells added, 0 moved, 27 removed, 0 of the change's nets over the antenna ratio

``make revb-frozen-check`` on its log then passed:

::

   frozen_except: signoff/revb_frozen.toml names the ECO's 32 cells

Not run
-------

- Revision A's whole sign-off of the layout after the hold round, and
  revision B's sign-off, checks and views. Both sign-offs
  take over two hours each at this size and cannot run side by side
  (revision B's peaks at about 38 GB).
- The project's layout checks (``signoff-checks``, ``trace``,
  ``clock-corners``) on any run 18 layout.
