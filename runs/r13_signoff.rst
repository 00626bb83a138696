r13 and r14: routes asked for 80% of the capacity, whole sign-off
=================================================================

r11's flow routed without overflow at the placer's default seed, but on
four other seeds the routing stage's first global route left 3, 0, 4 and 2
tracks over capacity, all in the middle of the south band, whose horizontal
tracks run short while M3, M5 and M7 are 16 to 28% used. Global placement
then swelled crowded cells until the routes asked for at most 90% of the
capacity. Commit 0c64a8d lowers that to 80%, for the clock trees and repair
that still add cells after placement.

Trials
------

The routing stage's first global route without timing weights, on the same
synthesis, floorplan and power grid, for five placement seeds:

================================== ======= ======= ======= ======= =======
Routes ask for at most             seed 1  seed 2  seed 3  seed 4  seed 5
================================== ======= ======= ======= ======= =======
90% (r11)                          0       3       0       4       2
80% (r13)                          0       0       0       0       2
================================== ======= ======= ======= ======= =======

Setup at the first global route, before any repair on it, was -13 to -33 ps
across the seeds at 80%; repair on global routes and the ECO bring it back. At the
default seed the trial routes of placement gave 21, 4, 4 and 10 tracks over
the 30% reserve in four rounds (23,862 padded cells), and the routing stage
0 before repair, 0 after and 0 in the ECO, which routed 143 nets again.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="--record -j 6"`` on commit 0c64a8d: placement,
clock trees, routing, the ECO and the views built anew (about 3 minutes),
then the sign-off command in 26 minutes on 6 cores, then our own checks.

::

   PASS  slack        36 of 36 items passed, 799 s
   PASS  rtl          7 of 7 items passed, 1002 s
           note: not a full proof: 129 of 39169 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1466 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 37393 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1571 s
   SIGNOFF PASS belukha_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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

The run wrote ``runs/signoff.csv``. DRC ran on the run's own draw of
windows only; the r11 layout had passed five draws (``r11_signoff.rst`` and
below).

r14: the same layout with the release bars
------------------------------------------

``make signoff SIGNOFF_ARGS="--release -j 6"`` on commit c8ccde5, which adds
r13's records and documents to 0c64a8d and changes no input of the flow, so
no stage was built again:

::

   PASS  slack        36 of 36 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS belukha_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 9 passed, 0 failed

All eight of our own checks passed again, and the figures equal r13's.

Figures
-------

=================================== ================ ================ ================
Figure                              r09              r11              r13
=================================== ================ ================ ================
setup slack, SS                     +46.8 ps         +35.2 ps         +28.9 ps
hold slack, FF                      +5.4 ps          +5.5 ps          +5.7 ps
port register from mean, SS         31.1 ps          7.0 ps           6.4 ps
core_clk skew, SS / FF              37.6 / 31.7 ps   34.8 / 22.8 ps   27.0 / 17.8 ps
power, workload run, TT             129.4 mW         127.8 mW         129.2 mW
worst static drop                   1.93% (13.5 mV)  1.91% (13.4 mV)  1.99% (14.0 mV)
routed wire                         913 mm           853 mm           856 mm
cell area (sign-off)                \-               13,576 um2       13,699 um2
cells in the final layout           90,296           89,190           90,465
utilization                         59.7%            59.5%            59.8%
hold buffers                        2,659            1,910            2,175
hold strings on SI only             464              475              449
hold strings on functional inputs   901              742              973
setup repair buffers                9,132            8,363            8,834
global routing, tracks over         30 / 31          0 / 0 / 0        0 / 0 / 0
=================================== ================ ================ ================

The worst drop is at (185.0, 76.4) um on both nets, at the south edge of
``hist1``. Setup slack is 6.3 ps below r11's: placement spreads the crowded
cells further and setup repair adds 471 more buffers. Cell counts come from
``scripts/cell_breakdown.py`` (``make figures``).

DRC draws on the r11 layout
---------------------------

After r12, ``signoff run --only drc --seed N`` ran on the r11 layout for
seeds 3, 4 and 5, each on 92 windows:

::

   seed 3: PASS  drc  3 of 3 items passed, 1191 s (41292 markers in 12 stock rules, not judged)
   seed 4: PASS  drc  3 of 3 items passed, 1243 s (45202 markers in 12 stock rules, not judged)
   seed 5: PASS  drc  3 of 3 items passed, 1213 s (42081 markers in 11 stock rules, not judged)

With r11's own draw and seed 2, the r11 layout passed five draws. Which
windows the draws shared was not counted. r13 changed the placement and the
routes but not the grid or the cells' kinds, and was checked on its own run's
draw only.

Rebuild after release 1.2 (r18)
-------------------------------

The work on release 1.2 moved the shared parts of the sign-off configuration
into an include and turned three Makefile recipes into macros, but left the
stage scripts and their keys as they were. r18, ``make signoff
SIGNOFF_ARGS="-j 6"`` in a fresh clone of commit 2c0fae6 with an empty build
folder, rebuilt 1.1 from synthesis in 39 minutes::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS belukha_ec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=77779 ... cell_area_um2=13699 wire_length_um=8.5631e+05 power_mw=129.19 ... setup_slack_ns=0.028912 hold_slack_ns=0.005685 ...
   signoff: 9 passed, 0 failed

The figures are r13's. The lock check had no locked files beside the clone
to compare with, so it was not applicable there.
