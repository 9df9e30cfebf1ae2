Runs
====

Each run that decided something has a record here. Figures are at the slow
corner with ideal clocks unless the record says otherwise.

=========================== ========== ========= ========= ======== ========== ======== ===============
Run                         Stage      WNS (ns)  TNS (ns)  Hold     Overflow   DRC      Area
=========================== ========== ========= ========= ======== ========== ======== ===============
r01_synthesis, 4 lanes      synthesis  n/a       n/a       n/a      n/a        n/a      154,494 cells
r01_synthesis, 3 lanes      synthesis  n/a       n/a       n/a      n/a        n/a      133,668 cells
r02_placement               placement  -6.67     -6,040    not run  not run    not run  6,365,166 um2
r02_placement, repair trial placement  -1.52     -1,400    not run  not run    not run  not read
r03_placement               placement  -2.75     -662      not run  not run    not run  6,428,250 um2
r04_clock_tree (RTL of r02) clock tree -5.50     -31,538   +0.03    not ended  not run  6,596,365 um2
r05_placement               placement  -3.58     -997      not run  not run    not run  6,663,127 um2
r05b, no repair margins     placement  -2.81     -1,402    not run  not run    not run  6,554,764 um2
r05 tree                    clock tree -2.45     -6,115    +0.028   479,299    not run  6,854,352 um2
r05c, clock on Metal4-5     clock tree -2.36     -1,072    +0.030   478,516    not run  6,839,866 um2
r06_placement               placement  -1.41     -106      not run  418,765    not run  6,756,451 um2
r06 tree                    clock tree -1.71     -190      +0.029   not run    not run  6,940,231 um2
r07_placement               placement  -1.23     -93       not run  1,195      not run  6,593,218 um2
r07 tree                    clock tree -1.25     -170      +0.030   147        not run  6,792,076 um2
r08, lanes beside centre    placement  -0.96     -65       not run  not run    not run  6,596,410 um2
r08 tree                    clock tree -1.09     -117      +0.028   not run    not run  6,787,208 um2
r09_placement               placement  -0.76     -51       not run  50         not run  6,597,215 um2
r09 tree                    clock tree -1.42     -127      +0.028   0          not run  6,791,594 um2
r09_route                   routed     -1.64     -165      -0.34    0          0 (DRT)  6,822,756 um2
r10_signoff, placed         placement  -0.35     -1.2      not run  not run    not run  6,650,811 um2
r10 tree                    clock tree -0.94     -19.0     +0.027   0          not run  6,840,437 um2
r10 routed                  routed     -0.81     -23.5     -0.44    0          0 (DRT)  6,871,796 um2
r11 global-route repair     global rt  -1.19     -179      -0.021   0          not run  6,874,231 um2
r11_route                   routed     see rec.  see rec.  -0.014   0          0 (DRT)  6,874,231 um2
r12_route                   routed     -1.349    -49.5     -0.014   0          0 (DRT)  see rec.
r12b trial, global routes   global rt  -1.38     -161      +0.029   0          not run  6,887,999 um2
r13_route                   routed     -1.082    -27.2     -0.012   0          0 (DRT)  see rec.
r12_eco                     ECO        -0.974    -23.8     -0.017   0          0 (DRT)  6,879,627 um2
r13b trial, global routes   global rt  -0.222    -1.9      +0.048   0          not run  6,892,220 um2
r14 placed                  placement  -1.134    -41.2     not run  not run    not run  see rec.
r14 global-route repair     global rt  -0.502    -2.1      +0.050   0          not run  6,909,971 um2
r14_route                   routed     -0.153    -0.42     -0.017   0          0 (DRT)  see rec.
r14e, ECO on r14's layout   ECO        -0.088    -0.10     +0.016   0          0        see rec.
r16 placed                  placement  -1.134    -41.2     not run  not run    not run  not read
r16 tree and its repair     clock tree -0.523    -2.4      +0.045   not run    not run  6,866,255 um2
r16 global-route repair     global rt  -0.204    -0.7      +0.048   0          not run  6,906,059 um2
r16 ECO, sign-off           ECO        +0.296    0         +0.016   0          0        see rec.
r16b ECO, sign-off PASS     ECO        +0.283    0         +0.016   0          0        see rec.
r17 ECO, sign-off PASS      ECO        +0.283    0         +0.016   0          0        see rec.
r17 revision B, PASS        ECO        +0.273    0         +0.016   0          0        see rec.
r17_release, A, PASS        release    +0.283    0         +0.016   0          0        see rec.
r17_release, B, PASS        release    +0.273    0         +0.016   0          0        see rec.
r18 placed, current RTL     placement  -2.77     -333      not run  not run    not run  see rec.
r18 tree and its repair     clock tree -0.471    -5.2      +0.044   not run    not run  see rec.
r18 global-route repair     global rt  -0.319    -0.9      +0.050   0          not run  see rec.
r18_route, ECO start        routed     -0.161    -0.6      -0.034   0          0 (DRT)  6,941,666 um2
r18 ECO, flow's view        ECO        +0.367    0         -0.018   0          0        6,942,577 um2
r18_signoff, A, FAIL        sign-off   +0.356    0         -0.0067  0          0        see rec.
r18 hold round, timing only ECO        +0.356    0         +0.064   0          0        6,942,693 um2
r18_signoff2, A, FAIL (rtl) sign-off   +0.356    0         +0.064   0          0        see rec.
r18_signoff2, B, FAIL (rtl) sign-off   +0.356    0         +0.064   0          0        see rec.
r19_signoff, A, OPEN (rtl)  sign-off   +0.356    0         +0.064   0          0        see rec.
=========================== ========== ========= ========= ======== ========== ======== ===============

