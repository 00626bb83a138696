Release 1.3: power and area recovery on a new base layout (r21)
===============================================================

Release 1.3 folds release 1.2's saturation change into the RTL and lays the
block out anew, so that the power and area that release 1.1's layout spent on
padding and repair come back. This record gives the tables measured before any
change, the cause and the fix of each class, the trials that decided them and
what did not help, and the figures of r21, ``make signoff
SIGNOFF_ARGS="--record -j 6"`` in a fresh clone of commit 3dc36d9.

Runs named here:

- *base*: the folded base (commit 2e79d23: 1.2's RTL, model and bench, the
  flow of 1.1 unchanged), ``make final``, then ``signoff run --only power``.
- *r13*: the 1.1 layout, rebuilt at commit 0a12d86 (``make eco12-views``
  there), which reproduces r13's database.
- *t1* to *t22*: trials of flow changes, each a ``make final`` from the stage
  that changed, in scratch folders; some with ``signoff run --only power`` or
  ``--only slack,clocks,electrical``. Their scripts are the commits' scripts
  with the one change named, and are not kept otherwise.
- *r21*: the whole sign-off of 1.3 from a clean clone.

Tables are written by ``scripts/power_breakdown.py`` (from the table of each
cell's power that sign-off's power check writes, ``power/instances.tsv``) and
``scripts/cell_classes.py``; ``make power-breakdown`` and ``make
cell-classes`` run them on the built layout.

Before: the folded base
-----------------------

Power at TT on the workload run's activity, 128.64 mW (base), by group. Each
macro counts its model's power and the specification's 6 mW, as sign-off
does::

    group                                  cells  internal switching  leakage    total  share
                                                      (mW)      (mW)     (mW)     (mW)
    clock tree and gates                     965      2.85      4.22     0.01     7.08   5.5%
    registers                              12610     16.37      2.94     0.08    19.39  15.1%
    combinational: logic                   63425      8.60     10.14     0.15    18.89  14.7%
    combinational: port buffers              569      0.19      0.20     0.00     0.39   0.3%
    combinational: slew and load repair      137      0.01      0.07     0.00     0.08   0.1%
    combinational: setup repair buffers     8508      1.39      6.73     0.05     8.16   6.3%
    combinational: rebuilt logic            2154      0.46      0.45     0.01     0.92   0.7%
    combinational: hold buffers             1921      0.41      0.26     0.00     0.67   0.5%
    macros                                     8     71.91      0.11     1.03    73.05  56.8%
    total                                  90661    102.18     25.11     1.34   128.64

    registers behind a clock gate: 7124 of 12610 (56.5%), through 67 gates

By unit (mW; a cell belongs to the first register, in name order, whose input
cone holds it; clock cells to the unit of most of their registers)::

    unit                 clock registers   logic  macros   total
    u_profile_store       0.09      0.03    0.04   27.32   27.47
    g_hist[0..4].u_hist   0.24      0.60    1.39   45.73   47.96   (five units)
    g_slot[0..3].u_slot   3.01      9.47   19.66    0.00   32.13   (four units)
    u_locator             1.25      3.48    3.64    0.00    8.37
    u_output_row          0.14      1.07    2.93    0.00    4.14
    u_sample_pipe         0.32      1.09    0.13    0.00    1.54
    g_lane[0..3].u_lane   1.35      1.95    0.84    0.00    4.14   (four units)
    u_peak_search         0.35      0.60    0.02    0.00    0.96
    u_hist_writer         0.09      0.57    0.15    0.00    0.81
    u_regfile             0.24      0.52    0.02    0.00    0.77
    rest                  0.01      0.02    0.30    0.00    0.33

Cells of the final layout by class (base and r13; area from the LEF sizes,
taps and fill left out of the totals)::

    class                        base cells    um2     r13 cells    um2
    synthesized logic              63,424   7,670.6     62,082   7,549.4
    registers (scan flops)         12,610   4,635.6     12,610   4,632.8
    clock gates (RTL)                  67      45.7         67      45.7
    rebuilt logic (repair)          2,154     229.5      2,789     306.1
    scan enable tree                  215      55.7        225      40.6
    clock tree                        898     193.6        823     198.8
    hold buffers                    1,921     159.6      2,175     178.4
    setup repair buffers            8,508     638.8      8,834     674.8
    slew and load repair              137      28.4        134      19.5
    port buffers                      569      46.3        568      46.4
    tie cells                         150       6.6        150       6.6
    standard cells (no taps)       90,653  13,710.2     90,457  13,699.0
    tap cells                       5,805     169.3      5,805     169.3
    macros                              8  11,235.8          8  11,235.8

