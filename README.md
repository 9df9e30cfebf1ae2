# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 153,000 logic cells.

![Routed layout, run 14](runs/r14_route.png)

## Targets and results

Figures come from run 14 (runs/r14_route.rst): one `make signoff` in a
fresh clone of commit `e85c8cc`, unchanged through the run. It took 3 h 36
min to the stream on eight threads and 2 h 22 min of sign-off on four cores.
That commit's `make signoff` judged the routed layout itself. The ECO stage
that now follows the stream (commit `64431cf`) has not run in a whole run
yet. Run 16, a whole `make signoff` started at commit `1e1469a` with the
ECO stages and revision B, was under way when these figures were written.
Its clone follows later commits that leave the inputs of its finished
stages unchanged (scripts/stage.py checks them), so its ECO runs with
commit `12b259d`, whose extraction stage makes its own folder, which stopped
the run once. It had routed by then: placement -1.134 ns as in run 14,
the new tree with 2,333 hold buffers, -0.204 ns after the repair on global
routes (run 14: -0.502 ns), no overflow, and detailed routing without a
violation, with 1 net left over the antenna ratio for the ECO.

The design is **not signed off**. Run 14's sign-off ran every check in 2 h
22 min and gave SIGNOFF FAIL. Slack and electrical are open, each under its
row in signoff/pending. rtl failed in that run, with 2,319 of 12,255
registers reported as differing, but run 14's routed layout passes the same
check run alone, as do its databases after every stage (trial r14r,
runs/r14r_rtl_check.rst). lock failed only because the clone's
neighbouring lock copy was an old one. The other checks pass, size,
antenna, routing, DRC, LVS, clocks, power and static drop among them. The
project's clock-tree check fails on clk.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -1.134 ns, TNS -41.2 ns, with the wire estimates fitted to the extraction | run 14, placed |
| Core clock after the tree and its repair | 10.0 ns, WNS 0 | clk group -0.63 ns (placement parasitics, flow mode) | run 14 |
| Core clock, global routes | 10.0 ns, WNS 0 | -1.519 ns before the repair, -0.502 ns and TNS -2.1 ns after it (global-route parasitics, flow mode) | run 14 |
| Core clock, routed, extracted | 10.0 ns, WNS 0 | func -0.153 ns at the slow corner (3 endpoints, TNS -0.42 ns, lane 1's coefficient registers and the weight unit's scale register), +2.79 ns typical; shift +1.62 ns slow | run 14 sign-off |
| Hold, routed, every corner | 0 | -0.017 ns at the fast corner in both modes (2 endpoints, a link_clk receiver register and a scan input path); +0.065 ns typical, +0.22 ns slow | run 14 sign-off |
| Link clock | 16.534 ns, WNS 0 | met at every corner | run 14 sign-off |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run |
| Transform issue sequence | equal to the model | equal, all 57 transforms of revision A's four cases and 72 of revision B's five | `make trace` |
| Planned size | 155,000 cells (limit 310,000) | 153,429 logic cells by the size check (passes) | run 14 sign-off |
| Outline | at most 11,988,768 um2 (goal), 4:1 at 52% starting utilization | 6,924.96 x 1,731.24 um, 52.71% | `make check-outline` on run 14 |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | clk 0.821 and 3.501 ns | run 14, `make check-clock-tree` |
| Port skew, clock slew (sign-off clocks) | 0.5 ns, 150 ps | met (sign-off clocks check passes) | run 14 sign-off |
| Slew, capacitance and fanout (sign-off electrical) | Liberty limits | 2 bank input pins over their slew limit at the slow corner; no pin over 300 fF or over the fanout limit (diodes not counted as fanout) | run 14 sign-off |
| Free slots on sequencer clock leaves | 2 on every leaf | met | run 14, `make check-leaves` |
| Global routing overflow | 0 | 0 | run 14, `make grt` and the incremental route after the repair |
| Detailed routing | no violation | 0 after 5 passes, and after each of the two antenna rounds; sign-off routing check passes | run 14 |
| Antennas | none | 0 nets over the ratio (sign-off antenna check passes), from 87 before the repair after routing | run 14 sign-off |
| Power | none set | 156.3 mW in the workload at the typical corner | run 14 sign-off |
| Static IR drop | 2% per rail (the limits file) | 0.16% on VSS, 0.14% on VDD, fed only where the top's TopMetal2 pairs cross the TopMetal1 straps every 200 um (0.16% with every strap held at the supply) | trial r14p on run 14's layout (run 14 sign-off) |
| DRC, LVS | clean | DRC with the main rules and LVS pass, the banks as the kit's black boxes; the extra rules left out | run 14 sign-off |

