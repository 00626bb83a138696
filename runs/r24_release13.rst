Release 1.3: the second layout, cells and area (r24 to r26)
===========================================================

After r21 (``r21_release13.rst``) two goals of release 1.3 were open: cell
area (13,483 um2 against 13,300) and cells in the final layout (88,803 and
the eight macros against 86,000). This record gives the trials that followed,
each on a cause that the r21 layout shows, the changes kept, the whole
sign-off r24 that found one hold miss at a macro input, the repair of it, and
the figures of r25 and of the release run r26.

Runs named here:

- *r21*: the first layout of 1.3 and its whole sign-off; *t15* is the trial
  whose DEF r21 equals.
- *t23* to *t31*: trials, each a ``make final`` in a scratch folder from
  commit 23ea4c2 with the change of its row, judged on the flow's own reports
  of each stage (cells less taps and macros, cell area from the LEF sizes of
  the final DEF, the ECO stage's timing).
- *s*: synthesis alone, with the change of its row or another seed.
- *r24*: ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh clone of
  commit f918a9e (the flow of t31; its final DEF equals t31's byte for byte).
- *r25*: the same in a fresh clone of commit 32247fb, with the ECO's delay
  cells at macro inputs (below).
- *r26*: ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
  the commit that records r25.

Where the cells were, in r21
----------------------------

Of r21's 88,803 cells (``make cell-classes``; table in ``r21_release13.rst``):

- 61,369 synthesized logic cells and 12,610 scan flops. Synthesis maps to
  DFFHQN flops, whose scan twins give QN alone, and to the kit's full adder,
  whose carry and sum outputs are inverted. With the register polarity kept,
  as the proofs need, 6,234 of the 13,426 inverters of the synthesized
  netlist stand behind a flop and 3,219 behind a full adder (counted on the
  netlist of r24's synthesis, which r25 shares).
- 8,700 setup repair buffers, 7,106 of them from timing-driven placement
  (``r21_release13.rst`` traces them to their drivers and nets).
- 2,707 cells of rebuilt logic: setup repair rebuilt cones of logic at the
  tree and routing stages, 2,707 cells in place of 1,407 synthesized ones.
- 828 clock tree cells, 602 clock gates, 889 hold cells, 568 port buffers,
  217 scan enable buffers, 173 tie cells and 140 slew repair buffers.

The area follows the same classes. One class stood out in the first trials:
in t26 repair sized 80 clock gates, most of them the RTL's, up to the kit's
DC gates (ICGx2p67DC to ICGx8DC, 0.700 um2 each, against 0.321 um2 for
ICGx5), 56 um2 in all.

Trials
------

Synthesis alone (cells and area with the macros, as synthesis reports them;
the flow's synthesis before this work is *high, seed 0*)::

    run                                                   cells    um2
    high, seed 0 (r21)                                   77,133  22,381.5
    high, seed 1                                         77,256  22,403.5
    high, seed 2                                         77,203  22,393.8
    high, seed 3                                         77,879  22,443.8
    max, seed 0 (r24, r25)                               76,744  22,351.4
    max, seed 1 (keeps its build at high)                77,256  22,403.5
    max, seed 2                                          76,778  22,358.8
    high, goal area                                      77,594  22,437.0
    high, every fractional drive (t23)                   82,703  21,282.2
    high, the 36 functions the kit has only at a
      fractional drive (t24)                             77,304  21,564.7
    high, HAxp5 allowed (not used; another draw)         75,879  22,296.2
    high, HAxp5 and MAJIxp5                              78,124  22,478.7
    high, ten of those functions at drive 0.5 and more   78,799  22,160.1

A change of the script or of the library list draws the cells anew, by up
to 1,300 cells and 90 um2 here: the row with HAxp5 allowed did not use it.
Only the mean of several seeds tells an effect of that size. Effort max,
which searches longer on the sized cells and keeps the better of its build
and those at high and medium, gave 22 um2 and 270 cells less than high on
the mean over seeds 0 to 2.

Layout trials (cells less taps and macros; area of those cells; setup and
hold as the flow's ECO stage reads them at SS and FF, in ps)::

    run  change (on t15 unless said)                  cells      um2   setup  hold
    t15  the flow of r21                             88,803  13,482.7  +28.6  +3.9
    t23  every fractional drive allowed              95,127        \-     \-    \-  (a)
    t24  the functions only at fractional drive      92,036  12,861.3  +29.4  +4.1
    t25  setup repair rebuilds no logic              88,090  13,421.4  +21.1  +4.1  (b)
    t26  t25, slack beyond the target spent          87,519  13,326.5   +8.1  +4.1  (c)
    t27  t26, placement changes no netlist           87,516        \-   +1.5  +4.1  (d)
    t28  t26, synthesis at effort max                87,579  13,307.1   +6.8  +4.1
    t29  t26, timed placement from spread places     87,983        \-     \-    \-  (e)
    t30  t26, synthesis derate 1.05                  88,556  13,412.2   +1.4  +4.1
    t31  t28, no DC clock gates                      87,496  13,277.0  +13.1  +3.8  (f)

(a) at the routing stage, 56.5% of the core used; the threshold stage
stopped on hold. (b) the threshold stage stopped on a hold path 0.1 ps
worse. (c) sign-off's slack check: setup +12.5 ps, hold +2.8 ps. (d) 3 and
6 tracks over capacity. (e) cells at the routing stage; stopped there.
(f) kept: the flow of r24.

What each trial found:

- t23, t24: the platform's bar on fractional drives, which the flow keeps,
  also bars every function that the kit has only at a fractional drive
  (its half adder, the inverting majority, the three-input AOI and OAI
  forms). Allowed, they cut synthesized area by up to 1,100 um2, but cost
  cells: synthesis builds the logic of more, smaller inverting cells, and
  repair buffers the weak single-size cells (t24: 3,520 more setup buffers,
  3,574 rebuilt cells). The area goal would be met and the cell goal missed
  by more; not kept.
- t25: without rebuilt cones of logic, setup repair sizes and buffers
  instead: 713 fewer cells and 61 um2 less, for 7 ps of the ECO's setup
  slack. Kept. The threshold stage then stopped on a hold path 0.1 ps worse
  at FF: an LVT cell's input pins are smaller than its SLVT twin's (BUFx2 A:
  0.596 against 0.616 fF at FF), so a swap speeds up the net that drives it,
  and a hold path on that net with it. The stage now gives those paths the
  swapped cells on their nets back (``flow/vt.tcl``).
- t26: slack beyond the target given back for area and power in timing-driven
  placement and setup repair: 571 cells, 95 um2 and 138 hold cells fewer.
  Kept. The ECO now ends under the threshold stage's margin of 10 ps, where
  the stage had stopped; it now holds such a database to the slack it came
  in with (in t26 sign-off read +12.5 ps where the flow read +8.3).
- t27: without netlist changes in placement (as t16 was for r21), the later
  stages built as many cells, setup fell to 1.5 ps and the routes
  overflowed; not kept.
- t28: synthesis at effort max, 60 cells more and 19 um2 less than t26;
  kept for the mean over seeds above.
- t29: timing-driven placement started from a placement spread without
  timing, so that its repair passes see converged wires: the first pass
  still added 654 um2 (against 626 in t26), and the routing stage had 559
  cells more; not kept. The placer's repair is what the design's timing
  asks on good places, not an effect of early, rough ones.
- t30: a synthesis derate of 1.05 in place of 1.10: 1,037 cells more after
  layout, setup 1.4 ps; as t20 found for r21, not kept.
- t31: without the DC gates, repair took ICGx5 and smaller for the clock
  gates: 83 cells and 30 um2 less than t28, setup 13.1 ps. Kept.

r24: one hold miss at a macro input
-----------------------------------

r24 gave **SIGNOFF FAIL**: 25 checks passed, ``goals`` was open on the cell
count alone (the cell area goal passed at 13,277 um2), and ``slack`` failed
on one end at FF, in both modes::

    hold/func/FF  -0.000362 ns (at least 0), u_hist_writer.taken_data[1][29]$_DFF_P_/QN
                  to g_hist[0].u_hist.u_sram.u_macro/wd_in[77];
                  1 of 26726 endpoints miss, by 0.000362 ns in all

The flow read the same path at +4.2 ps, with the same extraction read for
each corner. Stage by stage the two timers' delays at FF differ by a few
percent, both ways: sign-off read the data path 2.2 ps shorter (96.8 against
99.0 ps), the launch clock 1.1 ps later and the macro's clock 3.4 ps later
(183.6 against 180.2 ps). On the macro inputs, which carry the longest hold
paths and the macro's hold time of 50 ps, the differences added up to 4.6 ps;
r21's ECO margin of 4 ps was set from 1.9 ps at a macro input.

Fix (``flow/eco.tcl``): before hold repair, every macro input under 8 ps at
FF takes a delay cell (HB1xp67) in front of its pin, timed again for up to
four rounds, since a cell in front of one pin takes that pin's load off a net
that also feeds other macros. Hold repair to 4 ps follows for all ends. On
the r24 layout the rounds padded 231, 46 and 7 inputs (284 cells), the
layout grew by 168 cells and 9.7 um2, and hold cells came to 888 (769 delay
cells) against the goal of 900. Sign-off's slack check on that layout read
setup +15.9 ps and hold +2.7 ps, at a flop-to-flop end of slot 0's reader,
and no macro input under it. The hold cell counts of ``make check-counts``,
``make cell-classes`` and ``make hold-buffers`` take the new cells
(``hold_macro<N>``) in.

What limits the cell count
--------------------------

In r25 the layout holds 87,664 cells against 86,000: 61,737 synthesized
logic cells, 12,610 scan flops, 602 clock gates, 9,917 setup repair buffers,
802 clock tree cells, 888 hold cells, 568 port buffers, 213 scan enable
buffers, 173 tie cells and 154 slew repair buffers. The goal needs 1,672
fewer. The two largest causes are the kit's cells and the design's fan-out:
9,453 inverters of the synthesized logic stand behind flops that give QN
alone and full adders with inverted outputs, and the setup repair buffers
stand on nets that the RTL gives fan-out (a slot's tap entries, read by all
24 samples, its selects and enables, the core reset). The trials of r21 and
those above moved the repair but did not remove it; removing the inverters
takes flops with a Q output and a scan twin, which the kit lacks, or an RTL
that stores fewer registers, which the locked bench and the frozen proof
leave for a later release. The goal stays open in ``signoff/pending``.

After: r25
----------

r25 gave **SIGNOFF OPEN**: 26 checks passed, and ``goals`` is open on the
cell count alone (``placed_cells`` 87,664 against 85,992, that is 86,000
with the macros), which ``signoff/pending`` lists. The cell area goal passed
(13,287 um2 against 13,300), and so did power (114.88 mW against 125.0).
All eleven of our own checks that ``make signoff`` runs after it passed. The
run took 44 minutes, and its final DEF equals that of ``make final`` on main
at the same commit.

================================== ================ ================ ===============
Figure                             r21              r25              source
================================== ================ ================ ===============
Power at TT, workload (mW)         115.01           114.88           sign-off
Cell area (um2)                    13,483           13,287           sign-off
Cells, macros included             88,811           87,672           ``counts``
Hold cells                         889              888              ``counts``
Setup slack, SS (ps)               +14.4            +15.9            sign-off
Hold slack, FF (ps)                +2.5             +2.7             sign-off
SLVT share                         9.7%             13.4%            ``figures``
Wire (um)                          882,937          893,615          sign-off
Static IR drop, worst rail         2.63%            2.07%            sign-off
Global-route overflow (tracks)     0 / 0 / 0        0 / 0 / 0        ``global-route``
================================== ================ ================ ===============

Power by group in r25 (mW; ``make power-breakdown`` on r25's table)::

    group                                  cells  internal switching  leakage    total
    clock tree and gates                    1404      2.95      4.02     0.01     6.97
    registers                              12610     14.49      2.82     0.10    17.41
    combinational: logic                   61760      7.99      9.75     0.10    17.84
    combinational: port buffers              568      0.14      0.27     0.00     0.41
    combinational: scan enable tree          213      0.00      0.00     0.00     0.00
    combinational: slew and load repair      154      0.02      0.07     0.00     0.09
    combinational: setup repair buffers     9917      1.20      6.43     0.03     7.67
    combinational: hold buffers              888      0.07      0.20     0.00     0.28
    combinational: tie cells                 150      0.00      0.00     0.00     0.00
    macros                                     8     63.09      0.09     1.03    64.21
    total                                  87672     89.95     23.66     1.27   114.88

    registers behind a clock gate: 9430 of 12610 (74.8%), through 602 gates

By unit (mW; a cell belongs to the first register, in name order, whose input
cone holds it; clock cells to the unit of most of their registers)::

    unit                  clock registers   logic  macros   total
    u_profile_store        0.07      0.03    0.03   18.51   18.63
    g_hist[0..4].u_hist    0.21      0.59    1.13   45.71   47.66   (five units)
    u_locator              1.22      3.14    3.48    0.00    7.84
    g_slot[0..3].u_slot    3.48      8.55   17.39    0.00   29.42   (four units)
    u_output_row           0.10      0.97    2.82    0.00    3.88
    u_sample_pipe          0.36      1.21    0.22    0.00    1.80
    g_lane[0..3].u_lane    0.89      1.93    0.72    0.00    3.54   (four units)
    u_regfile              0.28      0.46    0.01    0.00    0.75
    u_hist_writer          0.15      0.48    0.07    0.00    0.70
    u_peak_search          0.19      0.05    0.01    0.00    0.25
    rest                   0.02      0.01    0.41    0.00    0.44

The four slots draw 7.16 to 7.76 mW each and the locator 7.84 mW (r21: 7.13
to 7.86 and 7.42 mW); the macros are unchanged. The 1,139 fewer
cells saved 0.13 mW in all: the rebuilt logic (1.01 mW in r21) is gone,
while the synthesized logic rose by 0.25 mW, the registers by 0.61 mW and
the setup repair buffers by 0.24 mW, and the clock tree and gates fell by
0.40 mW.

Cells by class in r25 (``make cell-classes``)::

    class                          cells   area_um2
    synthesized logic             61,737    7,427.3
    registers (scan flops)        12,610    4,651.7
    clock gates (RTL and synthesis)  602      169.3
    rebuilt logic (repair)             0        0.0
    scan enable tree                 213       35.8
    clock tree                       802      169.2
    hold buffers                     888       62.3   (769 delay cells, 284 at macro inputs)
    setup repair buffers           9,917      699.2   (8,638 placement, 1,279 tree)
    slew and load repair             154       21.0
    port buffers                     568       43.3
    tie cells                        173        7.6
    standard cells (no taps)      87,664   13,286.7
    tap cells                      5,805      169.3

Against r21, the rebuilt cones are gone (2,707 cells, 295 um2), the clock
gates are 34 um2 smaller without the DC cells, and setup repair put 1,217
more buffers (53 um2) where it no longer rebuilds logic.

Clock figures (``make figures``, r25): core_clk skew 27.7 / 19.4 ps at SS /
FF, insertion 293.4 / 174.5 ps; the lane clocks' skew at most 6.0 / 6.8 ps,
insertion at most 140.6 ps at SS; port registers at most 12.5 ps from the
mean arrival (sign-off: 12.0 ps). All within their limits. The lanes'
data-minus-clock spread is at most 33.7 ps at SS (lane 2; limit 60 ps),
against 12.7 ps in r21: lane 2's worst bit, ``rxl_data2[9]``, reaches its
capture register through a BUFx2 port buffer that drives 11.4 fF with a
76 ps slew, where its neighbours' drive far less. The cause of that load
was not looked into; the target is met with 26 ps to spare. Outline, pins,
pin order and supply straps equal release 1.2's (``footprint``).

The static drop fell from 2.63% to 2.07% (VSS, near (208.2, 163.1) at the
north edge above the macro row); its cause was not looked into either.

Sign-off's worst setup path lies 5.9 ps above the threshold stage's margin
as the flow reads it. Hold keeps 2.7 ps at FF, at a flop-to-flop end of
slot 0's history reader, against 4 ps in the flow's ECO; the macro inputs,
padded to 8 ps in the flow, are no longer the worst.

Release run r26
---------------

r26 was ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
commit 72fdec8, which records r25's figures. It built the same layout (its
final DEF equals r25's byte for byte) and gave **SIGNOFF FAIL**: 27 checks
passed, ``record`` among them (22 figures equal to r25's), and ``goals``
failed on the one goal that ``signoff/pending`` lists, the cell count, since
the release bars admit no open item. All eleven of our own checks passed.
The run took 48 minutes. Release 1.3 is not released while that goal is
open.

Proofs
------

r25's own checks proved the final netlist equal to the RTL
(``equivalence-final``). ``make equivalence-frozen`` on commit 72fdec8,
whose synthesis runs at effort max, proved the synthesized netlist equal to
the frozen RTL with 1.2's saturation change and the macro gates applied, and
to the RTL itself, both EQUIVALENT; the RTL is that of commit 8f60287.

DRC coverage of the r25 layout is in ``r27_drc_coverage.rst``.
