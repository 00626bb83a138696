Release 1.3: the third layout, registers that store the complement (r28 to r30)
===============================================================================

After r25 (``r24_release13.rst``) one goal of release 1.3 was open: cells in
the final layout, 87,664 and the eight macros against 86,000. This record
gives the cause that r25's netlist shows, the trials that followed, the
changes kept, and the figures of the whole sign-off r28, the release run r29
(both SIGNOFF PASS) and the DRC draws r30.

Runs named here:

- *r25*: the second layout of 1.3 and its whole sign-off.
- *s1* to *s5*: synthesis alone, from commit b0fe60d, with the change of
  their row.
- *t32* to *t36*: trials, each a ``make final`` in a scratch clone of commit
  b0fe60d with the changes of its row, judged on the flow's own reports and,
  where said, on sign-off's checks run alone (``--only``) on the trial's
  layout.
- *r28*: ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh clone of
  commit 6c363b6 (the flow of t36; its final DEF equals t36's byte for
  byte).
- *r29*: ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
  the commit that records r28.
- *r30*: sign-off's drc check with further seeds on r28's layout.

The cause: registers and the kit's flops
----------------------------------------

The kit's scan flops (SDFHx1 to SDFHx4) give QN alone, and synthesis held
every register to the polarity of its RTL variable (register policy
``keep`` with ``-same_polarity``). Each register so hands its readers the
complement of what it stores, and an inverter follows wherever they need the
value itself. In r25's synthesized netlist 6,234 of the 13,426 inverters
stand behind a flop (3,101 before logic only, 1,688 before another flop's
data pin, 615 before both), and 3,219 behind a full adder, whose outputs are
inverted too. A register that stores the complement gives its readers the
value straight from QN, and its data pin often takes the inverted output of
the logic before it with no inverter either.

Synthesis alone (cells and area with the macros, as synthesis reports them)::

    run  change                                                cells       um2  registers
    r25  keep, set_keep_registers, -same_polarity             76,744  22,351.4     12,610
    s1   as r25 without -same_polarity                        76,744  22,351.4     12,610
    s2   policy free, -same_polarity                          76,535  22,257.3     12,394
    s3   policy free                                          73,331  22,020.8     12,394
    s4   policy free, set_keep_registers                      76,940  22,378.9     12,610
    s5   keep, as r25, slot estimates stored inverted in RTL  76,786  22,369.9     12,610

Under ``keep`` synthesis never stores the complement (s1 equals r25), nor
beside ``set_keep_registers`` (s4). Free (s3), it stores the complement in
3,447 of 12,394 registers, drops 88 that are unread or constant from reset
on, joins 157 with equal ones, and builds 3,413 fewer cells: 762 fewer
inverters behind flops, 794 fewer behind full adders, and logic built anew
around them. Storing one group by hand in the RTL (s5: the slot estimates,
whose adders end in inverted outputs) gained nothing; synthesis chooses over
all registers at once, and was left to do so.

Sign-off's RTL check and the names
----------------------------------

On t32's layout (s3's netlist) sign-off's ``rtl`` check failed: 8,960 of
11,268 registers' next states differed from the RTL. The check pairs a
register with the RTL's by its instance name first, and a register that
stores the complement under its variable's name reads as one that stores
the variable. Run alone (``--only rtl``) on copies of t32's placed DEF:

- the 3,447 registers renamed (``_n`` or ``$not`` before the cell's tag):
  12,587 registers paired, 19 differed, all through one register whose QN
  net had taken a scan output's name (the last flop of a chain);
- the same, on the ECO stage's DEF (after port buffers, routing and
  repair): the same 19, through the same register;
- renamed, and their QN nets renamed as well: 3,924 differed.

So the check pairs such a register by its QN net, which keeps the variable's
name, and takes its polarity from there ("a register goes by its instance or
its output net", ``signoff help logic``). Kept:

- Synthesis stores either polarity (``set_register_policy free``), and its
  script names each register that stores the complement with ``$not``
  before the cell's tag, as in ``u.q[3]$not$_DFF_P_``, from the register
  record (``tools/synth.tcl``).
- A scan chain ends on a register that stores its value and is no
  synchronizer stage, since the chain's last net takes the port's name
  (``flow/scan.tcl``); the synchronizer's stages pair by its name, whatever
  their polarity.
- The equivalence jobs take ``$not`` off their copy of the netlist: the
  checker pairs registers by the names of the synthesis stages, and with the
  new names it found no relation and gave no answer after 21 minutes; without
  them it proved t33's final netlist in 26 seconds (``Makefile``,
  ``scripts/frozen.mk``).