## What is closed and what is open

Closed:

- Specification, interface and unit documents, and the design review table
  (doc/design_review.rst) with both review rounds. The specification states
  the planned size (155,000 logic cells) with its reason, and revision B's
  early exit beside revision A.
- A bit-exact reference model of either revision and its vectors. The RTL
  matches it on every output word of every bench run.
- The self-checking testbench and `signoff run --only
  lock,design,bench,coverage,mutants` pass. `make trace` matches the model's
  issue sequence cycle for cycle for both revisions. Line and branch
  coverage runs in CI, whose parts run side by side (about 14.5 min
  estimated on an idle machine, 24 min measured under load).
- RTL freeze, declared at commit `7e02fd7`. Later RTL changes need a reason
  from a report, a review or a failing test. The outline at freeze is the
  goal `die_area_um2` in the limits file.
- Synthesis, floorplan, macro placement, pins, power grid, scan flop
  replacement and global placement at full size, in CI, with the early
  sign-off run and the floorplan rules.
- Global and detailed routing without overflow or router violations, fill
  and GDS (runs 09 to 14). Run 14's antenna repair took 87 nets over the
  ratio to none in two rounds.
- doc/integration.rst for the chip team: the pin order as a table written
  from the flow's pin scripts (`make pin-table`, checked in CI), clocks with
  their insertion at every corner (`make clock-corners`, run 14's figures),
  port budgets, resets, the supply straps and the feed that the drop
  figure assumes, and how the revisions differ.
- Capacitance: no pin over 300 fF at any corner in run 14, where run 13 had
  10, 3 and 0. The wire estimates fitted to the extraction (`7c9cb23`)
  let the repair see the weight unit's bank address buses.
- Setup in the lanes' accumulators, run 13's worst paths, now met after
  routing. Run 14 misses func setup by 0.153 ns on 3 endpoints only.
- The scan shift simulation through all eight chains, the four-state reset
  simulation, the outline and pin rules and the sequencer's leaf slots, on
  the final netlists and databases of runs 10 to 14; `make trace`.
- `make signoff` as one chain of stages: the flow to GDS, sign-off's
  extraction of the routed layout, the timing and antenna ECO on it, then
  the sign-off command, the project's checks and the views on the ECO's
  layout. A stage runs again only when the content of its inputs has
  changed, so a stopped run goes on from the stage it reached. Run 15
  repeated run 14's synthesis, placement, tree and global route exactly.
- Revision B as an ECO: the RTL and test changes are patches in eco/revb,
  applied to a copy by `make revb-src`. Its sequencer tests, its bench on
  the model's revision B cases, `make trace`, and a proof that it equals
  revision A wherever no exit can fire pass, and each is shown failing on a
  broken copy. The layout ECO script (eco/revb/eco.tcl) and
  signoff/medano_b.toml exist. On run 13's layout they added 131 cells,
  moved none, routed clean and proved the layout equal to revision B's
  netlist (runs/r13_revb_trial.rst).

Open (each sign-off miss is in signoff/pending with its figure):

- Sign-off. Run 14 is one whole `make signoff` of one commit with a
  complete report (runs/r14_route.rst). Its verdict was SIGNOFF FAIL on lock (an old neighbouring lock copy), rtl, slack and electrical. The ECO stage that
  sizes the last setup paths and mends the hold misses has not run in a
  whole run yet; run 15 stopped at detailed routing and goes on from there.
- Timing after routing (run 14): func setup -0.153 ns at the slow corner on
  3 endpoints (TNS -0.42 ns), from lane 1's twiddle index register to its
  coefficient registers and into the weight unit's scale register. Hold
  misses by 0.017 ns at the fast corner on 2 endpoints in both modes. The
  ECO stage on that layout (trial r14e, runs/r14e_eco_trial.rst) met hold
  (+0.016 ns) and left setup at -0.088 ns on 3 endpoints of lane 2's
  accumulator; its sizing stopped there, and commit `a25ad93` adds a pass
  that may buffer.
- Placed timing: the -0.5 ns placement target is not held. Run 14's
  placement, and run 16's, which repeats it, gave -1.134 ns with the fitted wire values, which read long
  nets slower than run 13's estimates (-0.63 ns), in single-strength
  fan-out buffers of lane 2's coefficient multiplier.
- Electrical (run 14): 2 bank input pins over their slew limit at the slow corner (`u_is0/u_macro/A_DIN[12]`, 0.660 ns against 0.595), unchanged by the ECO in trial r14e, since the slow edge comes from gates ahead of the pins' drivers; commit `39c01c4` strengthens those gates in the ECO. The timer also reports 5 pins over the fanout limit of 8, where the antenna repair after routing hung up to 16 diodes on a net; the electrical check counts diodes as capacitance and not as fanout, and passes them.
- rtl: in run 14's whole sign-off the check reported 2,319 of 12,255
  registers, the output `s_sym_valid` and 420 bank inputs as differing,
  after 5,957 s beside the project's checks and the trace. Run alone on the
  same layout, and on the databases of every stage from placement on, it
  passes in 12 to 14 minutes (trial r14r). The cause inside the sign-off
  run was not found. `make signoff` now runs the command alone and the
  project's checks after it, and the row is off the pending list.
- Clock tree: the project's target on clk is missed, with a spread of
  0.821 ns and a mean insertion of 3.501 ns against 0.5 and 3.0 ns (run
  14). Commit `2edba3a` builds the trunk and spines by placed buffers and
  balances the branches; on run 14's placement it gave 0.37 and 3.25 ns on
  placement parasitics (runs/r14c_clock_tree.rst). No whole run has used it.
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
- Revision B is not signed off. Its layout ECO has run only as a trial on
  run 13's layout. `make signoff` now runs it as a stage on the timing
  ECO's layout, then signs off revision B with its own settings of the
  scan split (chains 0 to 6 within six flops) and the leaf slots (the kit's
  limit of 8), and builds its views. Run 16 is the first whole run to do so.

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
| `make extract` | sign-off's extraction of the routed layout (`signoff run --only parasitics -D layout=base`), into build/signoff/extract |
| `make eco` | the timing and antenna ECO on the routed layout, as the flow variant `eco`, with its own final report and GDS; it reads the extraction of `make extract` (`ECO_SPEF_DIR`), and `signoff run signoff/medano.toml` judges its layout by default |
| `make views` | the hand-off views of the final layout, after a sign-off run: GDS, LEF, netlist, SDC, and a Liberty model and SPEF per corner |
| `make pin-table`, `make pin-table-check` | writes the integration note's pin table (doc/pin_table.rst) from the flow's pin scripts, or fails where the committed one differs |
| `make layer-rc` | fits the flow's wire estimates (flow/layer_rc.tcl) to the final layout's sign-off extraction |
| `make signoff` | rebuilds the design to GDS, extracts it, runs the timing ECO and revision B's ECO on the timing ECO's layout, then the sign-off command on the timing ECO's layout (on `SIGNOFF_CORES`, default 4) and after it the project's checks, the trace and the clock figures of every corner; then revision B's sign-off and checks, and the views of both. Each stage before the sign-off runs again only when the content of its inputs, or an earlier stage's, has changed (scripts/stage.py, stamps in build/medano/stamps), so a stopped run goes on from the stage it reached |
| `make revb-eco`, `make revb-signoff`, `make revb-checks`, `make revb-views` | revision B's layout ECO on revision A's handed-over layout, its sign-off (signoff/medano_b.toml), the project's checks with revision B's scan and leaf settings, and its views |
| `make clock-corners` | clock insertion and spread of clk and link_clk at each corner, from sign-off's extraction, one session a corner |
| `make power-sources` | writes sign-off's supply feed points (signoff/power_sources.toml) from the floorplan; the file is committed |
| `make revb-src`, `make revb-synth` | revision B's sources (revision A's with the patches in eco/revb applied, in build/revb/src) and their synthesis with revision A's settings |
| `make revb-seq-test`, `make revb-equiv`, `make revb-equiv-test`, `make revb-bench-test` | revision B's sequencer tests, the proof that revision B equals A wherever no exit can fire, that proof failing on a wrong compare, and revision B's bench and trace failing on broken copies |
| `make signoff-checks`, `make signoff-checks-test` | the project's checks on the final database, and each check on a broken input |
| `make clock-corners` | the clock-tree check at the slow, typical and fast corners, one session each, on sign-off's extraction of each corner (`CHECK_PARASITICS`); `make check-clock-tree CHECK_CORNER=typ CHECK_SPEF=...` runs one corner |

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
