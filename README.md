# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 153,000 logic cells.

![Routed layout, run 13](runs/r13_route.png)

## Targets and results

Figures come from run 13 (runs/r13_route.rst): one `make signoff` in a
fresh clone of commit `d1c68e9`, unchanged through the run, on the RTL
freeze (`7e02fd7`). It took 2 h 36 min to the stream on eight threads and
2 h 6 min of sign-off on four cores.

The design is **not signed off**. Run 13's sign-off ran every check. 23
passed, and the clocks check passed every item. Size, rtl, antenna, slack
and electrical are open, each under its row in signoff/pending with its
figure. The command's verdict was SIGNOFF FAIL, only because the pending
list still held a row for the clocks check, which a row with nothing
failing under it fails. That row is now removed. Its figures are in runs/signoff.csv, written by the command's
`--record`. The project's clock-tree check fails on clk too.

Commits after run 13 change the flow and the RTL. No whole run has used
them yet; each has a trial:

| Commit | Change | Trial |
|---|---|---|
| `4b39d40` | antenna repair after routing in up to three rounds at a 20% ratio margin | on run 12's routed database, 3 nets over the ratio to none |
| `a4373c3` | packed register arrays and compared stage lookups, so that register names survive synthesis (a reason from run 12's rtl check) | the rtl check on the synthesized netlist: 0 registers differ, 2 unpaired, against 611 and 467 |
| `7c9cb23` | wire estimates fitted to the sign-off extraction, setup repair on every failing endpoint after the tree and on the global routes | trial r13b: WNS -0.222 ns on the global routes, against -1.377 ns in run 13 (runs/r13b_trial.rst) |
| `23ec417` | hand-off timing views from sign-off's extraction of each corner | `make views` on run 12's layout |
| `7c96727` | an ECO on the routed layout that routes only its changes | `make eco` on run 12's layout: the route converges, sign-off setup -1.051 ns against -1.349 ns (runs/r12_eco.rst) |

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -0.63 ns, TNS -3.4 ns | run 13, placed |
| Core clock after the tree and its repair | 10.0 ns, WNS 0 | -0.767 ns (placement parasitics, flow mode) | run 13 |
| Core clock, global routes | 10.0 ns, WNS 0 | -1.377 ns, TNS -161 ns (global-route parasitics, flow mode); -0.222 ns, TNS -1.9 ns with commit `7c9cb23` (estimate) | run 13; trial r13b |
| Core clock, routed, extracted | 10.0 ns, WNS 0 | func -1.082 ns at the slow corner (114 endpoints, TNS -27.2 ns, the lanes' accumulators), +3.05 typical; shift +0.80 ns slow | run 13 sign-off |
| Hold, routed, every corner | 0 | -0.012 ns at the fast corner in both modes (1 endpoint, a scan data input in the weight unit); +0.02 typical, +0.11 slow | run 13 sign-off |
| Link clock | 16.534 ns, WNS 0 | met at every corner | run 13 sign-off |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run |
| Transform issue sequence | equal to the model | equal, all 57 transforms of four cases | `make trace` |
| Planned size | 35,000 cells (limit 105,000 synthesized) | 153,380 logic cells by the size check | synthesis of `7e02fd7` |
| Outline | 4:1 at 52% starting utilization | 6,924.96 x 1,731.24 um, 52.71% | `make check-outline` on run 13 |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | clk 0.727 and 3.55 ns; link_clk 0.035 and 1.90 ns | run 13, `make check-clock-tree` |
| Port skew, clock slew (sign-off clocks) | 0.5 ns, 150 ps | met: link_clk 0.016 ns, clk 0.326 ns at the slow corner; 97 ps | run 13 sign-off |
| Slew and capacitance (sign-off electrical) | Liberty limits | 6 pins over slew (slow); 10, 3, 0 pins over 300 fF (slow, typical, fast) | run 13 sign-off |
| Free slots on sequencer clock leaves | 2 on every leaf | met (161 registers on 49 leaves) | run 13, `make check-leaves` |
| Global routing overflow | 0 | 0 | run 13, `make grt` and the incremental route after the repair |
| Detailed routing | no violation | 0 after 5 passes, and after the antenna repair's 4; sign-off routing check passes | run 13 |
| Antennas | none | 9 nets over the ratio (up to 281 against 200), from 124 before the repair after routing | run 13 sign-off |
| Power | none set | 156.2 mW in the workload at the typical corner | run 13 sign-off |
| Static IR drop | 2% per rail (the limits file) | 0.12%, fed at the block's TopMetal1 pins | run 13 sign-off |
| DRC, LVS | clean | DRC with the main rules (3 of 3 items) and LVS (11 of 11) pass, the banks as the kit's black boxes; the extra rules left out | run 13 sign-off |

## What is closed and what is open

Closed:

- Specification, interface and unit documents, and the design review table
  (doc/design_review.rst) with both review rounds.
- A bit-exact reference model and its vectors. The RTL matches it on every
  output word of every bench run.
- The self-checking testbench and `signoff run --only
  lock,design,bench,coverage,mutants` pass. `make trace` matches the model's
  issue sequence cycle for cycle. Line and branch coverage runs in CI.
- RTL freeze, declared at commit `7e02fd7`. Later RTL changes need a reason
  from a report, a review or a failing test. The outline at freeze is a goal
  on `die_area_um2` in signoff/medano.toml.
- Synthesis, floorplan, macro placement, pins, power grid, scan flop
  replacement and global placement at full size, in CI, with the early
  sign-off run and the floorplan rules.
- Clock tree with the planned bank clock lead (0.73 to 1.25 ns on all 16
  banks in run 10), leaves of at most six sinks, hold repaired at both
  corners on placement parasitics.
- Global and detailed routing without overflow or router violations, fill,
  and GDS with the banks' layouts (run 10). Run 09, on the RTL before
  freeze, also routed clean (runs/r09_route.rst).
- Sign-off timing of the routed layout in both modes at the slow, typical
  and fast corners, with the sign-off command's own extraction (runs 10
  and 11).
- On run 13's layout, in one whole `make signoff` from a clean checkout
  with a complete sign-off report in both modes at every corner (as on
  runs 11 and 12): structure, equivalence with the synthesized netlist, gate
  simulation, placement, grid, macros, routing (no router violation, no open
  or short), LVS, DRC with the main rules, power (156.2 mW), static IR drop
  (0.12%), corners, crossings, the SDC checks and, for the first time, the
  clocks check (port skew and clock slew in both modes) pass.
- The scan shift simulation through all eight chains (1,624 to 1,625 flops
  on clk, 954 on link_clk), the four-state reset simulation, the outline and
  pin rules and the sequencer's leaf slots, on the final netlists and
  databases of runs 10 to 13; `make trace` on the frozen RTL.
- Repair of design rules and hold on the global routes, before detailed
  routing (`flow/route_repair.tcl`, run 11): 92 slew and 6 fanout misses
  and 111 of 112 hold endpoints repaired in 7 minutes. With it, and with the
  scan port buffers named so that the sign-off extraction matches them,
  run 11's shift mode misses hold by 0.014 ns on 3 endpoints where run 10
  missed by 0.18 ns on 22.
- `make signoff` and the project's own checks beside the sign-off command:
  a scan shift simulation through all eight chains, a four-state reset
  simulation in Icarus, the outline and pin rules, the clock tree's spread
  and insertion, and the free fanout on the sequencer's clock leaves. Each is
  shown failing on a broken input by its `-test` target. `make grt` refuses
  to start detailed routing on any overflow, and `make grt-test` shows it.
- `make eco`, the timing and antenna ECO on the routed layout, routes only
  what it changes. On run 12's layout its route converged (8,104
  violations in the first pass, none after five, no antenna left) and
  sign-off's timing group gave func setup -1.051 ns against -1.349 ns and
  hold met at every corner (runs/r12_eco.rst). No whole `make signoff` runs
  it yet.
