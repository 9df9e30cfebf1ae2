# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 145,000 logic cells.

![Placement](runs/r09_place.png)

## Targets and results

Figures come from run 09 (runs/r09_placement.rst), on the RTL of commit
`8b8072f` and the flow of commit `5df21b3`, from run 07
(runs/r07_placement.rst), and from the bench's workload run. The design is
**not signed off**. It places, takes a clock tree and routes globally
without overflow at full size, but nothing has been routed in detail,
streamed or run through the full sign-off yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -0.76 ns, TNS -51 ns | runs/r09_placement.rst |
| Core clock after the tree and its repair | 10.0 ns, WNS 0 | WNS -1.42 ns, TNS -127 ns (placement parasitics) | runs/r09_placement.rst |
| Hold after the tree, both corners | 0 | +0.028 ns (flow's estimate, 2,491 hold cells) | run 09 |
| Link clock | 16.534 ns, WNS 0 | met after the tree | run 09 |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run |
| Transform issue sequence | equal to the model | equal, all 57 transforms of four cases | `make trace` |
| Planned size | 35,000 cells (limit 105,000 synthesized) | 150,134 logic cells | synthesis of `8b8072f` |
| Outline | 4:1 at 52% starting utilization | 6,924.96 x 1,731.24 um, 51.90% | `make check-floorplan`, CI on `e674628` |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | clk 1.08 and 5.54 ns, link_clk 0.86 and 2.87 ns | run 05, `make check-clock-tree` |
| Free slots on sequencer clock leaves | 2 on every leaf | met, at most 6 sinks on 44 leaves | run 06, `make check-leaves` |
| Global routing overflow | 0 | 0, 17.6 m of wire (run 09 with its tree, `make grt` on commit `2c30ba8`), 418,765 in run 06 | runs/r09_placement.rst |
| Static IR drop | 2% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed:

- Specification, interface and unit documents, and the design review table
  (doc/design_review.rst) with both review rounds.
- A bit-exact reference model and its vectors. The RTL matches it on every
  output word of every bench run.
- The self-checking testbench (four runs, 39 to 48 s together depending on
  the machine's load) and `signoff run --only
  lock,design,bench,coverage,mutants` pass. `make trace` matches the model's
  issue sequence cycle for cycle. Line and branch coverage runs in CI.
- Synthesis, floorplan, macro placement, pins, power grid, scan flop
  replacement and global placement at full size, in CI, with the early
  sign-off run and the floorplan rules.
- Unit fences for global placement, scan chains ordered by place, wider
  channels at the banks' pin edges and the turned banks raised, which took
  the global-route overflow from 418,765 tracks (run 06) to 147 (run 07) and
  none (run 09, with fifteen extra iterations).
- Clock tree with the planned bank clock lead (0.83 to 1.47 ns on all 16
  banks in run 09), leaves of at most six sinks, and hold repaired at both
  corners.
- `make signoff` and the project's own checks beside the sign-off command:
  a scan shift simulation through all eight chains, a four-state reset
  simulation in Icarus, the outline and pin rules, the clock tree's spread
  and insertion, and the free fanout on the sequencer's clock leaves. Each is
  shown failing on a broken input by its `-test` target. `make grt` refuses
  to start detailed routing on any overflow, and `make grt-test` shows it.

Open (size and the clock tree are listed in signoff/pending):

- Routing. Run 09's global route ends without overflow, but detailed
  routing has not been started, because setup after the tree still misses by
  1.42 ns. So there is no GDS, no sign-off run in either mode, and no
  measure of IR drop, DRC, LVS or antennas. The findings R10 and R11 still
  wait for that run.
- Timing: WNS -0.76 ns placed and -1.42 ns after the tree on run 09,
  against -0.5 ns placed. Every endpoint that fails by more than 0.3 ns is
  in the lanes: the accumulators and the combine stage (two constant-product
  adders in series ahead of the accumulator's own), and, after the tree, the
  lane output through the coefficient multiply (-1.60 ns) and the lane input
  point (-0.96 ns), which cross from the transform engine's centre.
  A trial that kept every constant product of the accumulate cycle in
  carry-save rows was bit-exact on the lane's unit test but gained only
  0.43 ns unplaced for 12% more lane area, so it was not taken. The step
  stage probably needs to register a different set of multiples, so that
  every constant is a sum of two registered rows.
- Clock tree: spread 1.08 ns and insertion 5.54 ns on run 05 against 0.5
  and 3.0 ns. Later trees have not been measured by the project's check,
  since it needs the final parasitics to see the upper-metal wires.
- Size: 150,158 logic cells at `LANES = 3` against the 105,000 that the size
  check allows. The lanes, the weight unit and the tail removers are each two
  to three times their planned size.
- The bench takes 39 to 48 s, at or over the 40 s that keeps gate simulation
  and mutant runs short.
- Mutants. The benches catch enough mutants to pass, but seven survive. By
  analysis, no input sequence at the ports can expose any of them:
  - the issue loop's hit term stuck at 0, since no transform ever stalls on a
    row in flight (the model schedules none);
  - `u_is0` enable and work-set A bank 3 read enable stuck at 1, which only
    add idle reads whose data nothing uses;
  - `u_weight.odd` without reset, which is loaded from a value that reset
    holds at 0 on every cycle of the minimum reset;
  - lane `zero_valid` inverted, which differs only if the transform direction
    changed in mid-butterfly, which the issue loop never does;
  - the sequencer's idle test stuck at 1, since both waiting flags can only be
    set in the idle state;
  - a lane carry-save carry bit dropped (`fde_lane.sv` line 398), which
    differs only when the radix-5 select of slot 1 and the radix-7 select of
    slot 4 are both set, which the radix decode never does. A proof of that
    was run (SymbiYosys, abc pdr) on a copy of the lane with the property
    added; it is not in the repository.
- RTL freeze is not declared, since placed timing and routing still call for
  RTL changes.
- `make views` has not been run, since there is no final layout to write the
  views from.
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
| `make views` | the hand-off views of the final layout: GDS, LEF, netlist, SDC, SPEF and a Liberty model per corner |
| `make signoff` | rebuilds the design to GDS, then runs the sign-off command, the project's checks and the trace |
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
| runs/ | run table, run records and layout pictures |
| scripts/ | build, check and report scripts |