Trials
------

Cells less taps and macros, their area from the LEF sizes of the final DEF,
hold cells as ``make check-counts`` counts them, setup and hold as the
threshold stage reads them at SS and FF (ps)::

    run  change (on the one before)                       cells       um2  hold cells  setup  hold
    r25  the flow of r25                                 87,664  13,286.7         888  +10.0  +4.0
    t32  s3's synthesis, names as before                 84,656  12,959.8          \-     \-    \-  (a)
    t33  $not names, chain ends, Vt side inputs,         84,461  12,962.5       1,366  +10.0  +3.9  (b)
         ECO hold rounds
    t34  histogram macros one tree level earlier,        84,261        \-       1,220  +10.0  +4.0  (c)
         slew repair after hold
    t35  profile macros' gates one level earlier         84,063        \-         954  +10.1  +4.1
    t36  profile macros' gates two levels earlier        83,859  12,899.6         664  +10.0  +4.0  (d)

(a) Cells and area of the ECO stage, which ended at +5.8 / +2.7 ps; the
threshold stage stopped there: setup 5.53 ps after the swaps against the
5.77 ps it came in with, on a path with no swapped cell. (b) Sign-off's
checks alone: ``equiv``, ``structure``, ``crossings``, ``slack`` (setup
+13.4 ps, hold +3.0 ps), ``power`` (113.51 mW), ``rtl`` and ``clocks``
passed, ``electrical`` failed on one pin (below). (c) The routing stage's
first global route left one track over capacity, which our ``global-route``
check fails. (d) The flow of r28. Sign-off's checks alone: ``structure``,
``equiv``, ``crossings``, ``electrical``, ``slack`` (setup +15.7 ps, hold
+1.9 ps), ``power`` (113.45 mW), ``rtl`` and ``clocks`` passed.

What each trial found, and the fix:

- t32, threshold stage: the worst path lost 0.24 ps through the output slew
  of an XOR2 on it. The timer gives a cell's output the worst slew over all
  its input arcs, and the XOR's other input came from a swapped cell. The
  stage now also takes back the swapped cells that drive the other inputs of
  a path's cells (``flow/vt.tcl``).
- t32, ECO: hold ended at 2.7 ps at FF on a port path after the incremental
  route, under the 4 ps margin. The ECO now extracts the new wires and
  repairs and routes again, up to two more rounds, while hold is over 0.5 ps
  under the margin (``flow/eco.tcl``). In t33 to t36 hold ended at 3.9 to
  4.1 ps after the first route, and no further round ran; a run with the
  bound raised to 30 ps took both rounds on t36's database and changed
  nothing.
- t33, hold cells: 1,366 against the goal of 900, 1,025 of them before 622
  macro inputs (``make hold-buffers``): the macros' clocks came 35 ps after
  those of the registers that feed them, and those registers now store the
  polarity that the pins need, with no inverter between. Writes into the
  histogram macros had over 200 ps of setup slack and reads from all macros
  over 500 ps; writes into the profile macros 26 to 58 ps, their gates'
  enables 92 ps. The tree stage now clocks each histogram macro one level
  above the leaf beside it (t34: those macros took 57 hold cells), and each
  profile macro's gate, ICGx4, whose delay is about twice a leaf buffer's
  (60 against 30 ps at SS), two levels above (t35 with one level: 954 hold
  cells; t36: 664) (``flow/cts.tcl``).
- t33, electrical: a delay cell that hold repair on the routing stage put
  before the write data pins of two profile macros drove them at 322 ps
  against the limit of 320 ps at SS. The routing stage and the ECO repair
  slew and load after hold repair, and the threshold stage fails on any pin
  over its slew or load limit, so that the flow stops before sign-off does.
- t34, routing: the first global route overflowed by one track; with the
  profile gates moved (t35, t36) it was clean again. The placement is that
  of t33 in t34 to t36; only the tree stage and those after it differ.

After: r28
----------

r28 gave **SIGNOFF PASS**: 27 checks passed, ``goals`` among them (the
cell count, the cell area and the power), and ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge. Of our own checks eleven passed and one failed: ``lanes``, whose
seeded fault names the register ``capture_valid`` of lane 1 by its cell
name, which synthesis now gives as ``capture_valid$not$_DFF_P_``; the case
could not be planted, and the check failed on it, as a check that cannot run
must. The case now finds the register under either name (commit b0c9650),
and ``make check-lanes-bad`` on r28's layout then found the fault. The run
took 59 minutes from the clone; its final DEF equals t36's byte for byte.