- `make views` writes the GDS, LEF, netlist, SDC and a Liberty model and
  SPEF for each corner, each corner in a session of its own from sign-off's
  extraction of that corner. On run 12's layout it took 4.6 minutes;
  `s_sym_valid`'s clock-to-output at the smallest load is 3.96, 2.66 and
  1.92 ns at the slow, typical and fast corners.

Open (each sign-off miss is in signoff/pending with its figure):

- Sign-off. Run 13 is one whole `make signoff` of one commit with a
  complete report (runs/r13_route.rst). Size, rtl, antenna, slack and
  electrical are open. The commits listed above act on all but size, and
  the next whole run judges them.
- Timing after routing (run 13): func setup -1.082 ns at the slow corner on
  114 endpoints (TNS -27.2 ns), in the lanes' accumulators, where run 12
  missed by 1.349 ns on 188. Shift mode meets setup at every corner. Hold
  misses by 0.012 ns at the fast corner in both modes on 1 endpoint, a
  scan data input in the weight unit. Run 13's flow repaired setup only
  after the tree, on the worst 1% of endpoints, and on wire estimates that
  put Metal5 at less than half the extracted capacitance. Commit `7c9cb23`
  fits the estimates to the extraction and repairs setup on every failing
  endpoint after the tree and on the global routes (trial r13b: -0.222 ns,
  TNS -1.9 ns there, an estimate). `make eco` then sizes the rest on the
  routed layout. Run 13's placement also missed its -0.5 ns target, at
  -0.63 ns, in a lane's partner-select fan-out.
- Antennas: 9 nets over the ratio in run 13 (up to 281 against 200) after
  one round of repair after routing, which placed 190 diodes for 124 nets.
  Commit `4b39d40` repairs in up to three rounds at a 20% margin; on run
  12's routed database a second round cleared its 3 remaining nets.
