Release 1.3: the fourth layout, sign-off's extraction, hold kept for the top, spare gates (r31 to r33)
======================================================================================================

r28 and the release run r29 signed release 1.3 off (``r28_release13.rst``),
with three weaknesses listed: hold at FF kept 1.9 ps in sign-off where the
flow's ECO kept 4 ps, the block had no spare cells, and the cause of lane 2's
data-minus-clock spread (38.5 ps against 8.4 ps in r21) was not known. This
record gives the cause of the first, the changes made for the first two, the
cause of the third, and the figures of the whole sign-off r31 and of the
release run r32 (both SIGNOFF PASS) and of the DRC draws r33.

Runs named here:

- *r28*: the third layout of 1.3 and its whole sign-off.
- *t37* to *t40*: trials, each a ``make final`` in a scratch copy of commit
  686eb52 with the changes of its row, from r28's synthesis (t37, t38 also
  from its placement), judged on the flow's reports and on sign-off's checks
  run alone (``--only``) where said.
- *r31*: ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh clone of
  commit 24b6a91 (the flow of t40).
- *r32*: ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
  the commit that records r31.
- *r33*: sign-off's drc check with further seeds on r31's layout.

Hold: the flow read other wires than sign-off
---------------------------------------------

In r28 sign-off read hold at FF 1.95 ps at its worst end (slot 3's
``est[46]`` to the SI of slot 0's ``product_a[0]``), where the threshold
stage had read 4.0 ps. Timed in the flow's timer with sign-off's own
parasitics of r28 (``parasitics/FF.spef``), that end read 1.91 ps, so the
timers agree and the parasitics differ. The flow extracted the routed
database with its router's own extraction; sign-off extracts the DEF in the
open OpenROAD. Over the 15,000 ends under 30 ps of hold at FF, each read
in the flow's timer on r28's final database::

    parasitics                                     mean over    most above    worst end
                                                   sign-off     sign-off
    router's extraction, after the RC settings     +0.84 ps     +8.08 ps      3.22 ps
      (as the ECO extracted)
    router's extraction, database as read          +0.55 ps     +6.64 ps      4.01 ps
      (as the final stage extracted)
    OpenROAD from the DEF, as sign-off extracts    -0.02 ps     +0.39 ps      1.91 ps

The most above were macro inputs (a profile macro's ``wd_in``, a histogram
macro's ``addr_in``), as in r24, where sign-off read a macro input 4.6 ps
below the ECO and the ECO then padded every macro input under 8 ps; r24's
parasitics were not compared. The router's extraction gave 8% more capacitance than
sign-off's, and the stages that source the platform's RC settings before
extracting left each via layer at a thousandth of its resistance
(``tools/README.rst`` gives the details). The mean is small, but the ends
that bind are those whose capture clock has more wire than their launch
clock: at the worst end the capture clock arrives 23 ps after the launch
clock, and sign-off's parasitics gave it 2.4 ps more of delay.

Fix (commit 9bf78ac): the routing stage, the ECO and the final stage
extract through ``flow/extract.tcl``, which reads the DEF in the open
OpenROAD, gives each via layer the resistance of the platform's RC settings
and extracts with the kit's rules. On r28's final DEF it wrote sign-off's
file byte for byte after the header, in 73 seconds. The hand-off SPEF is
that file too. With the parasitics agreeing, the ECO's margin is sign-off's,
and the macro-input rule is gone.

The margin. Flat timing at a top has read a block's inner hold 4 to 6 ps
worse than the block alone, so the block now keeps 6 ps for the top: the
ECO repairs hold to 6 ps at FF. On r28's placement (trials t37 and t38):

- t38, margin 4 ps: 691 hold cells, hold at FF 4.08 ps as the threshold
  stage read it;
- t37, margin 6 ps: 878 hold cells, 5.75 ps; sign-off's slack check read
  hold +5.76 ps, setup +10.1 ps and 113.42 mW.

The threshold stage now reads setup on sign-off's parasitics too, where it
had read 5.7 ps below sign-off (r28: +10.0 against +15.7 ps). It still holds
setup to 10 ps, and so swaps more SLVT cells to LVT: sign-off's setup falls
to about 10 ps, and the SLVT share with it.

Ports. The budgets of the ports count from the register nearest their
clock's mean arrival (``at_mean_arrival``). The flow, with SS and FF in one
session, picks the register nearest over both corners; sign-off, one corner
a session, the register nearest at that corner. At FF the two registers'
arrivals differ by up to 2.9 ps, so hold at a port reads up to 2.9 ps lower
in sign-off than in the flow: in r31, ``scan_in[5]`` into
``g_lane[3].u_lane.rd_data[0]`` in mode shift reads +4.1 ps in sign-off and
+7.0 ps in the flow. Four ``scan_in`` ends are under 6 ps in sign-off; every
path between registers and macros keeps 5.99 ps or more. This is left as it
is and listed.

Spare cells
-----------

The block had none. A cluster of ten cells now stands at each point of a
30 um grid over the standard cell area, none over a macro, its pin strip or
its output registers: TIELOx1, INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2,
AOI21x1, OAI21x1 and XOR2x1, all LVT, named ``spare_K_MASTER`` (the tie cell
``spare_K_tie``), with every input on the cluster's tie cell (net
``spare_K_low``) and the outputs free. They are dont_touch, so no stage
sizes or removes them. There is no spare flop, whose clock pin would need a
branch of a tree. 31 clusters, 310 cells, 28.9 um2.

- t39: the clusters inserted after placement, at the grid points, and
  legalized with the rest. The routing stage's first global route then left
  one track over capacity (our ``global-route`` check fails on it), and the
  layout took 995 hold cells, over the goal of 900: the legalization moved
  cells near each cluster, and the tree and repairs followed.
- t40: the clusters created right after the first global placement,
  legalized alone with every other cell held where global placement put it,
  and then fixed, before the padding rounds, so that placement and its trial
  routes see them (commit 24b6a91). Routes 0 / 0 / 0, 766 hold cells.

Lane 2's spread
---------------

The cause, in r28 and again in t40: the capture registers of lanes 1 and 2
stand 20 to 60 um north of their pins. Lane 2's pins span y = 42 to 82 um,
and its capture flops y = 100 to 120 um; lane 1's pins span 85 to 122 um,
and its flops 122 to 135 um. Repair sized every lane's port buffer down to
BUFx2 (the paths have over 300 ps of setup slack), and such a buffer driving
the wire up to the capture flop adds the spread: in r28 ``rxl_data2[6]``'s
buffer drove 15.4 fF to a flop 72 um away in 56.6 ps, and the marker's
3.8 fF in 31.6 ps. Lanes 0 and 3 have their flops within 15 um of the
buffers, but for lane 3's marker flop in t40, 54.5 um away (lane 3's
spread 26.4 ps in r31, 5.1 ps in r28). The figure is within its limit of
60 ps, and the layout was not changed for it; holding each lane's capture
register beside its pins, as the macros' output registers are held, would
be the fix.

