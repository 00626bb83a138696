r11 and r12: whole sign-off of the clean-routing layout
=======================================================

``make signoff SIGNOFF_ARGS="--record -j 6"`` on commit 60b113a: the flow
from the power grid to the views had been built for this commit's inputs
(synthesis and the floorplan are r08's), then the sign-off command in
27 minutes on 6 cores, then our own checks. The layout is the one that
``runs/r10_global_route.rst`` ends with: read registers at the macros'
pins, placement for routability with trial routes at a 30% reserve, rails
on M3 straps, global routes for capacity, and the ECO stage.

::

   PASS  slack        36 of 36 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 726 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  routing      6 of 6 items passed, 1247 s
   PASS  clocks       40 of 40 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1539 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 40413 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1640 s
   SIGNOFF PASS belukha_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes every check, as in r09. The hold miss of r10
(6.1 ps into ``hist4``'s write data at FF) is gone: the ECO stage added 20
hold buffers on the routed database and routed 46 nets again.

Our own checks
--------------

::

   PASS signoff
   PASS equivalence-final
   PASS scan-shift
   PASS reset-x
   PASS global-route
   PASS views
   PASS lanes
   PASS resets
   FAIL docs
   signoff: 8 passed, 1 failed

``global-route`` read no track over capacity in any of the three global
routes:

::

   PASS build/8_route/route.txt congestion_overflow: 0
   PASS build/8_route/route.txt congestion_repaired_overflow: 0
   PASS build/9_eco/route.txt congestion_overflow: 0

The check was first seen to fail on a hand-made ECO report with 2 tracks
and on one without the figure. ``docs`` failed on one malformed table in
``runs/r10_global_route.rst``, which was being written in the working tree
while the run went on and is not part of commit 60b113a. With the table
mended, the check passes on all 20 documents. The whole run was repeated as r12
on the commit that carries these records (below).

r12: the same layout with the release bars
------------------------------------------

``make signoff SIGNOFF_ARGS="--release -j 6"`` on commit ad60030, which adds
these records and the documents to 60b113a and changes no input of the
flow, so no stage was built again. The sign-off command ran with the release
bars and compared its figures with r11's record:

::

   PASS  slack        36 of 36 items passed, 661 s
   PASS  rtl          7 of 7 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1513 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS belukha_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS signoff
   PASS equivalence-final
   PASS scan-shift
   PASS reset-x
   PASS global-route
   PASS views
   PASS lanes
   PASS resets
   PASS docs
   signoff: 9 passed, 0 failed

Its figures equal r11's (setup +35.2 ps, hold +5.5 ps, 127.8 mW, 853 mm).

DRC on other windows
--------------------

The deck samples 92 of the 459 windows. ``signoff run --only drc --seed 2``
ran it on 92 others, on a layout built from the same commands in a second
tree, whose DEF equals r11's line for line:

::

   PASS  drc          3 of 3 items passed, 1177 s
           note: 43595 markers lie in 11 rules that stock blocks break too, and are not judged

The other 275 windows were not checked.

Figures
-------

=================================== ================ ================
Figure                              r09              r11
=================================== ================ ================
setup slack, SS                     +46.8 ps         +35.2 ps
hold slack, FF                      +5.4 ps          +5.5 ps
port register from mean, SS         31.1 ps          7.0 ps
core_clk skew, SS / FF              37.6 / 31.7 ps   34.8 / 22.8 ps
power, workload run, TT             129.4 mW         127.8 mW
worst static drop                   1.93% (13.5 mV)  1.91% (13.4 mV)
routed wire                         913 mm           853 mm
cell area (sign-off)                \-               13,576 um2
cells in the final layout           90,296           89,190
hold buffers                        2,659            1,910
hold strings on SI only             464              475
hold strings on functional inputs   901              742
setup repair buffers                9,132            8,363
global routing, tracks over         30 / 31          0 / 0 / 0
=================================== ================ ================

The worst drop is at (186.2, 76.4) um on ``VDD``, at the south edge of the
macro row under ``hist1``, and at (218.0, 163.1) um on ``VSS``, in the
column beside ``hist3``. Setup slack fell by 11.6 ps: global routing no
longer weighs slack (``runs/r10_global_route.rst``), and the worst path is
met with 35 ps to spare. Cell counts come from ``scripts/cell_breakdown.py``
(``make figures``).
