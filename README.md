# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 153,000 logic cells.

![Routed layout, run 12](runs/r12_route.png)

## Targets and results

Figures come from run 12 (runs/r12_route.rst): one `make signoff` in a
fresh clone of commit `cc894d1`, brought to `580e5b7` (pending rows and
`--record` only, no flow input) before its sign-off step, on the RTL freeze
(`7e02fd7`). Its flow gave run 11's databases to the end of detailed
routing, then repaired antennas on the routed layout. Commit `fc85337`
changes the flow after run 12; its trial to global route is
runs/r12b_trial.rst, and no whole run has used it yet.

The design is **not signed off**. Run 12's sign-off ran every check in
8,558 s and ended SIGNOFF OPEN: 23 checks pass; size, rtl, antenna, slack,
clocks and electrical are open, each under its row in signoff/pending with
its figure. Its figures are in runs/signoff.csv, written by the command's
`--record`. The project's clock-tree check fails too.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -0.35 ns, TNS -1.2 ns | runs 10 and 11, placed |
| Core clock after the tree and its repair | 10.0 ns, WNS 0 | clk group -0.63 ns (placement parasitics, flow mode) | runs 10 and 11 |
| Core clock, global routes | 10.0 ns, WNS 0 | -1.19 ns, TNS -179 ns (global-route parasitics, flow mode) | run 11, before detailed routing |
| Core clock, routed, extracted | 10.0 ns, WNS 0 | func -1.349 ns at the slow corner (188 endpoints, the lanes' accumulators), +3.03 typical, +4.02 fast; shift +0.68 ns slow | run 12 sign-off |
| Hold, routed, every corner | 0 | -0.014 ns at the fast corner in both modes (3 endpoints, clock skew between tree branches); +0.07 typical, +0.20 slow | run 12 sign-off |
| Link clock | 16.534 ns, WNS 0 | two of the three hold misses above are on link_clk | run 12 sign-off |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run |
| Transform issue sequence | equal to the model | equal, all 57 transforms of four cases | `make trace` |
| Planned size | 35,000 cells (limit 105,000 synthesized) | 153,380 logic cells by the size check | synthesis of `7e02fd7` |
| Outline | 4:1 at 52% starting utilization | 6,924.96 x 1,731.24 um, 52.71% | `make check-outline` on run 11 |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | clk 0.825 and 3.50 ns, link_clk 0.865 and 2.38 ns | run 12, `make check-clock-tree` |
| Port skew, clock slew (sign-off clocks) | 0.5 ns, 150 ps | link_clk 0.805 ns slow; 214 ps at 5 pins, typical | run 12 sign-off |
| Slew and capacitance (sign-off electrical) | Liberty limits | 16 pins over slew (slow); 24, 10, 2 pins over 300 fF (slow, typical, fast) | run 12 sign-off |
| Free slots on sequencer clock leaves | 2 on every leaf | met (161 registers on 44 leaves) | run 12, `make check-leaves` |
| Global routing overflow | 0 | 0 | run 11, `make grt` and the incremental route after the repair |
| Detailed routing | no violation | 0 after 5 passes, and after the antenna repair's 4; sign-off routing check passes | run 12 |
| Antennas | none | 3 nets over the ratio (564, 208, 204 against 200), from 77 before the repair after routing | run 12 sign-off |
| Power | none set | 154.5 mW in the workload at the typical corner | run 12 sign-off |
| Static IR drop | 2% per rail (sign-off limit 5%) | 0.17% (2.0 mV), fed at the block's TopMetal1 pins | run 12 sign-off |
| DRC, LVS | clean | DRC with the main rules (3 of 3 items) and LVS (11 of 11) pass, the banks as the kit's black boxes; the extra rules left out | run 12 sign-off |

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
- Placed timing within the -0.5 ns target: -0.35 ns at the slow corner with
  scan flops, clock gates, OCV and uncertainty (run 10).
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
- On run 12's layout (and on run 11's), in one complete sign-off run: structure, equivalence
  with the synthesized netlist, gate simulation, placement, grid, macros,
  routing (no router violation, no open or short), LVS, DRC with the main
  rules, power (154.5 mW), static IR drop (0.17%), corners, crossings and
  the SDC checks pass.
