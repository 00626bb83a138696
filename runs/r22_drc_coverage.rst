r22: DRC windows drawn on the release 1.3 layout
================================================

Sign-off's drc check runs the kit's deck on 92 of the die's 459 windows in
each run, drawn by the run's seed. As for the 1.2 layout (r16), the 1.3
layout (r21, the same as r23) was drawn again with further seeds, side by
side, and the windows drawn over all runs were counted, aiming at 90% of the
die.

Method
------

Each draw is ``signoff run signoff/belukha_ec.toml --only drc --seed N
--out DIR -j 2`` on the layout of r21 (a scratch build of the same flow,
whose final DEF equals r21's byte for byte), two to seven at a time within
the 15 cores: two beside the whole sign-offs r21 and r23, three beside the CI
rehearsal, seven after it. A draw took 24 to 35 minutes at two threads.
``scripts/drc_windows.py`` places each drawn window on the die's 27 x 17
grid, checks that every run read the same layout (by the DEF's checksum) and
counts the union, as in r16; with the DEF it tells the windows with standard
cells from those over the macros or the empty east edge.

Result
------

Windows of the 1.3 layout were drawn in 24 runs: r21's own draw and seeds 2
to 24 (``scripts/drc_windows.py`` over the runs' folders, with the DEF)::

   union: 345 of 459 windows (75.2%) over 24 runs
   goal 90% needs 414 windows, 69 more
   windows with standard cells: 345, drawn 319 (92.5%)
   windows without a standard cell (over the macros or empty): 114, drawn 26
   never drawn: 114

Windows drawn after each run, in the order above::

   92, 153, 198, 236, 250, 267, 281, 290, 301, 313, 320, 321,
   328, 328, 329, 334, 334, 335, 338, 340, 340, 343, 344, 345

The map, top row first (``#`` drawn, ``.`` never drawn); rows 9 to 16 hold
the macro row, column 26 the east edge with the equalizer's pins::

   16 ##..#.#.#####..#......##.##
   15 ##..###...###..###....#..##
   14 ##.#########...####..###.##
   13 ##..###...##....##.#..##.##
   12 ##..##....#.#...##....##.##
   11 ###.##...##....##.....#..##
   10 ##..##...##.....#...###..##
   9 ######.####....###.#.##..##
   8 ###.##..######..###..######
   7 ##########################.
   6 ##########################.
   5 ###########################
   4 ##########################.
   3 ##########################.
   2 ##########################.
   1 ##########################.
   0 ##########################.

The south band, where the logic is, is nearly all drawn. Of the 114 windows
never drawn, 14 lie at its edges (seven in row 8, along the foot of the
macro row, and seven in column 26, rows 0 to 7 but 5) and 100 over and
between the macros in rows 9 to 16. 26 of the never-drawn windows hold
standard cells. Over the macros and along the east edge above them the
draws are as sparse as on the 1.2 layout: 26 of the 114 windows without a
standard cell were drawn.

Every draw passed: no violation beyond the rules that stock blocks break too,
which sign-off does not judge (40,031 to 43,383 markers in 12 rules a draw;
24 draws with 0 violations).

Open
----

The goal of 90% of the die is missed again: 345 windows (75.2%) against 414,
as on the 1.2 layout (346, r16). The draws add fewer and fewer windows, one
or two each by the end, and the windows over the macros are seldom drawn,
so further seeds would not reach the goal in reasonable time. The detailed
router found no violation anywhere on the die, but that is its own check and
not the kit's deck. The windows never drawn are in ``build`` only (the
script's ``--json``), not committed.
