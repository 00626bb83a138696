r16: DRC windows drawn on the release 1.2 layout
================================================

Sign-off's drc check runs the kit's deck on windows of the die, not on the
whole die: 92 of its 459 windows in each run, drawn by the run's seed. The
1.1 layout was checked on single draws only. For the 1.2 layout (r15, the
same layout as r17) we ran the drc check with further seeds, side by side,
and counted the windows drawn over all runs, aiming at 90% of the die.

Method
------

Each draw is ``signoff run signoff/belukha_ec_eco12.toml --only drc --seed N
--out DIR -j 4``, two at a time while the machine had nothing else to run
and one at a time beside a whole sign-off, within the 15 cores. A draw took
12 to 20 minutes, 3.9 GB at its peak and 1.3 GB of disk.

The reports do not name a window's place. Every ``windowN.gds`` holds the
whole die boundary, and N only counts the windows of one run.
``scripts/drc_windows.py`` places each window on the die's 27 x 17 grid
(pitch 9.754 x 9.784 um) by the extent of its vias, which reach the window
plus a halo of about 0.6 um, and checks that every marker of the window's
report lies within it. It stops on a window whose deck did not finish, a
window it cannot place, a count that disagrees with the run's note, or runs
of different layouts (by the GDS checksum in each report). A copy of a run
with one window log cut short made it stop, as it must. With the DEF it also
tells the windows that hold standard cells from those over the macros. The
runs from seed 11 on read a GDS that was streamed again from the same DEF,
with new dates and so a new checksum. The script knows a layout by the DEF
beside the GDS, whose checksum every report gives, and a run of the 1.1
layout beside one of 1.2 made it stop.

Result
------

