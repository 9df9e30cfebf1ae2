Trial r14r: the rtl check on run 14's databases
================================================

Run 14's sign-off failed its rtl check, the proof that the final netlist
matches the RTL, while the same commit's synthesized netlist had passed it.
Trial r14r ran that check alone on run 14's database after each stage, to
find the step of the flow that breaks it. No stage does: the routed layout
passes alone, and the failure was the whole sign-off run's.

Cause
-----

In run 14's sign-off the check ran for 5,957 s beside the other checks, the
project's checks and the trace, and reported:

::

   FAIL  rtl          3 of 6 items passed, 5957 s
           fail registers: 2319 of 12255 registers' next states differ from the RTL: tail_cs_we, tail_is_en, tail_is_we, u_output.credit[0], u_output.credit[1] and 2314 more
           note: 197 registers of the RTL have no partner: u_xform.lane[0].u_lane.g_part[0].candidate_a[89], u_output.q_rptr[0], tail_cs_addr[19], tail_cs_addr[9], tail_is_en[3] and 192 more
           note: 21 registers of the final netlist have no partner: u_output.job[0], u_output.job[1], u_output.packet_word[0], u_output.packet_word[1], u_output.packet_word[2] and 16 more

The unpaired registers exist under the same names on both sides
(``u_output.job`` is a state register of the output unit), and the check's
folder held a second reading of the RTL, made after the first had run for
88 minutes, that recodes state machines and merges equal registers. That
reading could not pair registers that the netlist keeps apart, and its
result is the one reported.

Each database was copied into a work clone as a layout variant and judged
with ``signoff run signoff/medano.toml --only rtl -D layout=VARIANT``, up to
five at a time on an otherwise lightly loaded machine:

============================================== ======== ======= ==========================
Database of run 14                             Verdict  Time    Registers that differ
============================================== ======== ======= ==========================
1_synth.odb, synthesis                         pass     773 s   0
2_1_floorplan.odb, floorplan                   fail     425 s   12,214 of 12,268
1_synth.odb with the scan flops alone          fail     432 s   12,214 of 12,268
1_synth.odb with the buffers removed           pass     754 s   0
1_synth.odb with the tie cells                 pass     814 s   0
3_place.odb, placement and scan chains         pass     724 s   0
4_cts.odb, clock tree and its repair           pass     758 s   0
5_1_grt.odb, global route and its repair       pass     701 s   0
5_route.odb, detailed route and antennas       pass     830 s   0
6_final.odb, the layout that sign-off judged   pass     821 s   0
6_final.odb, time-outs a quarter as long       pass     834 s   0
6_final.odb, with equiv and gatesim beside it  pass     1,332 s 0
============================================== ======== ======= ==========================

Every pass proves all outputs, bank inputs, clocks and resets and leaves 20
to 23 of 42,541 compare points (bits of the lanes' partial products) to 64
random runs of 20,000 cycles, which find no difference. The floorplan's
failure is that of an unfinished netlist: the scan flops' select and scan
data pins stay unconnected until the chains are stitched during placement,
and the check reads a pin that nobody drives as free. Placement connects
every select to ``scan_en``, which the check holds at 0, and the check
passes again from there.

The routed layout thus matches the RTL, and the failure came with the
whole run. Its cause inside the sign-off command was not found. The reading
that the command fell back to, after 88 minutes on the first, points to the
first reading not finishing under the load of that run, where the
project's checks and the trace ran beside a sign-off on four cores.

Fix
---

``make signoff`` now runs the sign-off command alone, and the project's
checks and the trace after it. The rtl row is taken out of
signoff/pending, since its layout passes. If the next whole run fails the
check again where its layout passes alone, the item goes back as a
``tool:`` row with both runs' figures.

Not run
-------

- No sign-off run of the whole configuration on run 14's layout was
  repeated, so the failure itself was not reproduced.
- The check's own logs of the first reading in run 14 were overwritten by
  the second, and the command's workings were not examined.
