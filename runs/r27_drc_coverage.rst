r27: DRC windows drawn on the release 1.3 layout of r25
========================================================

Sign-off's drc check runs the kit's deck on 92 of the die's 459 windows in
each run, drawn by the run's seed. As for the 1.2 layout (r16) and the first
1.3 layout (r22), the layout of r25 (the same as r26's) was drawn again with
further seeds, side by side, and the windows drawn over all runs were
counted, aiming at 90% of the die.

Method
------

Each draw is ``signoff run signoff/belukha_ec.toml --only drc --seed N
--out DIR -j 2`` on a copy of the final layout that ``make final`` built on main at commit
c152504 (its final DEF equals r25's and r26's byte for byte), two to six at
a time within the 15 cores: two beside sign-off's slack check of that layout
and the start of r25, two beside r25, three beside the release run r26, six
after it. A draw took 24 to 26 minutes at two threads.
``scripts/drc_windows.py`` places each drawn window on the die's 27 x 17
grid, checks that every run read the same layout (by the DEF's checksum) and
counts the union, as in r16 and r22; with the DEF it tells the windows with
standard cells from those over the macros or the empty east edge.

Result
------

Windows of the r25 layout were drawn in 24 runs: r25's own draw and seeds 2
to 24 (``scripts/drc_windows.py`` over the runs' folders, with the DEF)::

   union: 343 of 459 windows (74.7%) over 24 runs
   goal 90% needs 414 windows, 71 more
   windows with standard cells: 352, drawn 321 (91.2%)
   windows without a standard cell (over the macros or empty): 107, drawn 22
   never drawn: 116

Windows drawn after each run, in the order above::

   92, 153, 199, 234, 250, 268, 285, 292, 302, 311, 316, 319,
   329, 329, 330, 334, 334, 334, 336, 338, 338, 340, 341, 343

The map, top row first (``#`` drawn, ``.`` never drawn); rows 9 to 16 hold
the macro row, column 26 the east edge with the equalizer's pins::

   16 ##..#.#.#.###..#.....###.##
   15 ##.####...###..###....#..##
   14 ##.####.####...####..###.##
   13 ##..###...##....##.#..##.##
   12 ##..##....#.#...##....##.##
   11 ###.##...##....##.....#.###
   10 ##..##....#.....##..###..##
    9 ######.####.....##.#.##..##
    8 ##..##..####.#.####..######
    7 ##########################.
    6 ########################.#.
    5 ###########################
    4 ##########################.
    3 ##########################.
    2 ##########################.
    1 ##########################.
    0 ##########################.

Every draw passed: no violation beyond the rules that stock blocks break too,
which sign-off does not judge (41,565 to 46,351 markers in 12 rules a draw;
24 draws with 0 violations). The layout has standard cells in 352 windows,
against 345 in r21's: the delay cells at the macro inputs stand in the
columns beside the macros.

Two schedulers of draws ran at once by mistake near the end, and seeds 12
and 13 were drawn a second time; each second draw emptied the first one's
folder, so the count uses the second draws, which passed as the first did.

Open
----

The goal of 90% of the die is missed again: 343 windows (74.7%) against 414,
as on the 1.2 layout (346, r16) and r21's (345, r22). The south band, where
the logic is, is nearly all drawn (321 of the 352 windows with standard
cells, 91.2%); the windows over the macros are seldom drawn, so further
seeds would not reach the goal in reasonable time. The detailed router found
no violation anywhere on the die, but that is its own check and not the
kit's deck. The windows never drawn are in ``build`` only (the script's
``--json``), not committed.
