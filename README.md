# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 134,000 logic cells.

![Placement](runs/r03_place.png)

## Targets and results

Figures come from run 03 (runs/r03_placement.rst: flow of commit `0b9e4d8`,
RTL of `eb8c90b`), from synthesis of the same RTL and from the bench's
workload run. The design is **not signed off**: it has been placed at full
size, and placed timing is 2.75 ns short of the clock.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -2.75 ns, TNS -662 ns | runs/r03_placement.rst |
| Link clock, placed | 16.534 ns, WNS 0 | met | runs/r03_placement.rst |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run |
| Transform issue sequence | equal to the model | equal, all 57 transforms of four cases | `make trace` |
| Planned size | 35,000 cells (limit 105,000 synthesized) | 135,936 logic cells | synthesis of `eb8c90b` |
| Outline | 4:1 at 52% starting utilization | 6,834.24 x 1,708.56 um, 52.28% | `make check-floorplan`, run 03 |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | not measured on this RTL | `make check-clock-tree` |
| Static IR drop | 2% per rail | not measured | |
| Hold, fast corner | 0 | not measured on this RTL | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed:

- Specification, interface and unit documents, and the design review table
  (doc/design_review.rst) with both review rounds.
- A bit-exact reference model and its vectors; the RTL matches it on every
  output word of every bench run.
- The self-checking testbench (nine runs) and `signoff run --only
  lock,design,bench,coverage,mutants` pass. `make trace` matches the model's
  issue sequence cycle for cycle. Line and branch coverage runs in CI.
- Synthesis, floorplan, macro placement, pins, power grid, scan flop
  replacement and global placement at full size, in CI, with the early
  sign-off run and the floorplan rules.
- `make signoff` and the project's own checks beside the sign-off command:
  a scan shift simulation through all eight chains, a four-state reset
  simulation in Icarus, the outline and pin rules, the clock tree's spread
  and insertion, and the free fanout on the sequencer's clock leaves. Each is
  shown failing on a broken input by its `-test` target.

Open (size is listed in signoff/pending; the checks after placement have not
run on this RTL):

- Placed timing: WNS -2.75 ns after placement (runs/r03_placement.rst),
  against -0.5 ns. The lanes' Booth digit registers, the coefficient
  registers behind the twiddle lookup and the tail removers' address logic
  are the worst paths.
- Size: the design synthesizes to 135,936 logic cells at `LANES = 3`
  against the 105,000 that the size check allows. The lanes, the weight unit
  and the tail removers are each two to three times their planned size.
- The bench runs take 53 to 69 s together, depending on the machine's load,
  over the 40 s that keeps gate simulation and mutant runs short. About 39%
  of that time is the simulation of the twiddle lookup's multiplexer tree.
- Mutants: the benches catch all but three of the mutants drawn over all
  modules (an issue-loop hit stuck at 0, which no run exercises because the
  schedule never stalls on it, and two that only change an idle SRAM's
  enables) and all but three in control logic (a weight-unit register left
  without reset, an inverted lane zero-valid condition and the sequencer's
  idle test stuck at 1). No better test has been written for them yet.
- Clock tree and routing: run 04 built the tree on the placement of the
  previous RTL (runs/r04_clock_tree.rst). Hold was repaired at both corners,
  but the banks' clock lead is wrong for 12 of the 16 banks, the clock
  spread (1.49 ns) and insertion (5.56 ns) miss their targets, two
  sequencer leaves have 7 sinks, and global routing overflowed and did not
  end. Routing, GDS and the full sign-off run in both modes have not been
  done. RTL freeze is not declared, since placed timing still calls
  for RTL changes.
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
