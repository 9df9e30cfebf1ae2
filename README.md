# Medano-FDE

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator, in IHP SG13G2 at 100 MHz. For each frame it
removes the PN header's echo from both antennas' bodies, transforms them with a
shared 3,780-point mixed-radix engine, combines them with joint MMSE weights,
transforms the sum back, and sends 3,780 soft symbols and a status packet south.
Between passes it slices the symbols and regenerates the body's own echo. The
block holds 16 SRAM macros and, at `LANES = 3`, about 153,000 logic cells.

![Routed layout, run 11](runs/r11_route.png)

## Targets and results

Figures come from runs 10 and 11, both on the RTL freeze (`7e02fd7`).

- Run 11 (runs/r11_route.rst) is `make signoff` on eight threads in a fresh
  clone of commit `c1a0ec5`, which repairs design rules and hold on the
  global routes. Its detailed-route stage routed clean, then stopped in the
  stock antenna repair (DPL-0036) without writing its database. It was run
  again from the stored global route after commit `25635c2`; the new antenna
  hook was stopped once it had written the routed database, to leave time
  for sign-off. So run 11's layout has no antenna repair after detailed
  routing. Final report and GDS followed. Its sign-off ran in one run of
  every group but the decks, both modes at every corner: lock, design, structure, equiv, bench, placement, coverage, gatesim, mutants and crossings pass; size, rtl and antenna are open; the timing, power, ir, routing, macros, grid and project checks had not ended when this was written.
- Run 10 (runs/r10_signoff.rst) is the previous `make signoff`; its timing
  group is complete, and its DRC (main rules) and LVS were run alone on its layout this time; see the DRC row.