Trials
------

Cells less taps and macros, their area from the LEF sizes of the final DEF,
hold cells as ``make check-counts`` counts them, setup and hold as the
threshold stage reads them at SS and FF (ps; from t37 on sign-off's
parasitics, in r28 the router's), and the overflow of the routing stage's
first route, its route after repair and the ECO's route::

    run  change (on the one before unless said)            cells       um2  hold cells  setup  hold  overflow
    r28  the flow of r28                                  83,859  12,899.6         664  +10.0  +4.0  0 / 0 / 0
    t38  r28, extraction as sign-off's, no macro-input    83,886  12,901.1         691  +10.0  +4.1  0 / 0 / \-
         rule, ECO hold margin 4 ps
    t37  t38 with an ECO hold margin of 6 ps              84,073  12,912.0         878  +10.0  +5.8  0 / 0 / 0
    t39  t37, spare gates inserted after placement        84,655  12,971.3         995  +10.1  +6.0  1 / 0 / \-
    t40  t37, spare gates fixed before the padding rounds 84,497  12,968.7         766  +10.1  +5.7  0 / 0 / 0

t37 and t38 start from r28's placement (the place stage's database of r28),
t39 and t40 from its synthesis. Sign-off's checks alone on t37 (``slack``,
``electrical``, ``power``): setup +10.1 ps, hold +5.76 ps, 113.42 mW. On
t40 (``structure``, ``equiv``, ``electrical``, ``slack``, ``power``,
``placement``, ``routing``, ``clocks``, ``crossings``, ``grid``, ``rtl``):
all eleven passed, setup +10.2 ps, hold +4.1 ps (the ``scan_in`` port path
above), 113.65 mW. Our equivalence, scan shift, global-route and footprint
checks passed on t40 as well. The ECO's extra hold rounds did not run in
any trial: hold after its first route was within 0.5 ps of the margin.

