# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 153,000 logic cells.

![Run 18's routed layout of the current RTL, before its ECOs](runs/r18_route.png)

## Targets and results

The RTL changed after release 1.0: the PN generators take the standard's
taps, the header echo the standard's header amplitude, and the loader the
new frame pairing rules (faults S1 to S4 of doc/design_review.rst), and the
hand-off SDCs now carry their budget references (S5). The sign-offs and the
release of runs 16b and 17 judged the previous RTL and do not stand for
this commit.

Run 18 (runs/r18_route.rst) builds the current RTL from an empty build
folder with `make stages FLOW_THREADS=8 SIGNOFF_CORES=4`;
runs/r18_signoff.rst and runs/r18_signoff2.rst record what followed in
the same folder. The figures below come from commit `4798240` for
revision A and `cf64b38` for revision B, whose flow inputs are equal.
Run 19 (runs/r19_signoff.rst) judged revision A's same layout again at
`6bb0d9a`, with the rtl check as a pending row. After the machine and
its build folder were replaced, run 20 (runs/r20_route.rst) built the
layout again from an empty folder at `b429ce2` with the same command.
Every flow figure that it reached equals run 18's: placement, tree,
global route, each pass of detailed routing, the antenna rounds, and the
ECO's figures before its hold round. Run 19's verdict thus judged, as far
as these figures show, the layout that `make stages` rebuilds. The
session ended during revision B's ECO, with no sign-off run on run 20's
layouts.

- Revision A: the first sign-off of the timing ECO's layout missed hold by
  0.0067 ns at the fast corner on five channel link FIFO words. The timing
  ECO now ends with a hold round on its own extraction of the routed
  change (`flow/eco_hold.tcl`), which put eight delay cells there. The
  second whole sign-off, of the layout after that round, gave **SIGNOFF
  FAIL** on the rtl check alone, its other 28 checks passing (setup
  +0.356 ns, hold +0.064 ns). In both whole runs the rtl check turned,
  after about 95 minutes, to a second reading of the RTL that cannot pair
  its registers, while the same layout passes the check in a run of its
  own (1,099 s and 1,244 s). The check now stands in signoff/pending as a
  `tool:` row, and `make rtl-alone`, which `make signoff` runs after the
  whole run, stands in for it. Run 19's whole run of the same layout,
  with the row, read **SIGNOFF OPEN**: the rtl check turned and failed as
  before (at 6,073 s), and the other 28 checks passed with the same
  figures. The project's
  checks, the trace, the clock figures of every corner and the views
  passed on this layout.
- Revision B: its ECO on that layout (138 cells added, 0 moved, 27
  removed) gave SIGNOFF FAIL in its whole run on the rtl check alone, the
  same way, with `patience = 8`; its other 29 checks passed, frozen with
  the 32 cells of signoff/revb_frozen.toml among them (setup +0.356 ns,
  hold +0.064 ns). The same layout passes the rtl check alone (973 s),
  and the check stands in signoff/pending as a `tool:` row too. Its
  project checks and views passed.

**Neither revision of the current RTL is signed off.** The table gives run
18's figures where it measured them; rows marked "run 17" were measured on
the previous RTL's layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -2.77 ns, TNS -333.5 ns, with the wire estimates fitted to the extraction | run 18, placed |
| Core clock after the tree and its repair | 10.0 ns, WNS 0 | -0.471 ns, TNS -5.2 ns, hold +0.044 ns (placement parasitics, flow mode) | run 18 |
| Core clock, global routes | 10.0 ns, WNS 0 | -0.725 ns before the repair, -0.319 ns and TNS -0.9 ns after it (global-route parasitics, flow mode) | run 18 |
| Core clock, routed, extracted, run 18 | 10.0 ns, WNS 0 | func +0.356 ns at the slow corner (lane 0's pair flag to its partial-product register), shift +2.889 ns; flow mode before the ECO -0.161 ns setup and -0.034 ns hold on sign-off's extraction | run 18, revision A's second sign-off (runs/r18_signoff2.rst) |
| Core clock, routed, extracted, run 17 | 10.0 ns, WNS 0 | func +0.283 ns at the slow corner (lane 2's coefficient copy to its accumulator output), +2.71 ns typical; shift +1.37 ns slow; before the ECO -0.080 ns in the flow's view of the same extraction | run 17 sign-off, ECO layout |
| Hold, routed, every corner | 0 | +0.064 ns at the fast corner in both modes (link clock capture registers), +0.168 ns typical, +0.300 ns slow; output hold +0.100 ns fast. The first sign-off of run 18, before the ECO's hold round, missed by -0.0067 ns on five link FIFO words (run 17: +0.016 ns fast) | run 18, revision A's second sign-off |
| Link clock | 16.534 ns, WNS 0 | setup and hold met at every corner | run 18, revision A's second sign-off |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run, run 18 sign-off |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run, run 18 sign-off |
| Transform issue sequence | equal to the model | equal, all 57 transforms of revision A's four cases and 72 of revision B's five | `make trace` |
| Planned size | 155,000 cells (limit 310,000) | size check passes; 168,751 synthesized cells with buffers and ties (run 17: 153,429 logic cells) | run 18 sign-off |
| Outline | at most 11,988,768 um2 (goal), 4:1 at 52% starting utilization | 6,924.96 x 1,731.24 um, 52.97% | run 18, `make check-outline` on revision A's ECO layout |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | clk 0.414 and 2.914 ns; link_clk 0.035 and 2.047 ns (sign-off's slow extraction); typical and fast corners below both | run 18, `make clock-corners` on revision A's ECO layout |
| Port skew, clock slew (sign-off clocks) | 0.5 ns, 150 ps | met (sign-off clocks check passes) | run 18 sign-off |
| Slew, capacitance and fanout (sign-off electrical) | Liberty limits | no pin over at any corner; worst slew 0.573 ns against 0.595 at a bank address input at the slow corner; worst capacitance 17.8 fF against 64 at a bank output; fanout at most 8 | run 18 sign-off |
| Free slots on sequencer clock leaves | 2 on every leaf | met: 161 sequencer registers on 50 leaves, at most 6 sinks a leaf | run 18, `make check-leaves` on revision A's ECO layout |
| Global routing overflow | 0 | 0 | runs 16, 17 and 18, `make grt` and the incremental routes of the ECOs |
| Detailed routing | no violation | 0 after 6 passes, after each of the two antenna rounds and after the ECO's route; sign-off routing check passes | run 18 |
| Antennas | none | 0 nets over the ratio by the flow's check, from 92 after routing in two rounds, and 4, then 0, in the ECO; sign-off antenna check passes | run 18 |
| Power | none set | 156.5 mW in the workload at the typical corner (run 17: 155.5 mW) | run 18 sign-off |
| Static IR drop | 2% per rail (the limits file) | 1.69 mV, 0.14% on VDD, the worse rail, fed only where the top's TopMetal2 pairs cross the TopMetal1 straps every 200 um (signoff/power_sources.toml) | run 18 sign-off |
| DRC, LVS | clean | DRC with the main rules and LVS pass, the banks as the kit's black boxes; the extra rules left out | run 18 sign-off |
| Revision B, routed, extracted | 10.0 ns, WNS 0; hold 0 | func setup +0.356 ns at the slow corner, hold +0.064 ns at the fast corner; drop 1.70 mV, power 156.6 mW; every check but rtl passes | run 18, revision B's sign-off (runs/r18_signoff2.rst) |
| Revision B's change | at most 150 cells added, 300 moved; clock tree, pins, outline and placement frozen | run 18: 138 added, 0 moved, 27 removed; frozen passes with 32 cells excepted by name (5 flops added on clock leaves, 27 gates removed); the five threshold flops on sequencer leaves of 7 and 8 sinks (run 17: 132 added, in scan chain 3 of 1,624 flops) | run 18, revision B's ECO and `signoff --only frozen`; run 17 |

## What is closed and what is open

Closed:

- Specification, interface and unit documents, and the design review table
  (doc/design_review.rst) with both review rounds and the faults S1 to S5
  that simulation against standard frames and lost frames found. The specification states
  the planned size (155,000 logic cells) with its reason, and revision B's
  early exit beside revision A.
- A bit-exact reference model of either revision and its vectors. The RTL
  matches it on every output word of every bench run.
- DTMB headers (`6e8091f`, `ba876ce`): the PN generators take the
  standard's taps in both step directions, and the header symbol its
  standard amplitude relative to the body (a 9-bit word of the PN mode and
  constellation) in the header echo and the first-pass body echo.
  `make model-check` holds the model's generators to the standard's header
  bytes, and the bench's headers case sends the standard's headers at
  their standard power and holds every soft symbol to the level sent,
  apart from the model. On the previous RTL that case gives 51 wrong
  decisions in its PN595 frame, and a frame whose only fault is the
  amplitude gives 153. tests/unit/tail and its new PN generator bench
  fail on copies with one wrong tap or amplitude word.
- Frame pairing (`6e8091f`): a descriptor 1 to 127 frames before the open
  frame is dropped with its burst for every open frame, and one 1 to 128
  frames after it aborts that frame and waits for the next configuration
  word (interface, Frame pairing and errors). The bench's pairing case
  (stale bursts after a completed frame across the number wrap, stray
  words of a frame whose configuration word was lost, and a lost burst
  that costs one frame) fails on the previous loader, and tb_loader covers
  stale and lost bursts at 1 to 128 frames.
- Budget references in the hand-off SDCs (`6e8091f`): the view script
  reads the SDC after the extraction with the tree built, so every port
  delay carries a `-reference_pin`, and `make views` fails where one does
  not. `make view-sdc-test` (in CI) shows the check failing on a
  three-buffer tree read before its tree, whose input hold then fails by
  0.23 ns, and passing when read after. On run 18's revision A layout
  after the hold round, `make views` wrote both modes' SDCs with all 300
  port delays of each carrying a reference pin (runs/r18_signoff2.rst).
  Revision B's views, from its own sign-off extraction, carry them too.
- Revision B's frozen check names each cell that it excepts: the five
  threshold flops that the ECO adds on clock leaves and the 27 gates that
  it removes, written to signoff/revb_frozen.toml by
  `scripts/frozen_except.py` from the ECO's log. `make signoff` holds the
  committed list to the layout's ECO before revision B's sign-off, and
  `make revb-frozen-test` (in CI) shows that check failing on an
  unfinished log, a short list and an extra name. On run 18's revision B
  layout the frozen check failed with one cell excepted and passed with
  the list.
- The interface and specification state the reset timing of
  `s_sym_valid`, the fields of reset and abort packets, the order of abort
  packets against later frames, stray words after a frame, a descriptor
  that arrives with no frame open, stale descriptors whatever their tap
  count, and which bits of `pn_tail` and `pn_next` a shorter generator
  takes.
- The self-checking testbench and `signoff run --only
  lock,design,bench,coverage,mutants` pass. `make trace` matches the model's
  issue sequence cycle for cycle for both revisions. Line and branch
  coverage runs in CI, whose parts run side by side.
- RTL freeze, declared at commit `7e02fd7`. Later RTL changes need a reason
  from a report, a review or a failing test. The outline at freeze is the
  goal `die_area_um2` in the limits file.
- Synthesis, floorplan, macro placement, pins, power grid, scan flop
  replacement and global placement at full size, in CI, with the early
  sign-off run and the floorplan rules.
- Global and detailed routing without overflow or router violations, fill
  and GDS (runs 09 to 16). Run 16's antenna repair took 80 nets over the
  ratio to 1 in three rounds, and the ECO the rest.
- doc/integration.rst for the chip team: the pin order as a table written
  from the flow's pin scripts (`make pin-table`, checked in CI), clocks with
  their insertion at every corner (`make clock-corners`, run 16b's figures,
  which run 17 repeats),
  port budgets, resets, the supply straps and the feed that the drop
  figure assumes, and how the revisions differ.
- On the previous RTL (commit `cec4fe6` and earlier), which has the faults
  S1 to S5, and its layouts of run 17:
  - revision A's sign-off, SIGNOFF PASS for signoff/medano.toml in run 17's
    `make signoff` from a clean clone of `7c456ae`, on the timing ECO's
    layout (runs/r17_signoff.rst), as before in run 16b;
  - revision B's sign-off, SIGNOFF PASS for signoff/medano_b.toml in run
    17, on its layout ECO of revision A's handed-over layout, within the
    goals on cells added and moved and with the frozen items unchanged,
    and its project checks with revision B's scan and leaf bars;
  - the hand-off views of both revisions (`make views`, `make
    revb-views`), whose SDCs lack the budget references (S5);
  - release 1.0 (`36a39ec`): `signoff run --release` passed for both
    revisions with nothing pending, in 1 h 12 min for revision A and 1 h
    19 min for revision B on four cores.

  None of these stands for the current RTL. The items below that cite runs
  16 and 17 were measured on those layouts too.
- Electrical: no pin over a slew, capacitance or fanout limit at any
  corner in the sign-offs of runs 16b and 17. Run 16's last two pins, on one net of the
  in-store steering (a nor2_2, with no stronger nor2 in the kit, driving
  1,030 um of wire to a nand2 input at 2.64 ns against 2.507 ns), were over
  before the ECO too, since the ECO's repair_design judges wires by its own
  estimate. The ECO's net slew pass (`9dd8dce`) strengthens the driver of
  every net still over a limit in sign-off's extraction, here with a buf_8
  beside the gate.
- Capacitance: no pin over 300 fF at any corner in runs 14, 16, 16b and 17, where
  run 13 had 10, 3 and 0. The wire estimates fitted to the extraction
  (`7c9cb23`) let the repair see the weight unit's bank address buses.
- Setup and hold after routing (the sign-offs of the ECO layout in runs 16b
  and 17): func
  setup +0.283 ns at the slow corner, hold +0.016 ns at the fast corner,
  both modes. Run 13 missed setup by 1.082 ns in the lanes' accumulators
  and run 14 by 0.153 ns; the ECO stage on the routed layout, with
  sign-off's extraction, takes the last paths in.
- rtl: the sign-offs of runs 16, 16b and 17 pass the check on the ECO
  layout. In runs 16 and 16b the command ran alone, and in run 17 beside
  revision B's ECO for its first 30 minutes, the rtl check included. In run
  14 it had failed beside the project's checks and the trace, while the
  same layout passed alone (trial r14r); that cause was not found.
- The clock tree's targets: the placed trunk and spines (`2edba3a`) give
  clk 0.449 ns of spread and 2.916 ns of mean insertion on sign-off's slow
  extraction of the layout that `make signoff` hands over, within 0.5 and
  3.0 ns, with the check run on the handed-over layouts of runs 16b and 17; run 14's
  stock tree gave 0.868 and 3.635 ns.
- The bank input slews of run 14 (`39c01c4`): both within their limit in
  the sign-offs of runs 16, 16b and 17.
- The scan shift simulation through all eight chains, the four-state reset
  simulation, the outline and pin rules, the clock tree and the sequencer's
  leaf slots, on the handed-over layouts of runs 16b and 17 after their
  revision A sign-off, and `make trace` for both revisions there; on run
  18's revision A layout after the hold round, beside the end of its
  second sign-off (runs/r18_signoff2.rst). Revision B's checks passed on its run 18 layout.
- CI time and bench time. The parts of `make check` run side by side. The
  local run of `.ci/run` on commit `043a5dc`, in a clean clone with an
  empty HOME, passed its 11 parts in 2,076 s, beside run 18's hold round
  on eight threads (the survivor proofs last; the flow to global placement
  1,216 s), and on `ccd814a` in 1,682 s beside run 18's detailed routing. On commit `0adba8f`,
  with the machine otherwise idle, it took 716 s with the survivor proofs of both revisions (2
  tasks at a time), 839 s on commit `c24881c` with the four first proofs
  one task at a time, and 588 s on commit `9296060` without them. On this
  machine synthesis takes 3 to 5 min (11 min on the machine of the
  earlier landings, whose CI took 1,358 s and 1,382 s). The bench's own
  simulation time there was 22.9 s (`rtl_simulation_s`), within the 40 s
  that keeps gate simulation and mutant runs short; it was 34.8 s and
  36.2 s in the sign-offs of runs 16 and 16b.
- `make signoff` as one chain of stages: the flow to GDS, sign-off's
  extraction of the routed layout, the timing and antenna ECO on it, then
  the sign-off command, the project's checks and the views on the ECO's
  layout. A stage, the two sign-off runs among them, runs again only when
  the content of its inputs has changed, so a stopped run goes on from the
  stage it reached. Run 15
  repeated run 14's synthesis, placement, tree and global route exactly.
- Revision B as an ECO: the RTL and test changes are patches in eco/revb,
  applied to a copy by `make revb-src`. Its sequencer tests, its bench on
  the model's revision B cases, `make trace`, and a proof that it equals
  revision A wherever no exit can fire pass, and each is shown failing on a
  broken copy. The layout ECO script (eco/revb/eco.tcl) and
  signoff/medano_b.toml exist. On run 13's layout they added 131 cells,
  moved none, routed clean and proved the layout equal to revision B's
  netlist (runs/r13_revb_trial.rst).

Open (signoff/pending lists both revisions' rtl checks as `tool:` rows):

- Sign-off of the current RTL. Revision A's whole sign-off of run 18's
  layout reads SIGNOFF OPEN with the pending row (run 19), not PASS.
  Revision B's whole sign-off of run 18 failed only on the rtl check,
  before its row was added; run 19's whole run of revision B was not read
  to its end. The release was not repeated.
- The rtl check in a whole sign-off run (signoff/pending, `tool:`). In
  runs 14 and 18 (twice) it turned to a second reading of the RTL after
  90 to 98 minutes, and that reading could not pair 196 of the RTL's
  registers; the same layouts passed the check in a run of its own (run
  18: 1,099 s and 1,244 s, 7 of 7 items). The second whole run of run 18
  had the machine at a load of 3 to 4 of its 15 cores, so load is not the
  cause. Revision B's whole run, whose configuration gives the command's
  tools eight times their time-out (`patience = 8`, against revision A's
  four), turned after about 70 minutes and failed the same way, so that
  setting does not govern it; its layout passed alone in 973 s. Run 19's
  whole run of revision A turned at about 98 minutes, a minute after its
  mutants check ended, and failed the same way. On run 20's synthesized
  netlist the check passed alone in 805 s and beside the mutants check in
  970 s (runs/r20_route.rst), so the mutants check beside it does not
  cause the turn either. Run 20 reproduced the failure with three checks:
  `--only rtl,lvs,drc -j 2` on the routed layout. There the rtl check's
  steps waited behind the two DRC decks, which held both of the command's
  tool slots, and the check turned and failed the same way at 6,920 s. Its
  result thus depends on how long its steps wait in the command's shared
  `-j` pool. `make rtl-alone` stands in for both revisions
  (signoff/pending).
- The -0.5 ns placement target: run 18 placed at -2.77 ns (TNS -333.5
  ns), with the wire estimates fitted to the extraction, which read long
  nets slower than the platform's own; the worst path runs from the
  transform issue loop to lane 0. The tree's repair takes it to -0.471 ns,
  and the routed and extracted layout meets setup at every corner.
- Abort packet order: a frame that ends its passes while abort packets
  wait on a stalled south link goes out before them, the one exception
  that the interface states (South link). No bench case covers it.
- The hand-off SDC carries one reference register for each budget, the one
  nearest the mean arrival at the slow corner. Sign-off's sessions at the
  typical and fast corners take the register nearest their own mean, which
  can differ within the tree's spread.
- Bench time. With the headers and pairing cases the sign-off bench's runs
  took 52 to 64 s (CI, `--only` runs and the sign-offs of run 18), over the 40 s
  that the command names for short gate simulation and mutant runs; it
  notes this and passes. `make trace` compares the issue sequence of the
  four earlier cases of each revision, not of the two new ones.
- A survivor proof's control in CI. One landing's CI run failed in the
  survivor proofs of revision A: the control task `issue_rules
  control_start`, which must find a counterexample, gave another verdict.
  Here that task finds its counterexample in 2 to 3 s, and `make
  survivor-proofs` in a clean clone passed, and so did a local `.ci/run`
  (1,967 s) and the landing CI of `b429ce2`, which changes only what the
  proofs print. The cause was not found.
  Since `b429ce2` a task with an unexpected verdict prints the last 12
  lines of its SymbiYosys log, and `make check` shows them, so a repeat
  will show its cause.

- Mutants. The benches catch enough mutants to pass, but six survive
  (commit `7e02fd7`). `make survivor-proofs` (tests/formal/, SymbiYosys,
  19 min one task at a time, two tasks at a time in `make check`) proves each
  of them unobservable at the outputs of the units that see them, each
  beside control tasks that must find a counterexample. Some of these
  proofs rest on an argument from the RTL as well, as the list says:
  - the sequencer's idle test stuck at 1 (`fde_sequencer.sv` line 96), by
    k-induction, assuming only the loader's grant rule, which is itself
    proven on `fde_loader`;
  - `u_weight.odd` without reset (`fde_weight.sv` line 155), by
    k-induction, assuming reset at the start and `scan_en` low;
  - the issue loop's hit term stuck at 0 for bank 3 and entry 11
    (`fde_issue.sv` line 401), by bounded proofs over one whole transform
    in each direction from reset. These cover every reachable state only
    through an argument from the RTL, not a tool, that each start reloads
    every register of the term's cone;
  - lane 0's `zero_valid` condition inverted (`fde_lane.sv` line 432), by
    k-induction at the transform engine, resting on two facts proven by
    the same kind of bounded runs;
  - work-set A bank 3 read enable stuck at 1 (`fde_steer_2p.sv` line 18),
    which adds reads of bank 3 in the cycles where no user reads it. The
    steering check proves that bank 3 is then addressed at row 0. Port A
    never writes, so the arrays stay equal, and the kit's model holds the
    read output while the port is disabled, so the mutant's read data
    differ from the original's only in cycles that answer no user's read.
    Miters of its three readers, the slicer, the output formatter and the
    transform engine, prove by k-induction that each ignores bank 3 data
    that answer no read of its own (read data answer the request of two
    cycles earlier);
  - `u_is0` enable stuck at 1 (`fde_sram_1p.sv` line 17), which adds reads
    of bank 0 in the cycles where no user enables it. The steering check
    proves that the bank is written only with its enable and sits at row 0
    while idle, so the mutant's array takes exactly the original's writes
    and its read data differ only in cycles that answer no user's read.
    Miters of its two readers prove that each ignores bank 0 data that
    answer no read of its own. In the tail remover, regeneration without
    the head loads the input word without reading it, but writes no head
    row, so that miter compares the word only where it is used.
    K-induction covers every other register and the outputs, and PDR
    proves that the input word and the corrected head row agree where they
    are used. That miter assumes that no tail operation starts while one is
    busy, and a check of the sequencer with the tail remover proves that
    rule.

  The two idle-read cases are proven in parts, and the parts are joined by
  an argument: the mutant's array takes the original's writes, its read
  data differ only in cycles that answer no user's read, and every reader
  ignores data then. The transform engine's miter rests on two facts that
  no tool proves for every state. Bounded runs over one transform in each
  direction prove that a butterfly's points reach a lane in consecutive
  cycles, which covers every transform through the issue loop's argument
  that each start reloads the loop. The miter reads a lane's step
  registers from the original in every cycle and checks them only after a
  point, which rests on `fde_lane.sv` reading them only through candidates
  masked by the slot select registers, and the miter proves that a select
  register is set only after a point. It takes two rules of the sequencer
  as assumptions, that it starts only while no transform runs and only
  with one of the three kinds, and the sequencer check proves both.

  The mutant's extra read of work-set A row 0 may meet a write of row 0 on
  port B in one cycle. In the kit's behavioural model such a read returns
  the old word and leaves the array and port B alone, but the datasheet
  states that the macro has no conflict handling, so for silicon this rests
  on the model, not on a proof. The reader proofs assume the functional
  mode (`scan_en` low). Each proof task uses one solver (Yices or ABC's
  PDR, or z3 for the weight unit), and the sign-off command still counts
  all six as survivors. The proofs read revision A's RTL. Revision B
  changes only the sequencer and the top, which no other proof builds, and
  `make survivor-proofs-b` runs the proofs that read the sequencer
  (issue_rules, sequencer_idle, tail_rules) and the loader rule that
  sequencer_idle assumes on revision B's sources, where the same six
  mutants survive. There each change goes on the one line that matches
  revision A's line with enough neighbours to be unique in both files, the
  threshold and the energy are left free, and every prove task passes and
  every control fails.
- What the sign-off command leaves out, by its notes in both release runs:
  layer density, the kit's extra DRC rules (not run for a design of over
  10,000 cells), the inside of the banks (the kit's black boxes), glitch
  power, and a full proof in the rtl check of 19 of about 42,550 compare
  points (partial-product bits `g_part[*].v25` in lane 0 among them),
  which rest on 20,000 random cycles. The rtl check compares the layout
  with the RTL only with `scan_en` and `test_mode` low, and the project's
  scan shift simulation covers the shift mode.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the landing checks: sign-off function groups, model checks, trace, flow to global placement, early sign-off, floorplan rules, overflow, pin table, view SDC and frozen list checks on bad inputs, survivor proofs of both revisions |
| `make vectors` | writes the test vectors from the reference model |
| `make model-check` | model against numpy, vectors against the model, decision error rate |
| `make trace` | compares every transform's issue and stall sequence with the model |
| `make synth`, `make floorplan`, `make gplace`, `make place` | the physical flow stages, in build/medano |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make final`, `make gds` | the later flow stages, each on the stored result of the one before |
| `make grt`, `make droute` | the two halves of `make route`; `make grt` stops on any global-route overflow |
| `make extract` | sign-off's extraction of the routed layout (`signoff run --only parasitics -D layout=base`), into build/signoff/extract |
| `make eco` | the timing and antenna ECO on the routed layout, as the flow variant `eco`, then its hold round on its own extraction of the routed change (`make eco-hold`), with its own final report and GDS; it reads the extraction of `make extract` (`ECO_SPEF_DIR`), and `signoff run signoff/medano.toml` judges its layout by default |
| `make views` | the hand-off views of the final layout, after a sign-off run: GDS, LEF, netlist, an SDC per mode, and a Liberty model and SPEF per corner |
| `make pin-table`, `make pin-table-check` | writes the integration note's pin table (doc/pin_table.rst) from the flow's pin scripts, or fails where the committed one differs |
| `make layer-rc` | fits the flow's wire estimates (flow/layer_rc.tcl) to the final layout's sign-off extraction |
| `make signoff` | rebuilds the design to GDS, extracts it, runs the timing ECO and revision B's ECO on the timing ECO's layout, then the sign-off command on the timing ECO's layout (on `SIGNOFF_CORES`, default 4) and after it the project's checks, the trace and the clock figures of every corner; then revision B's sign-off and checks, and the views of both. Each stage runs again only when the content of its inputs, or an earlier stage's, has changed (scripts/stage.py, stamps in build/medano/stamps), so a stopped run goes on from the stage it reached. The two sign-off runs are such stages: a verdict is kept while the layout it judged, the files the command reads (its configuration, the design's JSON, RTL, bench, test cases, model, specification, constraints and flow settings), the command's version and its command line are unchanged and `signoff lock` passes; the project's checks and the views run again each time |
| `make release` | after `make signoff`: the sign-off command's release run (`signoff run --release`) for each revision on the layout that `make signoff` hands over, as the stages `release` and `release_b`, which compare their figures with the committed runs/signoff.csv; the flow stages and both sign-off runs are kept or run again first |
| `make revb-eco`, `make revb-signoff`, `make revb-checks`, `make revb-views` | revision B's layout ECO on revision A's handed-over layout, its sign-off (signoff/medano_b.toml), the project's checks with revision B's scan and leaf settings, and its views |
| `make revb-frozen`, `make revb-frozen-check`, `make revb-frozen-test` | writes signoff/revb_frozen.toml, the cells that revision B's frozen check excepts, from the ECO's log; holds the committed file to that log; shows that check failing on bad logs and lists |
| `make power-sources` | writes sign-off's supply feed points (signoff/power_sources.toml) from the floorplan; the file is committed |
| `make revb-src`, `make revb-synth` | revision B's sources (revision A's with the patches in eco/revb applied, in build/revb/src) and their synthesis with revision A's settings |
| `make revb-seq-test`, `make revb-equiv`, `make revb-equiv-test`, `make revb-bench-test` | revision B's sequencer tests, the proof that revision B equals A wherever no exit can fire, that proof failing on a wrong compare, and revision B's bench and trace failing on broken copies |
| `make survivor-proofs` | the formal proofs that the six surviving mutants cannot be seen at the outputs of the units that see them, the two idle-read ones through a steering lemma and a lemma for each reader, with controls that must fail (tests/formal/; `FORMAL_JOBS` tasks at a time, default 2) |
| `make survivor-proofs-b` | the survivor proofs that read the sequencer, with the loader rule that one of them assumes, on revision B's sources (`make revb-src`), in build/formal_b |
| `make signoff-checks`, `make signoff-checks-test` | the project's checks on the final database, and each check on a broken input |
| `make clock-corners` | the clock-tree check at the slow, typical and fast corners, one session each, on sign-off's extraction of each corner (`CHECK_PARASITICS`); `make check-clock-tree CHECK_CORNER=typ CHECK_SPEF=...` runs one corner |

CI runs `.ci/run`, which calls `make check`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with OpenROAD and Yosys (read_slang), Verilator 5, Python 3 with NumPy,
GNU Make, Icarus Verilog, SymbiYosys with Yices 2 and Z3 (the survivor proofs), and the IHP SG13G2 kit with its SRAM macros in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `medano` |
| tb/ | top-level testbench and its run list |
| model/ | reference model, vector generator, model and error-rate checks |
| tests/cases/ | test vectors written by the model, and inputs that show a check failing |
| tests/unit/ | unit testbenches |
| tests/formal/ | survivor proofs: miters of each unit and its mutant or of two copies of a reading unit, SymbiYosys tasks |
| constraints/ | SDC for the func and shift modes |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, units, clocking, floorplan, design review |
| runs/ | run table, run records and layout pictures; signoff.csv, written by the sign-off command's `--record` in `make signoff` |
| scripts/ | build, check and report scripts |
