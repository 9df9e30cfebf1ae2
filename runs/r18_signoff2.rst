Run 18: both sign-offs of the layouts after the ECO's hold round
=================================================================

This record goes on from runs/r18_signoff.rst, in the same build folder,
brought to ``4798240`` by ``git reset --hard`` to the main branch and, for
revision B's sign-off, to ``cf64b38``. Every flow stage, from synthesis to
revision B's ECO, was kept by its stamp (``make stages FLOW_THREADS=8
SIGNOFF_CORES=4``: "inputs unchanged since its last run, results kept"),
so both sign-offs judge the layouts that runs/r18_signoff.rst describes:
revision A's timing ECO with its hold round of eight delay cells, and
revision B's ECO on that layout.

Revision A's sign-off
---------------------

``signoff run signoff/medano.toml -D layout=eco -j 4 --record``, as the
stage ``signoff`` with the command line of ``make signoff``, at
``4798240``, from 22:00 to 00:56 UTC (10,498 s to its last check, the
static drop; 175 min in all). For its first 116 minutes nothing else ran
on the machine; after that, the rtl check alone (below) and then the
project's checks ran beside it. Verdict:

::

   FAIL  rtl          3 of 6 items passed, 6876 s
           fail outputs: 1 of 28 outputs differ from the RTL: s_sym_valid
           fail registers: 2283 of 12303 registers' next states differ from the RTL: tail_cs_we, tail_is_en, tail_is_we, u_output.credit[0], u_output.credit[1] and 2278 more
           fail macros: 420 of 4816 macro inputs differ from the RTL: u_is3.u_macro/A_ADDR[7], u_is3.u_macro/A_ADDR[9], u_is3.u_macro/A_DIN[0], u_is3.u_macro/A_DIN[1], u_is3.u_macro/A_DIN[2] and 415 more
           note: 196 registers of the RTL have no partner: u_tail.g_antenna[0].u_remover.select[0], u_xform.lane[1].u_lane.g_part[0].candidate_b[147], tail_is_en[2], tail_is_en[1], tail_is_en[0] and 191 more
           note: 21 registers of the final netlist have no partner: u_output.job[0], u_output.job[1], u_output.packet_word[0], u_output.packet_word[1], u_output.packet_word[2] and 16 more
   SIGNOFF FAIL medano (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, equiv, bench,
coverage, antenna, gatesim, crossings, mutants, parasitics, electrical,
placement, slack (39 of 39 items), corners, lvs, power, drc, grid,
constrained, exceptions, clocks, sdc, macros, routing, ir and goals. The
hold misses of the first sign-off are gone. Figures:

::

   pass setup/func/slow_1p08V_125C 0.35642 ns (at least 0), u_xform/lane[0].u_lane/pair_alone$_DFF_P_/Q to u_xform/lane[0].u_lane/g_part[1].candidate_b[144]$_DFF_P_/D
   pass setup/shift/slow_1p08V_125C 2.8887 ns (at least 0)
   pass hold/func/fast_1p32V_m40C 0.063655 ns (at least 0), u_chn_rx/capture_data[27]$_DFF_P_/Q to u_chn_rx/capture_data[30]$_DFF_P_/SCD
   pass hold/shift/fast_1p32V_m40C 0.063651 ns (at least 0)
   pass hold/func/typ_1p20V_25C 0.16786 ns (at least 0)
   pass hold/func/slow_1p08V_125C 0.2998 ns (at least 0)
   pass output_hold/func/fast_1p32V_m40C 0.10004 ns (at least 0), u_output/s_sym_data[6]$_DFFE_PN0P_/Q to s_sym_data[6]
   pass slew/func/slow_1p08V_125C 0 pins over; worst u_wa3/u_macro/A_ADDR[9] 0.573 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_cs3/u_macro/A_DOUT[28] 17.78 fF (at most 64)
   pass total 156.5 mW on the run case=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD 0.14092 % (at most 2), 1.69 mV at clkbuf_0_clock_trunk_31_net (2839.92, 407.732)
   pass drop/VSS 0.13292 % (at most 2), 1.59 mV at clock_trunk_6 (2425.68, 888.689)
   figures: bench_frame_cycles=33093 bench_frame945_cycles=59494 synth_cells=1.6875e+05 die_area_um2=1.1989e+07 core_area_um2=1.1792e+07 cell_area_um2=2.7178e+06 wire_length_um=1.4821e+07 power_mw=156.51 period_ns=10 setup_slack_ns=0.35642 hold_slack_ns=0.063651 timed_endpoints=52882 exceptions=16 excepted_endpoints=3138 max_delays_ns=10
   clocks: clock_skew_ns 0.397, clock_latency_ns 2.740, port_skew_ns 0.086

The bench noted that its runs took 64 s in all, over the 40 s that keeps
gate simulation and mutant runs short.

The rtl check
~~~~~~~~~~~~~

The check's folder shows its course. The written reading of the RTL
(read_slang-written) was read at 22:02 and 22:03. The comparison on it
had not ended at 23:41, 98 minutes later, when the check read the RTL a
second time (read_slang-optimised: proc, then Yosys's coarse synthesis and
opt -full) and compared on that reading, which pairs 12,303 registers
against the first reading's 12,570. Its failure is that of the unpaired
registers, as in runs 14 and 18's first sign-off. The machine's load
average was 3 to 4 of its 15 cores through the whole run, so the run's
load does not explain it.

The same layout alone, at ``4798240``, from 23:56 to 00:17, beside the
end of the whole run:

::

   signoff run signoff/medano.toml --only rtl -D layout=eco -j 4 --out build/signoff/r18_rtl
   PASS  rtl          7 of 7 items passed, 1244 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 24 of 42538 compare points rest on 20000 random cycles (u_xform.lane[0].u_lane.g_part[0].v25[18], u_xform.lane[0].u_lane.g_part[0].v25[19], u_xform.lane[0].u_lane.g_part[1].v25[18] and 21 more)

   pass outputs: 28 of 28 outputs proved equal to the RTL
   pass registers: 12546 of 12570 registers' next states proved equal to the RTL
   pass macros: 4816 of 4816 macro inputs proved equal to the RTL
   pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The whole run's equiv check proved the final netlist equal to the
synthesized one, and its gatesim check passed all bench runs on the final
netlist. The check thus fails in whole runs of a layout that it passes
alone, three times out of three on the current RTL's layouts (the first
sign-off at 6,175 s, this one at 6,876 s), and signoff/pending now lists
it as a ``tool:`` row (``cf64b38``). ``make rtl-alone``, which ``make
signoff`` runs after revision A's whole run, stands in: the check in a run
of its own on the same layout, with ``make rtl-alone-verdict`` reading its
status from the report. That reader was seen to pass on the report above
and to fail on the first sign-off's report (``rtl fail``) and on a missing
file. Since the row came after this run, its verdict stays SIGNOFF FAIL; a
whole run with the row reads SIGNOFF OPEN at best, and the stage's stamp
now differs, so ``make signoff`` runs revision A again.