- rtl: 611 of 12,106 registers differ from the RTL in run 13, with 467 RTL
  and 636 netlist registers unpaired. Synthesis stored the tail unit's
  unpacked register arrays as memories of wider words, and turned the issue
  loop's stage tables into ROMs with the stage registers moved behind them,
  so the registers that these feed rest on random runs. Commit `a4373c3`
  packs those arrays and selects the stage rows by comparison, with no
  output changed in any cycle (bench, coverage, mutants, trace and an
  equivalence proof of the issue loop pass). On its synthesized netlist the
  rtl check proves 12,548 of 12,571 registers, every output and every bank
  input, and finds no difference in its random runs for the other 23. No
  whole run has judged a routed layout of it yet.
- Clock tree: the project's target on clk is missed, with a spread of
  0.727 ns and a mean insertion of 3.551 ns against 0.5 and 3.0 ns (run 13).
  Its latest registers are at the band's west end, 3 mm from the tree's
  root, and its earliest are behind the tail unit's clock gates, so the
  spread follows the die's 6.9 mm length. link_clk meets both targets
  (0.035 and 1.897 ns). Sign-off's clocks check passes.
- Electrical (run 13): 6 pins over the slew limit at the slow corner, and
  10 pins over the 300 fF capacitance limit at the slow corner and 3 at the
  typical, mostly the weight unit's bank address registers. Their repair
  judged them with Metal5 at 86 aF/um where the extraction gives 204, which
  commit `7c9cb23` corrects (doc/floorplan.rst).
- Placed timing: the -0.5 ns placement target is not held. Run 10's
  placement gave -0.35 ns at the slow corner with scan flops, clock gates,
  OCV and uncertainty, but run 13's gave -0.63 ns, in a lane's
  partner-select fan-out.
- Size: 153,380 logic cells at `LANES = 3` against the 105,000 that the size
  check allows. The lanes, the weight unit and the tail removers are each two
  to three times their planned size.
- The bench takes 42 to 45 s in the sign-off run, over the 40 s that keeps
  gate simulation and mutant runs short.
- Mutants. The benches catch enough mutants to pass, but six survive
  (commit `7e02fd7`). By analysis, no input sequence at the ports can expose
  any of them:
  - the issue loop's hit term stuck at 0, since no transform ever stalls on a
    row in flight (the model schedules none);
  - `u_is0` enable and work-set A bank 3 read enable stuck at 1, which only
    add idle reads whose data nothing uses;
  - `u_weight.odd` without reset, which is loaded from a value that reset
    holds at 0 on every cycle of the minimum reset;
  - lane `zero_valid` inverted (`fde_lane.sv` line 432), which differs only
    if the transform direction changed in mid-butterfly, which the issue
    loop never does;
  - the sequencer's idle test stuck at 1, since both waiting flags can only be
    set in the idle state.
- Revision B (early exit) is not built.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the landing checks: sign-off function groups, model checks, trace, flow to global placement, early sign-off, floorplan rules |
| `make vectors` | writes the test vectors from the reference model |
| `make model-check` | model against numpy, vectors against the model, decision error rate |
| `make trace` | compares every transform's issue and stall sequence with the model |
| `make synth`, `make floorplan`, `make gplace`, `make place` | the physical flow stages, in build/medano |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make final`, `make gds` | the later flow stages, each on the stored result of the one before |
| `make grt`, `make droute` | the two halves of `make route`; `make grt` stops on any global-route overflow |
| `make eco` | the timing and antenna ECO on the routed layout, as the flow variant `eco`, with its own final report and GDS; it reads sign-off's extraction from `build/signoff/medano/parasitics` (`ECO_SPEF_DIR`), and `signoff run signoff/medano.toml -D layout=eco` judges it |
| `make views` | the hand-off views of the final layout, after a sign-off run: GDS, LEF, netlist, SDC, and a Liberty model and SPEF per corner |
| `make layer-rc` | fits the flow's wire estimates (flow/layer_rc.tcl) to the final layout's sign-off extraction |
| `make signoff` | rebuilds the design to GDS, then runs the sign-off command (on `SIGNOFF_CORES`, default 4), the project's checks and the trace side by side |
| `make signoff-checks`, `make signoff-checks-test` | the project's checks on the final database, and each check on a broken input |

CI runs `.ci/run`, which calls `make check`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with OpenROAD and Yosys (read_slang), Verilator 5, Python 3 with NumPy,
GNU Make, Icarus Verilog, and the IHP SG13G2 kit with its SRAM macros in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `medano` |
| tb/ | top-level testbench and its run list |
| model/ | reference model, vector generator, model and error-rate checks |
| tests/cases/ | test vectors written by the model, and inputs that show a check failing |
| tests/unit/ | unit testbenches |
| constraints/ | SDC for the func and shift modes |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, units, clocking, floorplan, design review |
| runs/ | run table, run records and layout pictures; signoff.csv, written by the sign-off command's `--record` in `make signoff` |
| scripts/ | build, check and report scripts |
