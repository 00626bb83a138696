Hold buffers of the r13 layout (release 1.1)
============================================

The r13 layout (release 1.1) holds 2,175 hold buffers (1,494 BUFx2 and 681
BUFx4, 178.4 um2) in 1,432 strings. The flow repairs hold in mode func with
the scan controls free, at SS and FF. It pads with a 5 ps margin after the
clock trees (1,033 buffers) and on global routes (1,070), and with 2 ps in the
ECO on extracted wires (72). Sign-off times func (``scan_en`` = 0) and shift
separately. Which ends these buffers pad, and which of them sign-off needs,
had not been looked into.

Method
------

``make hold-buffers`` runs ``scripts/hold_buffer_classes.tcl``, which times
the final database on its own SPEF,
once in each mode (func as signed off, ``func_free`` with the scan controls
free as the flow sees it, and shift), chosen by ``HOLD_MODE``, and writes its
tables to ``build/hold``. Each buffer is followed through further
hold buffers and any logic to the timing ends it reaches, and it is counted
for the end whose hold path through it is tightest. The script then removes
the ``hold<N>`` instances by name, checks that exactly 2,175 cells went and
that the 823 clock tree cells remain, and times the same ends again. The 1,405
nets that the removal joins are estimated by the timer, and all other nets
keep the SPEF. ``scripts/hold_buffer_classes.py`` gives each end a class from
its worst path without buffers and prints the tables. The three runs take
about 80 s on four threads.

Results
-------

Without any hold buffer, 192 of the 1,877 padded ends fail hold at sign-off,
200 more lie within the flow's 5 ps margin and 1,485 meet it by more. The
worst slack falls from +6.0 to -22.9 ps at FF and from +20.5 to -24.2 ps at
SS. In the table, "both" means func and shift, and the worst slack is the
lowest over both modes and corners.

========================= ===== ============= ===== ========================= ======= =================== ==============
Class                     Ends  Buffers       Area  Fail without buffers      Worst   Cause               Need
                                (x2/x4)       (um2)                           (ps)
========================= ===== ============= ===== ========================= ======= =================== ==============
Macro inputs              684   636 (444/192) 52.0  83 at FF, both            -20.8   50 ps macro hold    83 ends
Lane captures             0     0             0     none                      +181.2  none                none
Scan links (flop to SI)   442   554 (407/147) 44.7  43 at FF (2 also SS)      -15.3   skew between leaves 43 ends
``scan_in`` to first SI   19    54 (25/29)    4.8   16 at FF, 15 at SS, shift -17.4   port budget, OCV    inherent
APB                       0     0             0     none                      +8.0    none                none
``core_clk`` ports        51    197 (73/124)  18.0  49 at SS and FF, both     -24.2   port budget, OCV    inherent
``core_clk`` flop to flop 681   734 (545/189) 59.0  1 at FF, both             -0.2    slack kept in hand  reducible
========================= ===== ============= ===== ========================= ======= =================== ==============

The port ends are 49 north inputs and two east outputs on a padded net. No
buffer pads a crossing between clocks (each has its hold check removed) or a
reset synchronizer. Lane data change 320 ps after the edge, long after the
lane clock reaches its flops (about 80 ps of insertion at FF), so the lane
captures keep +229.1 ps at FF. The APB inputs keep +8.0 ps without padding.

The modes differ only in ``scan_in``, which func holds constant. ``scan_en``
= 0 leaves the SI hold checks in place, because the scan flop's Liberty has a
hold arc on SI that does not depend on SE, so the scan links are timed in
both sign-off modes. The flow's free scan controls add only the ``scan_in``
paths, which shift needs anyway, and repairing per mode would save nothing.

Causes
------

Medians at FF without buffers show the budget of flop-launched ends. Between
two ``core_clk`` leaves the nominal skew is 8.1 ps, which the 5% OCV derates
widen to 23.3 ps, and uncertainty plus hold less CRPR adds 7.3 ps, against
48.4 ps of data delay. Scan links see the same skew (6.0 ps, 20.0 ps derated)
with only clock-to-Q and wire (32.1 ps). Every link that fails or lies within
the margin crosses between two leaves. The macro model has a flat 50 ps hold
at every corner, so the check at a macro is 55.2 ps, which the SS data paths
cover and the fastest FF paths do not. These two classes are inherent for
the 126 ends that fail, and only in their number do they depend on the layout.

The north inputs have a minimum delay of 0 from the register nearest the mean
``core_clk`` arrival, and the worst one's flop in ``u_hist_writer`` is clocked
10 ps (FF) to 19 ps (SS) later. The reference clock is derated early and the
capture clock late over the whole insertion, with no CRPR credit, which adds
15 ps at FF and 26 ps at SS. With 10 ps of uncertainty and about 7 ps of hold,
the 19 to 37 ps from pin to flop fall short at both corners, and each end
takes four buffers (52 ps). ``scan_in`` has the same budget. Both are
inherent under the constraints as written.

The remaining padding comes from how the repair is called. The route stage
put in 556 of the 734 ``core_clk`` flop-to-flop buffers. On a scratch copy of
the route stage's database, less its own hold buffers and on global-route
estimates, no end missed hold and only 18 lay under 5 ps at FF. The repair as
the flow calls it also pads ends that already meet the margin. Padding only
the ends under the margin took 22 buffers there instead of 1,629, and on the
tree stage's database 625 instead of 1,022. These two trials ran once, in a
scratch session with a repair option that the flow does not use, and their
script is not part of the project, so the figures are estimates.

Reductions, not made:

- Pad only ends under the margin at each stage (near 650 buffers by the trials).
- Allow the kit's delay cells HB1xp67 to HB4xp67, which the dont-use pattern
  ``*xp*_ASAP7*`` excludes. HB4xp67 gives about 30 to 35 ps at FF in the area
  of a BUFx4 (about 17 ps), so the port strings would need half the cells.
- A 2 ps margin at every stage, for part of the 200 ends within 5 ps.
- A minimum input delay above 0 on the north inputs, agreed with the top, and
  a real FF view of the SRAM.

Report lines
------------

Sign-off's worst hold path (func, FF, ns) is an unpadded link within a leaf::

   0.0109    0.0002    0.1653 v g_slot[0].u_slot.est[97]$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_L)
                                 0.0057   slack (MET)

Without the buffers, a north input at SS and a macro pin at FF (func, ps)::

    2.41  235.07 ^ g_slot[3].u_slot.entry[1][2][2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.06  272.31 v u_hist_writer.taken_data[0][29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.29  279.44 ^ u_hist_writer.taken_data[0][29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -24.17   slack (VIOLATED)

   50.00  223.71   library hold time
          -20.83   slack (VIOLATED)

Not checked
-----------

- The slacks come from the flow's extraction, not sign-off's. With the
  buffers this gives +6.0 ps at FF and +20.5 ps at SS, where sign-off reports
  +5.7 and +20.1 ps. TT was not timed.
- With every net estimated on global routes, 258 ends fail (worst -34.0 ps),
  and 187 on placement estimates. The joined nets are estimates in every case.
- All buffers are removed at once. Where a buffer shielded a heavy net, its
  driver slows without it, and some macro ends gain slack.
- The trials do not rerun the flow, and their setup cost is unknown.
- The earlier 973 functional and 449 SI-only strings were sorted by the pins
  they drive, and by their target ends they are 976 and 456.