The project's checks
--------------------

After the whole run's extraction, at ``4798240``, from 00:36 UTC, on the
layout that it judged (``make -k -j 2 signoff-checks trace``, 22 min, then
``make clock-corners``, 7 min): every check passed.

::

   scan_shift: all 8 chains passed (chains 0 to 6: 1,618 to 1,619 clk flops each, 11,332 in all; chain 7: 954 link_clk flops)
   reset_x: first status word 000002, code 2; n_smp_ready 1 n_chn_ready 1, 5 status words sent after 60 clk cycles
   check: pass  die 6924.96 x 1731.24 um is 4:1 within 1% (4.0000)
   check: pass  starting utilization 52.97% (macros 4224907 um2, synthesized cells 2021345 um2, core of CORE_AREA) is 52% within 1 point
   leaves: 161 sequencer registers on 50 leaves, at most 6 sinks a leaf
   trace: every transform matches the model
   trace: every revision B transform matches the model

``make clock-corners``, each corner in a session of its own on sign-off's
extraction of that corner:

========= ========= ============== =========
Clock     Corner    Mean insertion Spread
========= ========= ============== =========
clk       slow      2.914 ns       0.414 ns
clk       typical   1.993 ns       0.294 ns
clk       fast      1.458 ns       0.267 ns
link_clk  slow      2.047 ns       0.035 ns
link_clk  typical   1.409 ns       0.034 ns
link_clk  fast      1.027 ns       0.033 ns
========= ========= ============== =========

Sign-off's budget references (the clocks check's mean arrivals) were
2.740, 1.869 and 1.361 ns for clk and 1.932, 1.327 and 0.964 ns for
link_clk at the slow, typical and fast corners.

Revision A's views
------------------

``make views VIEW_RESULTS=build/medano/results/ihp-sg13g2/medano/eco``,
after the checks, on the layout above and its sign-off extraction
(13 min, each corner's model and each mode's SDC in a session of its own):

::

   views: func budgets of clk count from u_xform/u_issue/flight_row[372]$_DFF_P_/CLK
   views: func budgets of link_clk count from u_smp_rx/u_fifo/words[4][42]$_DFFE_PP_/CLK
   views: wrote medano_slow.lib and medano_slow.spef
   views: wrote medano.lef, medano.v and medano_func.sdc
   views: shift budgets of clk count from u_xform/u_issue/flight_row[372]$_DFF_P_/CLK
   views: shift budgets of link_clk count from u_smp_rx/u_fifo/words[4][42]$_DFFE_PP_/CLK
   views: wrote medano_shift.sdc
   views: func budgets of clk count from u_xform/lane[1].u_lane/acc_diff[182]$_DFF_P_/CLK
   views: func budgets of link_clk count from u_chn_rx/u_fifo/words[7][42]$_DFFE_PP_/CLK
   views: wrote medano_typ.lib and medano_typ.spef
   views: func budgets of clk count from u_tail/decision[541]$_DFF_P_/CLK
   views: func budgets of link_clk count from u_smp_rx/u_fifo/words[7][17]$_DFFE_PP_/CLK
   views: wrote medano_fast.lib and medano_fast.spef
   check_view_sdc: build/medano/views/medano_func.sdc: all 300 port delays carry a reference pin
   check_view_sdc: build/medano/views/medano_shift.sdc: all 300 port delays carry a reference pin

