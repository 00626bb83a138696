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

Windows of the r25 layout drawn so far, in 8 runs (r25's own draw and seeds
2 to 8; the other draws, up to seed 24, are running at this writing)::

   union: 292 of 459 windows (63.6%) over 8 runs
   goal 90% needs 414 windows, 122 more
   windows with standard cells: 352, drawn 281 (79.8%)
   windows without a standard cell (over the macros or empty): 107, drawn 11
   never drawn: 167

Windows drawn after each run, in the order above::

   92, 153, 199, 234, 250, 268, 285, 292

Every draw so far passed: no violation beyond the rules that stock blocks
break too, which sign-off does not judge.