The setup repair buffers of r13, all 8,834 named ``rebuffer<N>``: the repair
that put them in buffers for timing, not for slew, capacitance or fanout
(those buffers are named ``load_slew<N>`` and number 134; no fanout limit is
set). Followed up their strings to the driver that synthesis left:

- Stage: 7,773 (88%) from the repair passes of timing-driven global placement,
  on ideal clocks and placement estimates; 1,061 from the tree stage's repair.
- Drivers: 4,487 on nets of logic, 4,340 on nets of registers; 57% of the
  buffers on nets whose driver has drive 1, 26% drive 2.
- Sinks: 50% on nets with 17 to 64 sinks, 13% with 65 to 256, 5% above 256;
  spans of 50 to 200 um hold 65%.
- Units: the four slots 67%, the locator 11%, the output row 9%.
- Nets: the core reset (2,625 sinks, 130 buffers), each slot's ``active`` (up
  to 2,465 sinks), the locator's state, the slots' reader selects
  ``stage_fine`` and ``shift_next`` (about 690 sinks each), and 593 nets of
  the slots' ``entry`` registers (drive 1, 17 to 64 sinks each, two buffers a
  net).

Why: synthesis maps these nets with small drivers and leaves their fan-out
trees to layout (its estimate shows them as "left to layout"), and the
placer's timing-driven passes build the trees on ideal clocks. Most of these
nets are the RTL's own fan-out: a slot's tap entries are read by every one of
the 24 samples, and its selects and enables reach every tap.

Setup and hold of the base, as the flow's ECO stage reads them: +31.5 ps at SS
and +6.9 ps at FF; SLVT share 24.5%; wire 866,069 um.

Causes and fixes
----------------

Macros (73.05 mW, 56.8%). The fakeram model prices 1.345 pJ for each clock
edge whatever the chip enable does, so each macro's model draws about 3 mW at
1.107 GHz. The three profile macros are accessed in 0.7%, 1.3% and 2.0% of the
workload's cycles (their ``ce_in`` duty in sign-off's activity) and drew 27.3
mW with their 6 mW each. Fix, in the RTL (commit 87f51ea): each profile macro
takes the clock through a gate of its own enabled by its chip enable. The
histogram macros are accessed in 86% to 91% of the cycles and stay ungated.
The RTL's gate is ICGx1, whose 77 ps to the macro's clock pin (t3) made the
macro inputs miss hold by up to 68 ps at FF; the tree stage now sizes it to
ICGx4 and hangs it where the macro's clock buffer stood, at leaf level (t7:
macro ends failing without hold cells 232, against 483).