Both SDCs are written in the slow corner's sessions and name the slow
corner's reference registers; the typical and fast sessions chose others,
as sign-off's sessions of those corners do (README, open items).

Revision B's sign-off
---------------------

``signoff run signoff/medano_b.toml -j 4 --record --out
build/signoff/medano_b``, as the stage ``signoff_b`` with the command line
of ``make signoff``, at ``cf64b38`` (whose only changes against
``4798240`` are signoff/pending and the Makefile's ``rtl-alone``), from
01:02 UTC, after revision A's run had ended. ``make revb-frozen-check``
passed before it (``frozen_except: signoff/revb_frozen.toml names the
ECO's 32 cells``). Verdict:

::

   FAIL  rtl          3 of 6 items passed, 5653 s
           fail registers: 2282 of 12308 registers' next states differ from the RTL
           note: 196 registers of the RTL have no partner; 21 registers of the final netlist have no partner
   pass setup/func/slow_1p08V_125C 0.35642 ns (at least 0)
   pass hold/func/fast_1p32V_m40C 0.063655 ns (at least 0)
   pass output_hold/func/fast_1p32V_m40C 0.10201 ns (at least 0)
   pass slew/func/slow_1p08V_125C 0 pins over; worst u_wa3/u_macro/A_ADDR[9] 0.5764 ns (at most 0.5952)
   pass total 156.6 mW; drop/VDD 0.14158 % (at most 2), 1.7 mV
   PASS  frozen       6 of 6 items passed, 1008 s
   SIGNOFF FAIL medano_b (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

The run took 155 min (9,256 s to its last check). Every check but rtl
passed, frozen with the committed list of 32 cells among them.

The rtl check failed as revision A's did, although revision B's
configuration gives each tool eight times the command's time-out: the
written reading was read at 01:05 and 01:06, and the check turned to the
second reading at 02:17, about 70 minutes later, sooner than revision A's
98 minutes at four times. The time-out setting thus does not govern the
turn. The same layout alone, from 02:37 to 02:54, beside the end of the
whole run:

::

   signoff run signoff/medano_b.toml --only rtl -j 4 --out build/signoff/r18_rtl_b
   PASS  rtl          7 of 7 items passed, 973 s
           note: not a full proof: 23 of 42553 compare points rest on 20000 random cycles (u_xform.lane[0].u_lane.g_part[0].v25[18], u_xform.lane[0].u_lane.g_part[0].v25[19], u_xform.lane[0].u_lane.g_part[0].v25[21] and 20 more)

   pass outputs: 28 of 28 outputs proved equal to the RTL
   pass registers: 12552 of 12575 registers' next states proved equal to the RTL
   pass macros: 4816 of 4816 macro inputs proved equal to the RTL
   pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

It took 16 min 23 s of wall time and 15 min 49 s of processor time, so
the check's comparison runs on one core. signoff/pending now lists
revision B's check as a ``tool:`` row too, and ``make signoff`` runs
``make rtl-alone`` with signoff/medano_b.toml after revision B's whole run.

Revision B's checks and views
-----------------------------

``make revb-checks`` and ``make revb-views`` ran side by side from 02:39,
once the whole run's extraction had passed, beside its later checks (18
and 15 min). Every check passed:

::

   scan_shift: all 8 chains passed (chain 3: 1,624 flops, the five threshold flops added; the others as revision A's)
   reset_x: first status word 000002, code 2; n_smp_ready 1 n_chn_ready 1, 5 status words sent after 60 clk cycles
   check: pass  die 6924.96 x 1731.24 um is 4:1 within 1% (4.0000)
   clock_tree: pass  clk skew 0.414 ns over 11337 flops at the slow corner is at most 0.5 ns
   clock_tree: pass  clk mean insertion 2.915 ns at the slow corner is at most 3.0 ns
   clock_tree: pass  link_clk skew 0.035 ns over 954 flops at the slow corner is at most 0.5 ns
   clock_tree: pass  link_clk mean insertion 2.047 ns at the slow corner is at most 3.0 ns
   leaves: 161 sequencer registers on 50 leaves, at most 8 sinks a leaf
   check_view_sdc: build/medano/views_b/medano_func.sdc: all 300 port delays carry a reference pin
   check_view_sdc: build/medano/views_b/medano_shift.sdc: all 300 port delays carry a reference pin

Not run
-------

- A whole sign-off of either revision with the two ``tool:`` rows; each
  would read SIGNOFF OPEN at best, and the stamps of both sign-off stages
  now differ, so ``make signoff`` runs both again.
- The release runs.
- The local run of ``.ci/run`` on the commit that lands this record; the
  change since the last CI run is the Makefile's ``rtl-alone`` targets,
  which CI does not call, signoff/pending and documents.