================================== ================ ================ ===============
Figure                             r25              r28              source
================================== ================ ================ ===============
Power at TT, workload (mW)         114.88           113.45           sign-off
Cell area (um2)                    13,287           12,900           sign-off
Cells, macros included             87,672           83,867           ``counts``
Hold cells                         888              664              ``counts``
Setup slack, SS (ps)               +15.9            +15.7            sign-off
Hold slack, FF (ps)                +2.7             +1.9             sign-off
SLVT share                         13.4%            16.1%            ``figures``
Wire (um)                          893,615          878,155          sign-off
Static IR drop, worst rail         2.07%            1.78%            sign-off
Global-route overflow (tracks)     0 / 0 / 0        0 / 0 / 0        ``global-route``
Cells out of synthesis             76,736           73,323           sign-off
================================== ================ ================ ===============

Power by group in r28 (mW; ``make power-breakdown`` on r28's table)::

    group                                  cells  internal switching  leakage    total
    clock tree and gates                    1339      2.95      4.00     0.01     6.96
    registers                              12394     14.10      2.69     0.09    16.88
    combinational: logic                   58826      7.73      9.35     0.10    17.18
    combinational: port buffers              568      0.14      0.29     0.00     0.43
    combinational: scan enable tree          213      0.00      0.00     0.00     0.00
    combinational: slew and load repair      192      0.02      0.14     0.00     0.16
    combinational: setup repair buffers     9514      1.19      6.25     0.04     7.48
    combinational: hold buffers              664      0.05      0.07     0.00     0.12
    combinational: tie cells                 149      0.00      0.00     0.00     0.00
    macros                                     8     63.09      0.10     1.03    64.23
    total                                  83867     89.27     22.90     1.28   113.45

    registers behind a clock gate: 9277 of 12394 (74.9%), through 593 gates

By unit (mW; a cell belongs to the first register, in name order, whose input
cone holds it; clock cells to the unit of most of their registers)::

    unit                  clock registers   logic  macros   total
    u_profile_store        0.07      0.03    0.03   18.51   18.64
    g_hist[0..4].u_hist    0.21      0.59    1.01   45.72   47.53   (five units)
    u_locator              1.17      2.86    2.90    0.00    6.93
    g_slot[0..3].u_slot    3.46      8.33   17.23    0.00   29.00   (four units)
    u_output_row           0.14      0.72    2.81    0.00    3.67
    u_sample_pipe          0.30      1.30    0.15    0.00    1.74
    g_lane[0..3].u_lane    0.98      1.93    0.80    0.00    3.71   (four units)
    u_regfile              0.26      0.46    0.01    0.00    0.72
    u_hist_writer          0.13      0.59    0.06    0.00    0.79
    u_peak_search          0.23      0.05    0.01    0.00    0.29
    rest                   0.01      0.01    0.39    0.00    0.42

The 3,805 fewer cells saved 1.43 mW: the registers 0.53 mW (216 fewer),
the synthesized logic 0.66 mW, the setup repair buffers 0.19 mW and the
hold cells 0.16 mW. The locator fell by 0.91 mW and the slots by 0.42 mW;
the macros are unchanged.

Cells by class in r28 (``make cell-classes``)::

    class                          cells   area_um2
    synthesized logic             58,825    7,168.9
    registers (scan flops)        12,394    4,561.4
    clock gates (RTL and synthesis)  593      167.4
    scan enable tree                 213       36.4
    clock tree                       746      165.3
    hold buffers                     664       52.5   (617 delay cells)
    setup repair buffers           9,514      672.6   (8,149 placement, 1,365 tree)
    slew and load repair             192       25.5
    port buffers                     568       43.0
    tie cells                        150        6.6
    standard cells (no taps)      83,859   12,899.6
    tap cells                      5,805      169.3

Against r25: 2,912 fewer cells of synthesized logic (258 um2), 216 fewer
registers (90 um2), 403 fewer setup repair buffers, 224 fewer hold cells,
and 56 fewer clock tree cells.

Clock figures (``make figures``, r28): core_clk skew 44.9 / 35.3 ps at SS /
FF, insertion 309.0 / 191.9 ps, both within their limits of 80 and 350 ps;
against r25's 27.7 ps and 293.4 ps, the macros and the profile macros'
gates, clocked one and two levels early, are the earliest sinks. The lane
clocks' skew is at most 5.4 / 7.3 ps, insertion at most 152.8 ps at SS;
port registers at most 9.0 ps from the mean arrival (sign-off: 9.3 ps). The
lanes' data-minus-clock spread is at most 38.5 ps at SS on lane 2 (limit
60 ps; r25: 33.7 ps), whose cause was still not looked into. Outline, pins,
pin order and supply straps equal release 1.2's (``footprint``).