Windows of the 1.2 layout were drawn in 24 runs: r15's own draw and seeds 2 to 19, 41 to
45 (``scripts/drc_windows.py`` over the runs' folders, with the DEF)::

   union: 346 of 459 windows (75.4%) over 24 runs
   goal 90% needs 414 windows, 68 more
   windows with standard cells: 343, drawn 316 (92.1%)
   windows without a standard cell (over the macros or empty): 116, drawn 30
   never drawn: 113

Windows drawn after each run, in the order above:

::

   92, 153, 197, 228, 244, 262, 281, 288, 300, 310, 316, 319,
   326, 326, 327, 331, 331, 332, 334, 337, 340, 342, 344, 346

The die's south band, where the cells are, is nearly all drawn. The windows
never drawn lie over the macro row and along the east edge, where column 26
holds the pins and no cell. One window that holds cells of the ECO was never
drawn: (25, 2), x 243.8 to 253.6 um and y 19.6 to 29.4 um, with 4 of the 72
new cells. The other 68 lie in windows (25, 3) to (25, 7), which were drawn.
The ECO stage's detailed routing found no violation anywhere on the die,
(25, 2) included, but that is the router's own check and not the kit's deck.

Every draw passed: no violation beyond the rules that stock blocks break
too.

The draws are not uniform. Windows with standard cells are drawn far more
often than the 116 windows without one, which lie over the eight macros
(black boxes here, with only our straps and routes over them) or along the
east edge: 30 of those were drawn. The runs add fewer and fewer windows, 3,
3, 2, 2 and 2 over the last five. At that rate the union would need many
more draws than this release could run to reach 90% of the die (414
windows), so the goal is missed and stays open in the README.

Windows never drawn
-------------------

============ ====== ==============================
Column, row  Cells  Box (um)
============ ====== ==============================
 2, 12           0  (19.5, 117.4) - (29.3, 127.2)
 2, 13           0  (19.5, 127.2) - (29.3, 137.0)
 2, 14           0  (19.5, 137.0) - (29.3, 146.8)
 2, 15           0  (19.5, 146.8) - (29.3, 156.5)
 2, 16           0  (19.5, 156.5) - (29.3, 166.3)
 3,  8          13  (29.3, 78.3) - (39.0, 88.1)
 3, 10           1  (29.3, 97.8) - (39.0, 107.6)
 3, 11           6  (29.3, 107.6) - (39.0, 117.4)
 3, 12           3  (29.3, 117.4) - (39.0, 127.2)
 3, 13           0  (29.3, 127.2) - (39.0, 137.0)
 3, 15           0  (29.3, 146.8) - (39.0, 156.5)
 3, 16           0  (29.3, 156.5) - (39.0, 166.3)
 5, 14          39  (48.8, 137.0) - (58.5, 146.8)
 5, 16          14  (48.8, 156.5) - (58.5, 166.3)
 6,  8           0  (58.5, 78.3) - (68.3, 88.1)
 6,  9           0  (58.5, 88.1) - (68.3, 97.8)
 6, 10           0  (58.5, 97.8) - (68.3, 107.6)
 6, 11           0  (58.5, 107.6) - (68.3, 117.4)
 6, 12           0  (58.5, 117.4) - (68.3, 127.2)
 7, 11           0  (68.3, 107.6) - (78.0, 117.4)
 7, 12           0  (68.3, 117.4) - (78.0, 127.2)
 7, 13           0  (68.3, 127.2) - (78.0, 137.0)
 7, 14           0  (68.3, 137.0) - (78.0, 146.8)
 7, 15           0  (68.3, 146.8) - (78.0, 156.5)
 7, 16           0  (68.3, 156.5) - (78.0, 166.3)
 8, 10           0  (78.0, 97.8) - (87.8, 107.6)
 8, 11           0  (78.0, 107.6) - (87.8, 117.4)
 8, 13           0  (78.0, 127.2) - (87.8, 137.0)
 8, 14           0  (78.0, 137.0) - (87.8, 146.8)
 8, 15           0  (78.0, 146.8) - (87.8, 156.5)
 9, 10          24  (87.8, 97.8) - (97.5, 107.6)
 9, 13           3  (87.8, 127.2) - (97.5, 137.0)
 9, 15           4  (87.8, 146.8) - (97.5, 156.5)
11, 11           6  (107.3, 107.6) - (117.0, 117.4)
11, 12           3  (107.3, 117.4) - (117.0, 127.2)
12,  9           0  (117.0, 88.1) - (126.8, 97.8)
12, 10           0  (117.0, 97.8) - (126.8, 107.6)
12, 13           0  (117.0, 127.2) - (126.8, 137.0)
13,  9           0  (126.8, 88.1) - (136.6, 97.8)
13, 10           0  (126.8, 97.8) - (136.6, 107.6)
13, 11           0  (126.8, 107.6) - (136.6, 117.4)
13, 12           0  (126.8, 117.4) - (136.6, 127.2)
13, 13           0  (126.8, 127.2) - (136.6, 137.0)
13, 14           0  (126.8, 137.0) - (136.6, 146.8)
13, 15           0  (126.8, 146.8) - (136.6, 156.5)
13, 16           0  (126.8, 156.5) - (136.6, 166.3)
14,  8           0  (136.6, 78.3) - (146.3, 88.1)
14,  9           0  (136.6, 88.1) - (146.3, 97.8)
14, 10           0  (136.6, 97.8) - (146.3, 107.6)
14, 11           0  (136.6, 107.6) - (146.3, 117.4)
14, 12           0  (136.6, 117.4) - (146.3, 127.2)
14, 13           0  (136.6, 127.2) - (146.3, 137.0)
14, 14           0  (136.6, 137.0) - (146.3, 146.8)
14, 15           0  (136.6, 146.8) - (146.3, 156.5)
14, 16           0  (136.6, 156.5) - (146.3, 166.3)
15,  8          29  (146.3, 78.3) - (156.1, 88.1)
15,  9           0  (146.3, 88.1) - (156.1, 97.8)
15, 10           1  (146.3, 97.8) - (156.1, 107.6)
15, 11           0  (146.3, 107.6) - (156.1, 117.4)
15, 12           6  (146.3, 117.4) - (156.1, 127.2)
15, 13          14  (146.3, 127.2) - (156.1, 137.0)
17,  9           6  (165.8, 88.1) - (175.6, 97.8)
17, 10           0  (165.8, 97.8) - (175.6, 107.6)
17, 11           1  (165.8, 107.6) - (175.6, 117.4)
17, 16          23  (165.8, 156.5) - (175.6, 166.3)
18,  8           0  (175.6, 78.3) - (185.3, 88.1)
18,  9           0  (175.6, 88.1) - (185.3, 97.8)
18, 10           0  (175.6, 97.8) - (185.3, 107.6)
18, 11           0  (175.6, 107.6) - (185.3, 117.4)
18, 12           0  (175.6, 117.4) - (185.3, 127.2)
18, 13           0  (175.6, 127.2) - (185.3, 137.0)
18, 15           0  (175.6, 146.8) - (185.3, 156.5)
18, 16           0  (175.6, 156.5) - (185.3, 166.3)
19,  8           0  (185.3, 78.3) - (195.1, 88.1)
19,  9           0  (185.3, 88.1) - (195.1, 97.8)
19, 10           0  (185.3, 97.8) - (195.1, 107.6)
19, 11           0  (185.3, 107.6) - (195.1, 117.4)
19, 12           0  (185.3, 117.4) - (195.1, 127.2)
19, 14           0  (185.3, 137.0) - (195.1, 146.8)
19, 15           0  (185.3, 146.8) - (195.1, 156.5)
19, 16           0  (185.3, 156.5) - (195.1, 166.3)
20,  8           0  (195.1, 78.3) - (204.8, 88.1)
20,  9           0  (195.1, 88.1) - (204.8, 97.8)
20, 11           0  (195.1, 107.6) - (204.8, 117.4)
20, 12           0  (195.1, 117.4) - (204.8, 127.2)
20, 13           0  (195.1, 127.2) - (204.8, 137.0)
20, 14           0  (195.1, 137.0) - (204.8, 146.8)
20, 16           0  (195.1, 156.5) - (204.8, 166.3)
21,  9          37  (204.8, 88.1) - (214.6, 97.8)
21, 11           4  (204.8, 107.6) - (214.6, 117.4)
21, 12           7  (204.8, 117.4) - (214.6, 127.2)
21, 13           5  (204.8, 127.2) - (214.6, 137.0)
21, 15          30  (204.8, 146.8) - (214.6, 156.5)
21, 16          27  (204.8, 156.5) - (214.6, 166.3)
23,  9           0  (224.3, 88.1) - (234.1, 97.8)
23, 15          34  (224.3, 146.8) - (234.1, 156.5)
24,  9           0  (234.1, 88.1) - (243.8, 97.8)
24, 10           0  (234.1, 97.8) - (243.8, 107.6)
24, 11           0  (234.1, 107.6) - (243.8, 117.4)
24, 12           0  (234.1, 117.4) - (243.8, 127.2)
24, 13           0  (234.1, 127.2) - (243.8, 137.0)
24, 14           0  (234.1, 137.0) - (243.8, 146.8)
24, 15           0  (234.1, 146.8) - (243.8, 156.5)
24, 16           0  (234.1, 156.5) - (243.8, 166.3)
25,  2         164  (243.8, 19.6) - (253.6, 29.4)
25, 11         198  (243.8, 107.6) - (253.6, 117.4)
26,  0           0  (253.6, 0.0) - (263.4, 9.8)
26,  1           0  (253.6, 9.8) - (263.4, 19.6)
26,  2           0  (253.6, 19.6) - (263.4, 29.4)
26,  3           0  (253.6, 29.4) - (263.4, 39.1)
26,  4           0  (253.6, 39.1) - (263.4, 48.9)
26,  6           0  (253.6, 58.7) - (263.4, 68.5)
26,  7           0  (253.6, 68.5) - (263.4, 78.3)
============ ====== ==============================

Not checked
-----------

- The windows never drawn were not checked by the deck.
- The deck's stock markers (37,420 on the run's own draw) are not judged by
  sign-off, as for every stock block.
