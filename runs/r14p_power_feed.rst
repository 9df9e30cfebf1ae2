Trial r14p: static drop fed at the TopMetal2 crossings
=======================================================

The floorplan assumes that the top feeds the block from TopMetal2 pairs every
200 um across it, and that static drop is analysed with sources at those
crossings only. Run 14's sign-off configuration named no feed points, so its
IR check held every TopMetal1 strap at the supply over its whole length and
measured only the grid below TopMetal1.

``scripts/power_sources.tcl`` (``make power-sources``) now writes a feed point
on every TopMetal1 strap at nine heights, 200 um apart and centred on the die,
into ``signoff/power_sources.toml``, which both sign-off configurations
include. Trial r14p ran ``signoff run signoff/medano.toml --only ir -j 2`` with
it on run 14's final layout (3,301 s, workload and extraction included):

::

   PASS  ir           2 of 2 items passed, 3301 s
           note: static, with ideal supplies: VSS at the 819 points of power.sources; VDD at the 828 points of power.sources

============ ===================== ==================== =========
Rail         Run 14, straps held   Crossings only       Limit
============ ===================== ==================== =========
VSS          1.89 mV, 0.16%        1.94 mV, 0.16%       2%
VDD          1.57 mV, 0.13%        1.64 mV, 0.14%       2%
============ ===================== ==================== =========

The straps add about 0.06 mV between crossings at 156.3 mW. The top's own
drop down to the straps was not analysed and adds to these figures.