The design is **not signed off**, and no run yet has one complete sign-off
report. Each miss is listed in signoff/pending with its figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 10.0 ns, WNS 0 (placement target -0.5 ns) | WNS -0.35 ns, TNS -1.2 ns | runs 10 and 11, placed |
| Core clock after the tree and its repair | 10.0 ns, WNS 0 | clk group -0.63 ns (placement parasitics, flow mode) | runs 10 and 11 |
| Core clock, global routes | 10.0 ns, WNS 0 | -1.19 ns, TNS -179 ns (global-route parasitics, flow mode) | run 11, before detailed routing |
| Core clock, routed, extracted | 10.0 ns, WNS 0 | shift +0.69 ns at the slow corner; func +3.02 ns at the typical corner; func at the slow corner had not been timed when this was written (run 10: -1.13 ns) | run 11 sign-off |
| Hold, routed, both corners | 0 | -0.014 ns at the fast corner in both modes (3 endpoints), +0.20 ns at the slow corner in shift mode; func +0.073 ns at the typical corner, func at the slow corner not yet read (run 10: -0.18 ns fast, -0.26 ns slow) | run 11 sign-off |
| Link clock | 16.534 ns, WNS 0 | hold -0.014 ns at the fast corner in both modes, on the link receivers' capture and FIFO registers (run 10: -0.12 ns) | run 11 sign-off |
| PN420 frame interval (`frame_cycles`) | 55,556 cycles | 33,093 | bench workload run |
| PN945 frame interval (`frame945_cycles`) | 62,500 cycles | 59,494 | bench workload run |
| Transform issue sequence | equal to the model | equal, all 57 transforms of four cases | `make trace` |
| Planned size | 35,000 cells (limit 105,000 synthesized) | 153,465 logic cells (153,380 by the size check) | synthesis of `7e02fd7` |
| Outline | 4:1 at 52% starting utilization | 6,924.96 x 1,731.24 um, 52.71% | `make check-outline` on run 11 |
| Clock tree spread and insertion | 0.5 ns and 3.0 ns (doc/clocking.rst) | clk 0.825 and 3.50 ns, link_clk 0.84 and 2.38 ns | run 11, `make check-clock-tree` |
| Free slots on sequencer clock leaves | 2 on every leaf | met | run 11, `make check-leaves` |
| Global routing overflow | 0 | 0 | run 11, `make grt` and the incremental route after the repair |
| Detailed routing | no violation | 0 after 5 passes | run 11 |
| Antennas | none | 77 nets over the ratio (no repair after detailed routing in run 11; the repair hook takes run 10's layout to 3) | run 11 sign-off |
| Static IR drop | 2% per rail | not yet judged (run 11's power and ir checks had not ended; run 10's stopped on the scan buffers' names, since fixed) | run 11 sign-off |
| DRC, LVS | clean | DRC with the main rules (3 of 3 items) and LVS (11 of 11) pass, the banks as the kit's black boxes; the extra rules left out and density not checked | run 10, decks alone |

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
  and fast corners, with the sign-off command's own extraction (run 10).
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

- Sign-off run. No run has one complete sign-off report yet. Run 10's full
  run on every core outgrew the machine's 48 GB; `make signoff` now bounds
  the command to four cores (`SIGNOFF_CORES`). At this size the kit's extra
  DRC rules run as single-threaded decks of over three hours each, so they
  are left out, as a release of over 10,000 cells leaves them out (commit
  `8213262`). Run 11's sign-off ran every group but the decks in one run
  (runs/r11_route.rst); the timing, power, ir, routing, macros, grid and project checks had not ended when this was written. The decks ran alone on run 10's
  layout: DRC with the main rules and LVS pass (6,735 s and 6,390 s with the command's preparation, on two cores); density was not checked. One `make signoff` takes about 2 h 45 min to GDS
  on eight threads; run 11's sign-off without the decks had run for over an
  hour, unfinished, when this was written, so one whole `make signoff` with
  a complete report is not yet shown to fit in a working session.
- Timing after routing (run 11's sign-off): shift mode meets setup at every corner (+0.69 ns slow) and both modes miss hold by 0.014 ns at the fast corner on 3 endpoints, where run 10 missed by 0.18 ns on 22; func mode meets setup and hold at the typical corner. Func at the slow corner had not been read when this was written; run 10 missed setup there by 1.13 ns. The setup
  misses are the RTL's paths: the lane accumulator, the engine's write
  address and the lane input, as in run 10. Repair at global route covers
  design rules and hold only. `make eco` repairs hold on the extracted
  layout and sizes for setup, but its incremental detailed route does not
  work yet (run 10: 2,144,255 violations in the first pass, stopped), so it
  gives no layout.
- Antennas: 77 nets over the ratio in run 11's sign-off. Run 11's layout has no repair after detailed
  routing (see above). The hook of commit `25635c2` took run 10's routed
  layout from 77 nets to 3 (119 diodes; ratios 208, 292 and 468 against
  200 left) and routed it again without violation in 42 minutes, but has
  not yet run inside a whole `make signoff`; the three nets left need a
  second round or a jumper.
- rtl: run 11 gives run 10's figure: 611 of 12,106 registers differ from the RTL, with 467 and 636 unpaired. The unpaired registers have two causes found in run 10's
  points: synthesis's memory pass regroups u_tail's decision array from
  127 five-bit words into 20-bit words, and the issue loop's registers
  appear in the netlist under a function's local variable name (`info[n]`).
  The differing registers are those these feed. equiv and gatesim pass on
  the same netlists.
- Clock tree: clk spread 0.825 ns and insertion 3.50 ns, link_clk spread
  0.84 ns, against 0.5 and 3.0 ns (run 11). Run 10's sign-off clocks check also failed on link_clk port skew (0.77 ns against 0.5) and clock slew (212 ps at 5 pins against 150); run 11's had not ended. Two causes are
  found in run 10's database and not yet acted on: 354 flops hang on
  non-leaf tree nets, 48 of them over 200 um from their driver, which gives
  the clock slew misses; and the two link-domain reset synchronizers sit at
  the west clock and reset pins, 2.2 mm from the link clock's tree and
  receivers, which gives the link_clk port skew.
- Size: 153,465 logic cells at `LANES = 3` against the 105,000 that the size
  check allows. The lanes, the weight unit and the tail removers are each two
  to three times their planned size.
- The bench takes 42 s in the sign-off run, over the 40 s that keeps gate
  simulation and mutant runs short.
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
- `make signoff` reaches GDS from a clean checkout, but neither full run
  was clean from end to end: run 10 took the stream fix of commit `0a2bf49`
  in mid-run, and run 11 stopped in the stock antenna repair after detailed
  routing and was run again from its stored global route with commit
  `25635c2` (runs/r11_route.rst). The routing-layer rule's wire decoding
  (commit `046d741`) has not been shown failing on a bad input.
- Electrical: run 10 missed the slew limit at 23 pins and the capacitance
  limit at 42; in run 11, at the typical corner, ten pins still exceed the
  capacitance limit (worst 372 fF against 300 at `u_is1/rdata[37]`), which
  the repair on global routes did not reach.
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
| runs/ | run table, run records and layout pictures |
| scripts/ | build, check and report scripts |