The placed rows of runs 06, 07 and 09 give the overflow of a global route
of the placement without the tree, and the tree rows of runs 07, 09 and 10
that of ``make grt``. The routed rows are the flow's own timing of the
extracted layout in its mode (``scan_en`` free), at the slow corner for
setup and the worse corner for hold, from the start of ``make eco``; DRC
there is the detailed router's count. Run 10's sign-off figures are in its
record. Run 11's global-route row is the flow's timing on global-route parasitics
after the repair there, and its routed row gives the worst hold of the
sign-off timing in shift mode at the fast corner (runs/r11_route.rst).
Run 12's routed row gives its sign-off timing: func setup at the slow
corner and hold at the fast corner from its sign-off report
(runs/r12_route.rst), and run 13's row the same from its own report
(runs/r13_route.rst). Trial r12b is the flow after run 12, from placement to the repair on global
routes on run 11's floorplan (runs/r12b_trial.rst). The r12_eco row is
``make eco`` on run 12's layout, timed on the flow's own extraction after
routing, where run 12's layout gives -1.004 ns, -24.8 ns and -0.083 ns
(runs/r12_eco.rst). Trial r13b is the flow
with fitted wire values and setup repair on global routes, from run 13's
placement to that repair (runs/r13b_trial.rst). Run 14's routed row gives its sign-off timer's func setup at the slow corner and hold at the fast corner (runs/r14_route.rst), whose verdict was SIGNOFF FAIL. Trial r14r ran the rtl check alone on run 14's database after each stage, and the routed layout passes it (runs/r14r_rtl_check.rst). Trial r14e ran the ECO stage on run 14's layout, and its row gives sign-off's func setup at the slow corner and hold at the fast corner (runs/r14e_eco_trial.rst). Run 16 is the first whole run with the ECO stages and revision B (runs/r16_signoff.rst); its placed, tree and global-route rows are the flow's own figures in its mode, and its ECO row gives sign-off's func setup at the slow corner and hold at the fast corner on the layout that ``make signoff`` hands over; runs/r16_route.png is its routed layout before the ECO (``scripts/place_image.tcl`` with ``PLACE_VIEW=route``). Run 16b takes run 16's stages to the extraction, by their stamps, and runs the ECO and revision B stages again with the ECO's slew repair of ``9dd8dce``; its row gives its sign-off, whose verdict was SIGNOFF PASS (runs/r16b_signoff.rst). Run 17 is a whole ``make signoff`` from a clean clone of ``7c456ae``, after run 16b's build was lost; its rows give the sign-offs of both revisions, whose verdicts were SIGNOFF PASS (runs/r17_signoff.rst). Its release rows give the release runs of both revisions on the same layouts, whose verdicts were SIGNOFF PASS (runs/r17_release.rst). Run 18 builds the current RTL (the standard's headers and the new frame pairing) from an empty build folder; its rows are the flow's own figures in its mode, the routed row at the start of ``make eco`` on sign-off's extraction (runs/r18_route.rst). Its sign-off row gives revision A's sign-off of the ECO layout, func setup at the slow corner and hold at the fast corner, whose verdict was SIGNOFF FAIL on hold and on the rtl check of the whole run (runs/r18_signoff.rst). Its hold-round row gives sign-off's timing groups alone (``--only parasitics,slack``) on the layout after the ECO's hold round, on which a whole sign-off ran next. Its second sign-off row gives revision A's whole sign-off of that layout, whose verdict was SIGNOFF FAIL on the rtl check alone, which the same layout passes in a run of its own; its revision B row gives revision B's whole sign-off, which failed the same way (runs/r18_signoff2.rst). Run 19 judged the same layout of revision A again with the rtl check as a pending ``tool:`` row; its row gives that whole sign-off, whose verdict was SIGNOFF OPEN on the rtl row alone (runs/r19_signoff.rst). Run 15 repeated run 14 up to global routing and was stopped there. Runs 05 and 05c went on into global routing, which ended with the overflow
shown and was stopped during antenna repair. Their timing figures are from
the tree's own repair, with placement parasitics.