Registers (19.39 mW). 43.5% of the registers took the clock in every cycle,
though most of them hold their value under an enable (a multiplexer feeding Q
back). Fix, in synthesis: enables become clock gates of the kit, 533 gates for
3,474 bits (most groups of six or seven bits: the slots' reader windows and
table entries, the peak search's words and zones), which put 74.8% of the
registers behind a gate. The inferred gates come with SE tied low; the scan
stage ties it to ``scan_en``. In t2 the registers fell to 16.95 mW and the
synthesized area by 77 um2 (the multiplexers went); the tree rose by 0.7 mW.

Hold (1,921 cells). The release 1.1 record showed the repair padding ends
that met its margin, and the tree stage's placement estimates padding ends
that met hold on the extracted wires. Fix: each stage pads only ends under its
margin (``repair_timing -hold_missed_only``), at -10 ps on the tree stage's
estimates, 0 on global routes and 4 ps on the extracted wires, and the kit's
delay cells HB1xp67 to HB4xp67 are allowed for hold repair alone. The ECO's
margin is 4 ps, not 2: in t12 sign-off read one macro input 1.9 ps below the
flow and it missed by 0.07 ps. Constraints are unchanged.

Setup repair (8,508 buffers, 8.16 mW). The cause is above; every attempt to
fix it before repair was measured, none gave fewer cells or less area (see
*Tried*), and the buffers stay as repair builds them. In power they matter
less than their count: a buffer's switching power is mostly that of the net
it drives, which the driver pays without it (t1 had 4,000 fewer of them and
the same power).

Vt. Repair puts cells on SLVT and leaves them there once the path has slack.
Fix: a stage after the ECO (``flow/vt.tcl``) swaps SLVT logic cells with
setup slack above 60, 40, 25 and 18 ps to their LVT twins, which differ only
in the implant, so no wire changes, and swaps back the cells on every path
that ends under 10 ps, path by path. Registers and clock cells keep their
threshold voltage. In r21 it took 15,526 cells to LVT, and the SLVT share from
27.2% to 9.7%. The power at TT gains little from it (standard cell leakage is
0.3 mW there); leakage at SS falls by more.

Clock tree (7.08 mW). The tree's own buffers are the same kind as before;
the gates above hold the registers' clock pins still in the cycles that do
not load them, which is where the clock power went.

Pins. Placed anew, the pins take another order with every netlist (the first
trials had 1.2's pins in other places along the north, east and south edges).
The floorplan now places every signal pin where 1.2 has it (``flow/pins.tcl``,
written from 1.2's final DEF), and the scan stage no longer moves the scan
pins.

Routing. With the new netlist, the full global route after repair left one or
two gcell edges over capacity in four of five trial layouts. Placement's
padding now widens cells at edges that stay over capacity for six rounds, and
the routing stage pads cells near edges that repair filled and legalizes them
again before the route that counts (t15: 0 tracks).

Trials
------

Cells are those of the final layout less taps (macros left out), hold the
hold cells; power is sign-off's at TT where it was run.

==== =============================================================== ======== ========= ===== ========== ========
Run  Change (on the one before unless said)                          Cells    Area um2  Hold  Overflow   Power mW
==== =============================================================== ======== ========= ===== ========== ========
base the flow of 1.1 on the folded RTL                               90,653   13,710    1,921 0 / 0      128.64
t1   base, placement changes no netlist (``-keep_resize_below_       88,287   13,636    2,577 18 / 27    129.06
     overflow 0``)
t2   base, clock gates by synthesis, hold to the margin, delay cells 88,832   13,496    1,297 0 / 0      125.07
t3   t2, gates before the profile macros (ICGx1)                     89,045   13,566    1,344 1 / 1      116.24
t4   t3, ``set_opt_config -spend_slack 1``                           88,587   \-        1,501 1 / 1      \-
t5   t3, repair of slew before padding, placement changes no netlist stopped  \-        \-    \-         \-
t6   t3, placement keeps only its late repair pass                   stopped  \-        \-    7 / 4      \-
t7   t3, the macros' gates ICGx4 at leaf level                       89,059   \-        1,223 1 / 1      \-
t8   t7, hold margins -10, 0 and 2 ps                                87,919   \-        792   1 / 1      \-
t9   t8, setup repaired again after hold on global routes            88,232   \-        794   1 / 1      \-
t10  t9, six rounds of placement padding                             88,570   \-        622   0 / 2      \-
t11  t10, 150 rounds of the global router                            88,570   \-        622   0 / 2      \-
t12  t10, padding widened at edges that stay over capacity, Vt stage 88,847   13,502    837   0 / 0      115.33
t13  t12, area recovery on global routes (margin 5 ps): the repair   \-       \-        \-    \-         \-
     step took it back itself
t14  t12, pins of 1.2, ECO hold margin 4 ps                          88,800   \-        886   0 / 1      \-
t15  t14, padding near edges after repair on global routes           88,803   13,483    889   0 / 0      \-
t16  t15, placement changes no netlist                               89,321   \-        870   5 / 12     \-
t17  t15, area recovery in the ECO (margin 12 ps): setup 4.1 ps      stopped  \-        886   0 / 0, 11  \-
     after routing, the Vt stage stopped
t18  t15, area recovery on the tree stage (margin 15 ps): taken back 88,428   \-        900   0 / 0      \-
t19  t15, ``set_opt_config -area_per_period 0.5``                    89,700   \-        1,143 0 / 0      \-
t20  t15, synthesis derate 1.05 (1.10)                               89,575   \-        953   1 / 0      \-
t21  t15, area recovery on global routes, hold margin -30 ps: taken  stopped  \-        \-    0 / 0      \-
     back; the Vt stage stopped
t22  t15, own downsizing on global routes by slack (134 um2 given    89,371   13,483    820   0 / 1      \-
     back, then taken up again by the next setup repair)
r21  t15 from a clean clone, whole sign-off                          88,803   13,483    889   0 / 0      115.01
==== =============================================================== ======== ========= ===== ========== ========

Overflow is the routing stage's first route and its route after repair, in
tracks over capacity (t17 also the ECO's route). t12's sign-off runs (power and slack) read hold at FF
-0.07 ps at one macro input, which the ECO's margin of 4 ps closed from t14 on.
r21's DEF equals t15's byte for byte.

Tried, and not kept
-------------------

- No netlist changes in timing-driven placement (t1, t16): 4,000 fewer setup
  repair buffers, but 2,600 slew repair buffers after placement, 2,100 setup
  repair buffers on global routes and 700 more hold cells, the same power, and
  global routes over capacity (18 and 27, later 5 and 12 tracks).
- Slew repair before the padding rounds (t5): the placement lost 257 ps and
  padded 35,000 cells.
- Only the placer's late repair pass (t6): more buffers (9,182) and 7 tracks
  over.
- Slack given back for area and power in placement and repair (t4): 460 fewer
  cells, no less area, more hold cells.
- Area recovery by the repair step, on global routes (t13, t21), on the tree
  stage (t18) and on the extracted wires (t17): the step took its own changes
  back as costing hold slack, or (t17) the 12,700 nets routed again lost
  22 ps and overflowed.
- A lower price of area per period (t19) and a synthesis derate of 1.05 in
  place of 1.10 (t20): 1,500 fewer cells out of synthesis, but more after
  layout.
- Downsizing by slack on global routes, in the manner of the Vt stage (t22):
  134 um2 given back, taken up again by the setup repair that follows; the
  paths it broke were not its own but those that the first setup repair had
  left under the margin.

The limit: of r21's cell area, 941 um2 is setup repair (8,700 buffers and
2,707 rebuilt cells), almost all of it built on the nets that synthesis hands
to layout. Meeting 13,300 um2 needs about 180 um2 of it back; every way of
getting it back that was tried moved the repair elsewhere.

After: r21
----------

r21 gave **SIGNOFF OPEN**: 26 checks passed, and the one item open is the
goal ``cell_area_um2`` (13,483 um2 against 13,300), which ``signoff/pending``
lists. Of our own checks that ``make signoff`` runs after it, ten passed and
one is open, ``counts``, with 88,811 cells against 86,000 (listed too); its
hold buffer bound passed. The run took 47 minutes. Sign-off gives the cells
as ``placed_cells`` (88,803, without the macros), so after r21 the cell bound
moved from our own check into sign-off's goals (at most 85,992 placed cells,
86,000 with the macros), where it is listed as open; ``counts`` keeps the
hold buffers.

================================== ================ ================ ===============
Figure                             base             r21              source
================================== ================ ================ ===============
Power at TT, workload (mW)         128.64           115.01           sign-off
Cell area (um2)                    13,710           13,483           sign-off (r21)
Cells, macros included             90,661           88,811           ``counts``
Hold cells                         1,921            889              ``counts``
Setup slack, SS (ps)               +31.5 (flow)     +14.4            sign-off (r21)
Hold slack, FF (ps)                +6.9 (flow)      +2.5             sign-off (r21)
SLVT share                         24.5%            9.7%             flow, figures
Wire (um)                          866,069          882,937          router, sign-off
Registers behind a clock gate      56.5%            74.8%            breakdown
Global-route overflow (tracks)     0 / 0 / 0        0 / 0 / 0        ``global-route``
================================== ================ ================ ===============

Power by group in r21 (mW)::

    group                                  cells  internal switching  leakage    total
    clock tree and gates                    1430      3.15      4.21     0.01     7.37
    registers                              12610     14.09      2.62     0.09    16.80
    combinational: logic                   61392      7.70      9.80     0.08    17.59
    combinational: port buffers              568      0.14      0.21     0.00     0.35
    combinational: slew and load repair      140      0.01      0.06     0.00     0.07
    combinational: setup repair buffers     8700      1.14      6.27     0.02     7.43
    combinational: rebuilt logic            2707      0.49      0.51     0.01     1.01
    combinational: hold buffers              889      0.06      0.11     0.00     0.17
    macros                                     8     63.09      0.10     1.03    64.23
    total                                  88811     89.87     23.89     1.25   115.01

    registers behind a clock gate: 9430 of 12610 (74.8%), through 602 gates

The profile store fell from 27.47 to 18.64 mW, the registers from 19.39 to
16.80 mW, the hold cells from 0.67 to 0.17 mW, the setup repair buffers from
8.16 to 7.43 mW; the clock tree with its 535 more gates rose from 7.08 to
7.37 mW. The other units changed by under 1 mW each.

Cells by class in r21::

    class                          cells   area_um2
    synthesized logic             61,369    7,349.9
    registers (scan flops)        12,610    4,635.7
    clock gates (RTL and synthesis)  602      202.8
    rebuilt logic (repair)         2,707      295.4
    scan enable tree                 217       36.3
    clock tree                       828      174.7
    hold buffers                     889       69.6   (568 delay cells)
    setup repair buffers           8,700      646.4   (7,106 placement, 1,073 tree, 521 routing)
    slew and load repair             140       21.3
    port buffers                     568       43.0
    tie cells                        173        7.6
    standard cells (no taps)      88,803   13,482.7
    tap cells                      5,805      169.3

Hold cells in r21 by the ends they pad (``make hold-buffers``; "fail" counts
the ends that miss at sign-off without any hold cell, at SS or FF)::

    class                 ends  cells  buffers/delay  um2   fail  within margin  met
    macro inputs           525    509      299/210   41.6    451             33   41
    scan links             197    206       20/186   14.2     72            112   13
    scan_in to first SI     17     26        0/26     2.0     17              0    0
    core_clk ports          49     92        0/92     7.9     49              0    0
    core_clk flop to flop   62     56        2/54     4.0      0             28   34

Of the 889 cells, 662 pad ends that fail without them. Against r13 the
macro inputs fail at 451 ends, not 83: in 1.3 the ends of the histogram and
profile macros see up to 25 ps less hold without padding, which was not
looked into further. 88 padded ends meet hold on the extracted wires
without their cells (41 macro inputs, 13 scan links, 34 flop-to-flop ends);
those cells went in on the estimates of the earlier stages.

Clock figures (``make figures``, r21): core_clk skew 29.5 / 27.3 ps at SS /
FF, insertion 278.1 / 168.1 ps; the lane clocks' skew at most 5.4 / 8.5 ps,
insertion at most 151.5 ps at SS; lane spread at most 12.7 ps (lane 1, SS);
port registers at most 13.6 ps from the mean arrival. All within their
limits. Outline, pins, pin order and supply straps equal release 1.2's
(``footprint``).

Sign-off's worst setup path lies 4.4 ps above the threshold stage's margin
as the flow reads it, and hold keeps 2.5 ps at FF against 4 ps in the flow's
ECO: the flow reads macro inputs a little optimistic at FF.

Release run r23
---------------

r23 was ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
commit 44d48bc, where the cell bound had become a sign-off goal. It built the
same layout (its final DEF equals r21's byte for byte) and gave **SIGNOFF
FAIL**: 27 checks passed, ``record`` among them (22 figures equal to r21's),
and ``goals`` failed on the two goals that ``signoff/pending`` lists, cell
area and placed cells, since the release bars admit no open item. All eleven
of our own checks passed (``counts`` now bounds the hold cells alone). The run
took 43 minutes. Release 1.3 is not released while those two goals are open.

Proofs
------

r21's own checks proved the final netlist equal to the RTL
(``equivalence-final``, the 533 inferred clock gates taken as enables of
their registers). ``make equivalence-frozen`` on the sources of commit
8f60287 proved the synthesized netlist equal to the frozen RTL with 1.2's
saturation change and the macro gates of commit 87f51ea applied, and to the
RTL itself, both EQUIVALENT. Before the gates were applied to the frozen
files, the proof failed as it must, at the clock pins of the three profile
macros, which the checker compares as pins.

DRC coverage of the 1.3 layout is in ``r22_drc_coverage.rst``.
