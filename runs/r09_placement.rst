Runs 08 and 09: lanes beside the centre, wider channels
=======================================================

Both runs took the RTL of commit 8b8072f (partner select registered) through
``make place`` and ``make cts`` on six threads. Run 08 used the flow of
commit ab279aa, with lanes 0 and 1 beside the centre column and the tail
removers and weight unit at the band's ends. Run 09 used the flow of commit
5df21b3, which adds 80 um channels along the banks' pin edges and stands CS0
and CS3 80 um higher. Both netlists have 150,134 logic cells.

.. image:: r09_place.png

Figures
-------

====================== =========== =========== =========== ============ ==========
Stage                  WNS (ns)    TNS (ns)    Failing     Area (um2)   Overflow
====================== =========== =========== =========== ============ ==========
Run 07, placed         -1.23       -93         271         6,593,218    1,195
Run 08, placed         -0.96       -65         188         6,596,410    not run
Run 09, placed         -0.76       -51         not read    6,597,215    50
Run 08, tree repaired  -1.09       -117        not read    6,787,208    not run
Run 09, tree repaired  -1.42       -127        not read    6,791,594    3, then 0
====================== =========== =========== =========== ============ ==========

Placed figures are at the slow corner with ideal clocks and placement
parasitics, and the tree's figures with propagated clocks after its setup
and hold repair (2,477 and 2,491 hold buffers, hold +0.028 ns at both
corners). Run 09's placed overflow is from a global route of the placement
without the tree, with three extra iterations and the flow's layer
adjustments (0.5 on Metal2, 0.3 on Metal3, 0.15 and 0.1 above). Run 07 read
1,195 there with the stricter adjustments of commit ce45331, and its
flow's global route ended at 147 with the same adjustments as run 09.

Placed, the lanes' pair multiples now meet or miss by at most 0.26 ns, and
the lane input point by 0.11 ns. What is left is the lanes' own arithmetic:

========================================== ========= ==========
Registers, run 08 placed                   WNS (ns)  Endpoints
========================================== ========= ==========
Combine stage (``imag_sum``, ``imag_diff``)  -0.96     25
Accumulators (``acc_sum``, ``acc_diff``)     -0.93     79
Lane output through the coefficient          -0.74     59
multiply (``out_data``)
Combine stage (``real_sum``, ``real_diff``)  -0.49     20
========================================== ========= ==========

The accumulator and combine paths start at the step registers, run through
two constant-product adders in series (for example 99 v = 4 x 25 v - v,
then 301 v = 16 x 25 v - 99 v) and end in the accumulator's adder.

After the tree the same paths read 0.3 to 0.9 ns worse in run 09, led by
the lane output (-1.60 ns), whose coefficient comes from the transform
engine's centre, and the lane input point (-0.96 ns). The tree clocks the
banks' wrapper registers 3.44 to 3.78 ns after the clock port in run 09.
How far apart it clocks the registers at the two ends of these paths has
not been measured. The bank clock lead is 0.69 to 1.19 ns (run 08) and 0.83
to 1.47 ns (run 09).

Global routing
--------------

``make grt`` on eight threads took 20 minutes. Five extra iterations left
3 tracks of overflow, and the antenna repair's incremental route then
stopped the step, as in run 07:

::

   Metal2          981219        385790           39.32%             0 /  0 /  0
   Metal3         1654073        835131           50.49%             1 /  0 /  1
   Metal4         1690987        209443           12.39%             0 /  0 /  0
   Metal5         2273531        576565           25.36%             1 /  0 /  2
   Total          6599810       2006929           30.41%             2 /  0 /  3
   [ERROR GRT-0232] Routing congestion too high.

The corners of CS0 and CS3 are clear now. The last gcells over capacity lie
at the inner corner of IS1 (x 2,700 to 2,750 um, y 1,245 to 1,360 um),
where the loader's writes to IS0, IS1 and CS1 and the store steering turn
west under the bank. Commit 2c30ba8 gives the router fifteen extra
iterations. ``make grt`` from the same tree then ended without overflow in
20 minutes, with 17.6 m of wire, and the antenna repair placed 165 diodes
after 345 jumpers:

::

   Metal2          981219        397275           40.49%             0 /  0 /  0
   Metal3         1654073        830294           50.20%             0 /  0 /  0
   Metal4         1690987        204119           12.07%             0 /  0 /  0
   Metal5         2273531        574808           25.28%             0 /  0 /  0
   Total          6599810       2006496           30.40%             0 /  0 /  0
   route_overflow: 0 tracks in build/medano/logs/ihp-sg13g2/medano/base/5_1_grt.log

Detailed routing was not started, because setup after the tree misses by
1.42 ns.
