# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 145,000 logic cells.

![Placement](runs/r06_place.png)

## Targets and results

Figures come from runs 05 and 06 (runs/r05_placement.rst and
runs/r06_placement.rst), from synthesis of commit `c9567f9` and from the
bench's workload run on the same commit. The design is **not signed off**.
It places and takes a clock tree at full size, but global routing
overflows, so nothing has been routed, streamed or run through the full
sign-off yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -1.41 ns, TNS -106 ns | runs/r06_placement.rst |
| Core clock after the tree and its repair | 10.0 ns, WNS 0 | WNS -1.71 ns, TNS -190 ns (placement parasitics) | runs/r06_placement.rst |
| Hold after the tree, both corners | 0 | +0.029 ns (flow's estimate, 1,487 hold cells) | run 06 |
| Link clock | 16.534 ns, WNS 0 | met after placement | run 06 |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run |
| Transform issue sequence | equal to the model | equal, all 57 transforms of four cases | `make trace` |
| Planned size | 35,000 cells (limit 105,000 synthesized) | 144,546 logic cells | synthesis of `c9567f9` |
| Outline | 4:1 at 52% starting utilization | 6,924.96 x 1,731.24 um, 51.90% (runs 05 and 06 used the previous 6,834.24 x 1,708.56 um) | `make check-floorplan`, CI on `e674628` |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | clk 1.08 and 5.54 ns, link_clk 0.86 and 2.87 ns | run 05, `make check-clock-tree` |
| Free slots on sequencer clock leaves | 2 on every leaf | met, at most 6 sinks on 44 leaves | run 06, `make check-leaves` |
| Global routing overflow | 0 | 418,765 tracks (run 06 placement, no tree), 479,299 (run 05 with its tree) | runs/r06_placement.rst, runs/r05_placement.rst |
| Static IR drop | 2% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed:

- Specification, interface and unit documents, and the design review table
  (doc/design_review.rst) with both review rounds.
- A bit-exact reference model and its vectors. The RTL matches it on every
  output word of every bench run.
- The self-checking testbench (four runs, 39 to 46 s together depending on
  the machine's load) and `signoff run --only
  lock,design,bench,coverage,mutants` pass. `make trace` matches the model's
  issue sequence cycle for cycle. Line and branch coverage runs in CI.
- Synthesis, floorplan, macro placement, pins, power grid, scan flop
  replacement and global placement at full size, in CI, with the early
  sign-off run and the floorplan rules.
- Clock tree with the planned bank clock lead (0.61 to 1.29 ns on all 16
  banks in run 06), leaves of at most six sinks, and hold repaired at both
  corners.
- `make signoff` and the project's own checks beside the sign-off command:
  a scan shift simulation through all eight chains, a four-state reset
  simulation in Icarus, the outline and pin rules, the clock tree's spread
  and insertion, and the free fanout on the sequencer's clock leaves. Each is
  shown failing on a broken input by its `-test` target.

Open (size and the clock tree are listed in signoff/pending):

- Routing. Global routing of run 05 overflowed by 479,299 tracks, nearly all
  on the two horizontal layers, Metal3 and Metal5, and detailed routing was
  not started. Placing at 0.60 and spreading to 0.40 halved the overflow
  before design repair, but run 06's repaired placement still overflows by
  418,765. The tail removers, the weight unit and two lanes drive
  twice to three times the east-west wire that the run 03 netlist did
  (runs/r05_placement.rst). With no routed database there is no GDS, no
  sign-off run in either mode, and no measure of IR drop, DRC, LVS or
  antennas. The findings R10 and R11 still wait for that run.
- Placed timing: WNS -1.41 ns on run 06 against the -0.5 ns target. Of
  the 275 failing endpoints, 270 are in the lanes, where the new registers
  of the constant multiples are the worst paths, 3 in the tail removers
  (-0.40 ns) and 2 in the weight unit (-0.08 ns).
- Clock tree: spread 1.08 ns and insertion 5.54 ns on run 05 against 0.5
  and 3.0 ns. With the clock estimated and routed on Metal4 and Metal5 (run
  06) the banks' wrapper registers are clocked at 3.34 to 3.65 ns, but the
  project's check has not measured that tree, since it needs the final
  parasitics to see the upper-metal wires.
- Size: 144,546 logic cells at `LANES = 3` against the 105,000 that the size
  check allows. The lanes, the weight unit and the tail removers are each two
  to three times their planned size.
- The bench takes 39 to 46 s, at or over the 40 s that keeps gate simulation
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
  - a lane carry-save carry bit dropped (`fde_lane.sv` line 391), which
    differs only when the radix-5 select of slot 1 and the radix-7 select of
    slot 4 are both set, which the radix decode never does. A proof of that
    was run (SymbiYosys, abc pdr) on a copy of the lane with the property
    added; it is not in the repository.
- RTL freeze is not declared, since placed timing and routing still call for
  RTL changes.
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
| tests/cases/ | test vectors written by the model |
| tests/unit/ | unit testbenches |
| constraints/ | SDC for the func and shift modes |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, units, clocking, floorplan, design review |
| runs/ | run table, run records and layout pictures |
| scripts/ | build, check and report scripts |
