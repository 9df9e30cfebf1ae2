Trial r13b: fitted wire estimates and setup repair on global routes
==================================================================

Trial r13b runs the flow of commit ``7c9cb23`` from run 13's placed
database through the clock tree, global routing and the repair on global
routes, on four threads, and stops before detailed routing. Run 13 is the
whole run of the flow before it, so the two share synthesis, floorplan and
placement. The placement step itself was not run with the new values.

Cause
-----

Run 12's routed layout missed setup by 1.349 ns at sign-off, where the
repair on global routes had estimated 1.19 ns before detailed routing and
then repaired no setup, and 24 pins broke the 300 fF limit after a repair
that had passed them. A fit of each net's extracted capacitance and
resistance to its routed length on each layer (``scripts/rc_fit.py`` on
run 12's ``6_final.def`` and its typical-corner extraction, 192,418 nets)
showed where the platform's wire values part from the extraction:

========= ================== ================== ============= =============
Layer     Platform C (aF/um) Fitted C (aF/um)   Platform R    Fitted R
========= ================== ================== ============= =============
Metal2    169                127                2.54 ohm/um   0.447 ohm/um
Metal3    183                181                1.54 ohm/um   0.442 ohm/um
Metal4    166                160                0.63 ohm/um   0.437 ohm/um
Metal5    86                 204                0.68 ohm/um   0.442 ohm/um
Each cut  none               94 aF              2 ohm         20 ohm
========= ================== ================== ============= =============

The extraction also scales capacitance by 1.12 at the slow corner and 0.88
at the fast one, which the flow's single set left out. With the fitted
values, nets over 500 um are extracted at a median of 1.01 times their
estimate (1.35 with the platform's).

Fix
---

- ``flow/layer_rc.tcl`` (written by ``make layer-rc``) sets the fitted values
  for each corner, and the clock tree estimates its wires from them.
- The repair after the tree reaches every failing endpoint at a 0.2 ns
  margin, not the worst 1%.
- The repair on global routes repairs setup between the design rules and
  hold, on every failing endpoint.

Results
-------

Flow figures, slow corner setup and worst hold, in the flow's mode
(``scan_en`` free):

================================ ===================== =====================
Figure                           Run 13 (flow 4b39d40) Trial r13b (7c9cb23)
================================ ===================== =====================
Tree built, setup WNS / TNS      -0.987 / -29.0 ns     -2.534 / -5,439 ns
After the tree's setup repair    -0.767 / -22.5 ns     -0.786 / -206.8 ns
Tree's setup repair              1 cell resized        260 resized, 45 buffers
Hold buffers after the tree      2,415                 2,497
Global routes, before repair     -1.377 / -182.5 ns    -1.372 / -154.3 ns
Design-rule misses found there   95 slew, 327 cap      329 slew, 216 cap
Setup repair on global routes    not run               321 resized, 164 buffers
After the repair, setup          -1.377 / -161.0 ns    **-0.222 / -1.9 ns**
After the repair, hold           +0.029 ns             +0.048 ns
Overflow after the repair        0                     0
Area after the repair            6,884,693 um2         6,892,220 um2
================================ ===================== =====================

The tree's figures read far worse on the fitted values, mostly in the
``path delay`` group (the reset and test-control fan-outs, -2.53 ns), which
the later repairs meet. After the repair on global routes 21 endpoints
still fail, the worst ``u_weight/scale_low_q`` at -0.222 ns. That repair
took 12 minutes. The trial ran it at a capacitance margin of 25%. The
commit holds 30%, since 1% of run 12's nets over 200 fF were extracted at up
to 1.33 times the fitted estimate.

Not run
-------

The trial was not routed in detail, extracted or signed off, so these are
estimates. How well the fitted values predict the sign-off extraction of
another layout is judged only by the next whole run.