Tried and not kept: the spare gates inserted after placement (t39), for the
overflow and the hold cells above.

After: r31
----------

r31 gave **SIGNOFF PASS**: 27 checks passed, ``goals`` among them, and
``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` had nothing to judge. All twelve of our own checks passed. Its
final DEF equals t40's byte for byte. The run took 65 minutes from the
clone.

================================== ================ ================ ===============
Figure                             r28              r31              source
================================== ================ ================ ===============
Power at TT, workload (mW)         113.45           113.65           sign-off
Cell area (um2)                    12,900           12,969           sign-off
Cells, macros included             83,867           84,505           ``counts``
Hold cells                         664              766              ``counts``
Spare cells                        0                310              ``cell-classes``
Setup slack, SS (ps)               +15.7            +10.2            sign-off
Hold slack, FF (ps)                +1.9             +4.1             sign-off
Hold between registers, FF (ps)    +1.9             +5.99            sign-off
SLVT share                         16.1%            14.5%            ``figures``
Wire (um)                          878,155          881,745          sign-off
Static IR drop, worst rail         1.78%            1.70%            sign-off
core_clk skew, SS / FF (ps)        44.9 / 35.3      27.1 / 24.8      ``figures``
core_clk insertion, SS / FF (ps)   309.0 / 191.9    270.4 / 168.7    ``figures``
Lane spread, worst, SS (ps)        38.5             36.1             ``figures``
Global-route overflow (tracks)     0 / 0 / 0        0 / 0 / 0        ``global-route``
Cells out of synthesis             73,323           73,323           sign-off
================================== ================ ================ ===============

r28's clock and lane figures came from the router's parasitics; timed with
sign-off's, r28's ``core_clk`` skew at SS reads 45.5 ps and lane 2's spread
38.5 ps, so the fall of the skew is the layout's: the tree of r31 has no
sinks as late as r28's latest (252.2 against 292.4 ps at SS), from the same
tree stage on another placement.

Power by group in r31 (mW; ``make power-breakdown`` on r31's table)::

    group                                  cells  internal switching  leakage    total
    clock tree and gates                    1480      2.97      4.04     0.01     7.02
    registers                              12394     14.12      2.67     0.10    16.89
    combinational: logic                   58875      7.70      9.39     0.10    17.19
    combinational: port buffers              569      0.14      0.29     0.00     0.43
    combinational: scan enable tree          220      0.00      0.00     0.00     0.00
    combinational: slew and load repair      195      0.03      0.15     0.00     0.18
    combinational: setup repair buffers     9539      1.21      6.30     0.03     7.55
    combinational: hold buffers              766      0.07      0.10     0.00     0.17
    combinational: spare cells               310      0.00      0.00     0.00     0.00
    combinational: tie cells                 149      0.00      0.00     0.00     0.00
    macros                                     8     63.09      0.10     1.03    64.23
    total                                  84505     89.34     23.04     1.27   113.65

    registers behind a clock gate: 9277 of 12394 (74.9%), through 593 gates

Against r28 the 0.20 mW more are the clock tree (141 cells and 0.06 mW
more), the hold cells (102 more, 0.05 mW) and the setup repair buffers
(0.07 mW); the spare cells draw no power that the table shows at TT.

Cells by class in r31 (``make cell-classes``)::

    class                          cells   area_um2
    synthesized logic             58,874    7,177.3
    registers (scan flops)        12,394    4,565.6
    clock gates (synthesis)          593      167.6
    scan enable tree                 220       40.0
    clock tree                       887      172.0
    hold buffers                     766       54.6   (744 delay cells)
    setup repair buffers           9,539      686.1
    slew and load repair             195       26.8
    port buffers                     569       43.3
    spare cells                      310       28.9
    tie cells                        150        6.6
    standard cells (no taps)      84,497   12,968.7
    tap cells                      5,805      169.3

The hold cells end on 368 scan inputs (SI) alone, 363 functional inputs and
11 of both (``make figures``).

Release run r32
---------------

r32 was ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
commit 0b6219d, which records r31's figures. It built the same layout (its
final DEF equals r31's byte for byte) and gave **SIGNOFF PASS** under the
release bars: 28 checks passed, ``record`` among them (22 figures equal to
r31's), and ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge. All twelve of our own checks passed. The
run took 61 minutes from the clone. The test command of the README
(``.ci/run``) passed in a fresh clone of commit 0b6219d with an empty HOME:
8 checks passed, in 11 minutes; so did a fresh clone of commit b5a2138,
which holds the records of r31 to r33 (8 checks, 11 minutes).

DRC draws of the r31 layout
---------------------------

Sign-off's drc check runs the kit's deck on 92 of the die's 459 windows a
run, drawn by the run's seed. As for the earlier layouts (r16, r22, r27,
r30), r31's layout was drawn again with further seeds and the windows drawn
over all runs were counted (r33).

Each draw was ``signoff run signoff/belukha_ec.toml --only drc --seed N
--out DIR -j 2`` on a copy of t40's final layout, whose DEF equals r31's and
r32's byte for byte, four at a time beside r31 and r32 and seven after them;
a draw took 30 to 35 minutes at two threads. ``scripts/drc_windows.py``
placed each drawn window on the die's 27 x 17 grid, checked that every run
read the same layout (by the DEF's checksum) and counted the union, with the
DEF telling the windows with standard cells from those over the macros or
the empty east edge.

Windows of the r31 layout were drawn in 24 runs, r31's own draw and seeds 2
to 24, all clean: no violation beyond the rules that stock blocks break too,
which sign-off does not judge (43,462 to 49,432 markers a draw)::

   union: 339 of 459 windows (73.9%) over 24 runs
   goal 90% needs 414 windows, 75 more
   windows with standard cells: 347, drawn 314 (90.5%)
   windows without a standard cell (over the macros or empty): 112, drawn 25
   never drawn: 120

Windows drawn after each run, in the order above::

   92, 153, 198, 227, 246, 264, 281, 287, 299, 309, 313, 316,
   326, 326, 327, 330, 330, 331, 333, 335, 335, 337, 338, 339

The map, top row first (``#`` drawn, ``.`` never drawn); rows 9 to 16 hold
the macro row, column 26 the east edge with the equalizer's pins::

   16 ##..#.#.#.###..#......##.##
   15 ##..###...###..###....#..##
   14 ##.####.####...##.#..###.##
   13 ##..###...##....##.#..##.##
   12 ##..##....#.#...##....##.##
   11 ###.##...##.....#.....#..##
   10 ##..##....##....#...###..##
    9 ######.####.....##.#.##..##
    8 ##..##..######..###..######
    7 ##########################.
    6 ##########################.
    5 ###########################
    4 ##########################.
    3 ##########################.
    2 ##########################.
    1 ##########################.
    0 ##########################.

The goal of 90% of the die is missed, as on every layout before (r16:
75.4%, r22: 75.2%, r27: 74.7%, r30: 74.1%): the south band, where the logic
and the spare gates are, is nearly all drawn (314 of the 347 windows with
standard cells, 90.5%), while the windows over the macros are seldom drawn.
The detailed router found no violation anywhere on the die, but that is its
own check and not the kit's deck.

The guard of ``flow/extract.tcl`` was seen to stop the extraction, with no
file written, on a copy of the platform's RC settings without its via
lines.