Sign-off's worst setup path lies 5.7 ps above the threshold stage's margin
as the flow reads it. Hold keeps 1.9 ps at FF, at a scan link (slot 3's
estimate register ``est[46]``, which stores the complement, to the SI of
slot 0's first product register), against 4 ps in the flow's ECO.

Release run r29
---------------

r29 was ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
commit 6aa3aad, which records r28's figures. It built the same layout (its
final DEF equals r28's byte for byte) and gave **SIGNOFF PASS** under the
release bars: 28 checks passed, ``record`` among them (22 figures equal to
r28's), and ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge. All twelve of our own checks passed,
``lanes`` with its mended case among them. The run took 58 minutes from the
clone. The test command of the README (``.ci/run``) passed in a fresh clone
of commit 7467e87 with an empty HOME: 8 checks passed, in 13 minutes.

Proofs
------

r28's own checks proved the final netlist equal to the RTL
(``equivalence-final``). ``make equivalence-frozen`` on the flow of t36 (the
synthesis of commit 0a1d598) proved the synthesized netlist equal to the
frozen RTL with 1.2's saturation change and the macro gates applied, and to
the RTL itself, both EQUIVALENT. Sign-off's ``rtl`` check proved every
output, macro input, clock and reset and the next state of 12,458 of 12,588
registers; 130 of 39,019 compare points, bits of the slots' step products,
rest on 64 random runs of 20,000 cycles with no difference (r25: 121 of
39,172).

DRC draws of the r28 layout
---------------------------

Sign-off's drc check runs the kit's deck on 92 of the die's 459 windows a
run, drawn by the run's seed. As for the earlier layouts (r16, r22, r27),
r28's layout was drawn again with further seeds, side by side, and the
windows drawn over all runs were counted (r30).

Each draw was ``signoff run signoff/belukha_ec.toml --only drc --seed N
--out DIR -j 2`` on a copy of t36's final layout, whose DEF equals r28's and
r29's byte for byte, three or four at a time beside r28 and r29 and up to
seven after them; a draw took 25 to 35 minutes at two threads.
``scripts/drc_windows.py`` placed each drawn window on the die's 27 x 17
grid, checked that every run read the same layout (by the DEF's checksum)
and counted the union, with the DEF telling the windows with standard cells
from those over the macros or the empty east edge.

Windows of the r28 layout were drawn in 24 runs, r28's own draw and seeds 2
to 24, all clean: no violation beyond the rules that stock blocks break too,
which sign-off does not judge (43,470 to 49,074 markers a draw)::

   union: 340 of 459 windows (74.1%) over 24 runs
   goal 90% needs 414 windows, 74 more
   windows with standard cells: 348, drawn 316 (90.8%)
   windows without a standard cell (over the macros or empty): 111, drawn 24
   never drawn: 119

Windows drawn after each run, in the order above::

   92, 154, 197, 225, 242, 260, 277, 285, 299, 309, 313, 316,
   325, 325, 326, 329, 329, 330, 332, 334, 334, 337, 338, 340

The map, top row first (``#`` drawn, ``.`` never drawn); rows 9 to 16 hold
the macro row, column 26 the east edge with the equalizer's pins::

   16 ##..#.#.#.###..#......##.##
   15 ##..###...###..###....#..##
   14 ##.####.####...##.#..###.##
   13 ##..###...##....##.#..##.##
   12 ##..##....#.#...##....##.##
   11 ###.##...##.....#.....#..##
   10 ##..##....##....#...###..##
    9 ###########.....##.#.##..##
    8 ##.###..######..###..######
    7 ##########################.
    6 ##########################.
    5 ###########################
    4 ##########################.
    3 ##########################.
    2 #########################..
    1 ##########################.
    0 ##########################.

The goal of 90% of the die is missed, as on every layout before (r16:
75.4%, r22: 75.2%, r27: 74.7%): the south band, where the logic is, is
nearly all drawn (316 of the 348 windows with standard cells, 90.8%), while
the windows over the macros are seldom drawn, so further seeds would not
reach the goal in reasonable time. The detailed router found no violation
anywhere on the die, but that is its own check and not the kit's deck.
