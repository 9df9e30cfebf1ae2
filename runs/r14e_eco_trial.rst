Trial r14e: the timing ECO on run 14's routed layout
=====================================================

Run 14 was the last whole run without the ECO stage. Trial r14e ran that
stage, ``make eco`` of commit ``ab21b4d`` on four threads, on run 14's final
database with run 14's own sign-off extraction, and then ``signoff run
signoff/medano.toml --only slack,electrical,antenna,routing -j 3 -D
layout=eco`` on the result. The ECO took about 1 h 45 min, most of it in its two
detailed routes (the route of the change and one antenna round).

The ECO's log:

::

   figures eco_start: setup WNS -0.373 ns, hold WNS -0.046 ns
   [INFO RSZ-0038] Inserted 15 buffers in 23 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   eco: 90 cells added, resized or moved; wires of 105 of 186 nets taken up; 186 signal nets without wires
   eco: 5 nets over the antenna ratio after detailed routing
   eco: 0 nets over the antenna ratio after antenna round 1
   figures eco_end: setup WNS -0.129 ns, hold WNS 0.010 ns

The flow's own figures are in its mode, with ``scan_en`` free. Sign-off's
verdict on the ECO's layout:

::

   PASS  antenna      1 of 1 items passed, 421 s
   OPEN  electrical   17 of 19 items passed, 2989 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_is0/u_macro/A_DIN[12] 0.6602 ns (at most 0.5952), u_wa3/u_macro/A_ADDR[9] 0.6058 ns (at most 0.5952)
   OPEN  slack        38 of 39 items passed, 2992 s
           fail setup/func/slow_1p08V_125C: -0.08793 ns (at least 0), u_xform/lane[2].u_lane/digit_one[9]$_DFF_P_/Q to u_xform/lane[2].u_lane/out_data[22]$_DFF_P_/D; 3 of 25623 endpoints miss, by 0.103 ns in all

and routing passed with no router violation.

======================================== ================= =================
Sign-off figure                          Run 14            Run 14 and ECO
======================================== ================= =================
Setup, func, slow                        -0.153 ns, 3 end  -0.088 ns, 3 end
Hold, fast (func and shift)              -0.017 ns, 2 end  +0.016 ns
Hold, typical                            +0.065 ns         +0.158 ns
Bank inputs over the slew limit, slow    2                 2 (unchanged)
Antennas, routing                        pass              pass
======================================== ================= =================

Causes and fixes
----------------

Setup. The sizing-only repair stopped at -0.077 ns in its own view, 11 ps
better than sign-off reads, on lane 2's accumulator output from its Booth
digit register. Commit ``a25ad93`` lets the endpoints still failing after
sizing take buffers and cloned gates in a second pass, to 30 ps past zero.

Slew. Both bank inputs are driven by nand2_2 gates, the largest nand2, and
their slow edge comes in on the driver's input:

::

   0.214    1.379    1.121    7.221 ^ u_is_steer/_1331_/Y (sg13g2_nor2_2)
   0.048    0.500    0.776    7.997 v u_is_steer/_1333_/Y (sg13g2_nand2_2)
            0.667    0.007    8.004 v u_is0/u_macro/A_DIN[12] (RM_IHPSG13_1P_1024x64_c2_bm_bist)

The nor2_2 drives 214 fF at 1.38 ns, and the inv_1 ahead of ``A_ADDR[9]``
211 fF at 1.33 ns, both within those cells' library limits, so
``repair_design`` does not touch them. Commit ``39c01c4`` walks from each
bank input over its limit to its driver's slowest input and, where that
edge is slower than 0.4 ns, sizes the gate driving it to drive 4 (or 2) or
adds a buf_8 after it. Applied to run 14's layout with sign-off's slow
extraction, outside the ECO, it replaced the inv_1 with an inv_4 and
buffered the nor2_2, and the pins read 0.324 and 0.364 ns.

Not run
-------

- The ECO with both fixes had not finished on run 14's layout when this
  record was written; run 16's ECO stage is the first to use them.
- The DRC, LVS, rtl, equiv and power checks were not run on the trial's
  layout.
- Across the design, 3,801 pins exceed 1.0 ns of slew at the slow corner,
  within their cells' limits. Only the bank inputs have a tighter limit,
  and the flow's repair before routing does not bound the others.