- The scan shift simulation through all eight chains (1,624 to 1,625 flops
  on clk, 954 on link_clk), the four-state reset simulation, the outline and
  pin rules and the sequencer's leaf slots, on run 10's and run 11's final
  netlists and databases; `make trace` on the frozen RTL.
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

Open (each sign-off miss is in signoff/pending with its figure):

- Sign-off. Run 11's layout also has one complete sign-off report (8,358 s on
  four cores, decks included, the kit's extra DRC rules left out as a
  release of over 10,000 cells leaves them out, commit `8213262`), but from
  a second run of the command after `make signoff`, since the first was
  limited to the groups without the decks. Run 12 is one whole `make
  signoff` with a complete report in both modes at every corner, SIGNOFF
  OPEN (runs/r12_route.rst): 2 h 48 min to the stream on eight threads and
  2 h 23 min of sign-off on four cores. It was not a pristine run of one
  commit: its clone was brought from `cc894d1` to `580e5b7` before the
  sign-off step, which changed no flow input.
- Timing after routing (run 11): func setup -1.349 ns at the slow corner
  on 194 endpoints, all in the RTL's paths (the lanes' accumulators, the
  engine's write address, the lane input), as in run 10; shift mode meets
  setup at every corner. Hold misses by 0.014 ns at the fast corner in both
  modes on 3 endpoints, each from clock skew between branches of the tree.
  Repair at global route covers design rules and hold only. `make eco`
  repairs hold on the extracted layout and sizes for setup, but its
  incremental detailed route does not work yet (run 10: 2,144,255
  violations in the first pass, stopped), so it gives no layout.
- Antennas: 77 nets over the ratio in run 11, which had no repair after
  detailed routing; 3 in run 12, whose repair after routing placed 109
  diodes: `u_tail/net26245` (ratio 564), `fanout_tree_net_183` (208) and
  `fanout_tree_net_233` (204), against 200. They need a second round of
  the repair or a jumper.
- rtl: 611 of 12,106 registers differ from the RTL, with 467 and 636
  unpaired (run 11); run 12, on the same synthesis, gives 2,297 of 11,396,
  552 bank inputs and the output `s_sym_valid`, where the check rests on
  random runs for what the unpaired registers feed. Synthesis's memory pass regroups u_tail's decision
  array from 127 five-bit words into 20-bit words, and the issue loop's
  registers appear in the netlist under a function's local variable name
  (`info[n]`); the differing registers are those these feed (the decision
  window, the tail removers' sums and accumulators). A packed array for
  the decisions would keep their names; it is not yet tried. equiv and
  gatesim pass on the same netlists.
- Clock tree: clk spread 0.825 ns and insertion 3.50 ns, link_clk spread
  0.84 ns, against 0.5 and 3.0 ns (run 11); sign-off clocks: link_clk port
  skew 0.780 ns (limit 0.5) at the link reset synchronizer, clock slew
  214 ps at 5 pins (limit 150). Commit `fc85337` acts on both causes found:
  the link reset synchronizers join the link fence, and registers that the
  tree builder hung on inner tree nets (up to 904 um from the driver) move
  to leaves. In trial r12b the link clock's spread fell from 1.28 ns to
  0.06 ns on placement estimates; the core clock's did not improve, since
  it follows the die's 6.9 mm length and the gated branches' depth
  (runs/r12b_trial.rst). No whole run has used the commit yet.
- Electrical (run 11): 16 pins over the slew limit at the slow corner and
  25 over the 300 fF capacitance limit (10 at the typical corner). The
  extraction gives long nets up to twice the wire capacitance that the
  repair on global routes estimates. Commit `fc85337` repairs there at a
  50% capacitance margin; in trial r12b that buffered 327 nets and left
  no capacitance miss on the global routes, not yet judged extracted.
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
- `make views` has not been run.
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
| `make eco` | the timing and antenna ECO on the routed layout, as the flow variant `eco`, with its own final report and GDS (its detailed route does not converge yet, and the flow now repairs hold and antennas itself); `signoff run signoff/medano.toml -D layout=eco` would judge it |
| `make views` | the hand-off views of the final layout: GDS, LEF, netlist, SDC, SPEF and a Liberty model per corner |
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
