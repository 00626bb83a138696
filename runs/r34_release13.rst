Release 1.3: the APB bridge's answer in its own reset, laid out anew, clock figures over every sink (r34, r35)
================================================================================================================

r31 and the release run r32 signed release 1.3 off (``r31_release13.rst``).
Two faults were then found in what had been signed off. The APB bridge ended
every transfer whose setup phase fell in its own reset OKAY and dropped it,
and a transfer left waiting for the core when that reset came ended OKAY
too. And the clock figures left the macro clock pins out of the skew and
insertion of ``core_clk``. This record gives the repair and its test, the
layout built for it, the clock figures over every sink, and the figures of
the whole sign-off r34 and of the release run r35.

Runs named here:

- *t41* to *t49*: trials, each a ``make figures`` in the working copy with
  the changes of its row, judged on the flow's reports.
- *r34*: ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh clone of
  commit 2f09cb8 (the flow of t49).
- *r35*: ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
  the commit that records r34.

The bridge
----------

The bridge's registers reset from its own two-stage synchronizer on
``apb_clk``. While that synchronizer's output was low, the reset branch held
``apb_ready`` high and ``apb_slverr`` low whatever the bus did, and the
bridge passed nothing on. So from the third ``apb_clk`` edge after
``apb_rst_n`` fell to the second edge after it rose, every access completed
in its first access cycle with an OKAY response and changed nothing. A
transfer still waiting for the core when the reset took hold ended the same
way, with ``apb_rdata`` zero. An APB completer that ends a transfer with
``apb_ready`` high and ``apb_slverr`` low has accepted it, and the
requirements allow no port to accept a transfer while the logic behind it
is in reset.

The reset branch now answers with ``apb_slverr`` every transfer that is
about to end: ``apb_slverr <= apb_sel & (~apb_enable | ~apb_ready)`` in
place of ``apb_slverr <= 1'b0`` (commit 3aaec95). A setup phase then ends
in its first access cycle with ``apb_slverr``, a transfer left waiting ends
with it at the first edge of the reset, and the idle bus keeps
``apb_slverr`` low. The request fields still load at a setup phase in the
bridge's reset, while ``req`` stays low. The register file takes them within
five core cycles of ``req`` rising, well inside the ``apb_clk`` cycle before
they can load again, so this changes nothing that a test can see; the
comment in the RTL says so now. No other port or handshake of the block
answers from a reset branch.

The bench's ``resets`` run gained a master that drives the bus through
``apb_rst_n`` and a check of each transfer against the bridge's reset
window: an access whose setup phase falls in the window must end in its
first access cycle with ``apb_slverr`` and change nothing (read back), a
transfer waiting at the window's first edge must end with ``apb_slverr``,
and every other access must be served with the right data. It covers
writes and reads at the first and second edge after the rise, at the third
and sixth edge after the fall, and a sweep of setup phases from eight edges
before the fall to five after the rise. The run's old expectation, an OKAY
end in the first two cycles after the rise, went.

On the old bridge the run ended ``BENCH FAIL (20 errors)``, among them::

    write of 0x0024 with its setup phase at edge 1 after apb_rst_n rose: slverr 0 after 1
      access cycles, expected slverr after 1 while the bridge is in reset
    read of 0x0014 with its setup phase at edge 1 after apb_rst_n fell ended OKAY with
      0x00000000 after 3 access cycles, though the bridge's reset came while it waited

On the repaired bridge every run of the bench passes (all twelve in about
19 s). ``make equivalence-frozen`` takes the repair as the third change on
the frozen RTL, and both its proofs end equivalent.

The layout
----------

A new netlist gives a new placement, and the flow of r31 laid the repair's
netlist out with 988 hold cells, over the goal of 900, while its routing
stage's first global route left five M4 edges one track over capacity
(t41). The trials:

- t41, hold: the routing stage repaired hold to 0 on global routes, and
  479 of the 1,027 ends that the hold cells padded met the ECO's margin on
  the extracted wires without them (``make hold-buffers``). Most of them
  were macro inputs: 391 hold cells on 441 macro ends, of which 77 failed
  without them. The routing stage now repairs hold only below -10 ps, as the
  tree stage does, and the ECO repairs the rest to 6 ps on the extracted
  wires (t44: 923 hold cells inserted, against 1,055).
- t41, the macros' clocks: the clocks of ``hist4`` and ``prof2`` came 21
  and 13 ps after the earliest register that drives their inputs, because
  those registers hang on other branches behind clock gates. In t42 the tree
  stage moved each macro's buffer or gate up the tree while hold at its
  inputs was under 10 ps; two histogram macros went two levels up and the
  skew of ``core_clk`` with the macro pins came to 86.8 ps at SS, over 80.
  t43 bounded the moves by the skew, and the routing stage then found 425
  ends under hold at FF on its global routes and padded them with 695 cells.
  Not kept: the macros stay one and two levels earlier, by place in the
  tree.
- t44 to t47, routing: every edge left over capacity lay on M4 along
  y = 13 um, in a row under an M6 strap pair whose via pads take M4 tracks,
  and each held the trunk ``clknet_3_1__f_core_clk``, which ran 17 um on M4
  there. Padding the cells near those edges before repair as after it took
  the first route from 5 tracks to 2 (t45); widening the cells padded twice
  (t46) and giving the router its full 100 rounds (t47, it stopped at the
  sixth all the same) did not clear it. t48 routes the clock trunks, the
  tree nets that drive only buffers, on M5 to M7 (152 nets), and the routes
  came out clean.
- t44, threshold stage: it stopped on hold at FF 0.9 fs below what it came
  in with. It now allows 0.01 ps of the timer's rounding.

Cells less taps and macros, hold cells as ``make check-counts`` counts them,
setup and hold as the threshold stage reads them at SS and FF on sign-off's
parasitics (ps), and the overflow of the routing stage's first route, its
route after repair and the ECO's route::

    run  change (on the one before unless said)            cells  hold cells  setup  hold  overflow
    r31  the flow of r31, the old bridge                  84,497         766  +10.1  +5.7  0 / 0 / 0
    t41  the flow of r31, the repaired bridge             85,119         988     \-  +5.9  5 / \- / \-
    t42  t41, macro clocks moved up by hold at their          \-          \-     \-    \-  \-
         inputs (skew 86.8 ps at SS)
    t43  t42 with the moves bounded by the skew               \-          \-     \-    \-  \- / 3 / \-
    t44  t41, hold on global routes only below -10 ps         \-          \-     \-    \-  5 / 4 / \-
    t45  t44, the first route padded                          \-          \-     \-    \-  2 / 3 / \-
    t46  t45, cells padded twice take four sites              \-          \-     \-    \-  5 / 5 / \-
    t47  t45, the router's full rounds                        \-          \-     \-    \-  2 / 3 / \-
    t48  t47, clock trunks on M5 to M7                    84,975         843  +10.1  +6.0  0 / 0 / 0
    t49  t48 without the router's full rounds             84,975         843  +10.1  +6.0  0 / 0 / 0

t41's hold is that of ``make hold-buffers`` on its final layout, and its
first route's overflow that of t44, whose routing stage is the same up to
that route. t49's final DEF equals t48's byte for byte, and r34's equals
t49's. t43 and t45 to t47 were stopped once their routes had failed.

Clock figures over every sink
-----------------------------

``make figures`` took the skew and insertion of each clock over its
registers alone. It now takes every sink, the eight macro clock pins among
them, and the mean (the reference of the port budgets, as sign-off chooses
it) still over the registers. On r31's layout that reads a ``core_clk``
skew of 39.1 / 34.6 ps at SS / FF, against 27.1 / 24.8 ps over the
registers, with insertion unchanged at 270.4 / 168.7 ps: the macros take
the clock before the registers, at 213.0 ps (``prof2``) against the
registers' 225.1 ps at the earliest, at SS. On r34's layout the figures are
53.2 / 36.4 ps and 300.3 / 181.5 ps, within 80 and 350 ps.

After: r34
----------

r34 gave **SIGNOFF PASS**: 27 checks passed, ``goals`` among them, and
``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` had nothing to judge. All twelve of our own checks passed. Its
final DEF equals t49's byte for byte. The run took 47 minutes from the
clone. Synthesis gave 73,202 cells, which sign-off's size check holds to
75,000, 1.5 times the planned 50,000.

================================== ================ ================ ===============
Figure                             r31              r34              source
================================== ================ ================ ===============
Power at TT, workload (mW)         113.65           113.89           sign-off
Cell area (um2)                    12,969           13,026           sign-off
Cells, macros included             84,505           84,983           ``counts``
Hold cells                         766              843              ``counts``
Setup slack, SS (ps)               +10.2            +10.2            sign-off
Hold slack, FF (ps)                +4.1             +6.04            sign-off
SLVT share                         14.5%            16.2%            ``figures``
Wire (um)                          881,745          878,244          sign-off
Static IR drop, worst rail         1.70%            1.89%            sign-off
core_clk skew, SS / FF (ps)        39.1 / 34.6      53.2 / 36.4      ``figures``
core_clk insertion, SS / FF (ps)   270.4 / 168.7    300.3 / 181.5    ``figures``
Lane spread, worst, SS (ps)        36.1             30.4             ``figures``
Port register from mean, SS (ps)   9.7              11.0             sign-off
Global-route overflow (tracks)     0 / 0 / 0        0 / 0 / 0        ``global-route``
Cells out of synthesis             73,323           73,202           sign-off
Starting utilization               53.0%            53.0%            floorplan
================================== ================ ================ ===============

The skew spans every sink, macros included. r31's is read on its layout as commit ef9a4b5, whose
flow is r31's, built it again. Hold at FF keeps 6.04 ps at its worst end, a scan link from slot 3's
``est[57]`` to ``est[58]``, and no port path keeps less, where r31's
``scan_in`` paths kept 4.1 ps. The threshold stage read +10.09 / +6.04 ps
on the same parasitics. The rest of the RTL check's compare points but 124
of 39,019 are proved, and those rest on 64 random runs that showed no
difference.

Power by group in r34 (mW; ``make power-breakdown`` on r34's table)::

    group                                  cells  internal switching  leakage    total
    clock tree and gates                    1389      3.06      4.02     0.01     7.09
    registers                              12394     14.29      2.54     0.10    16.94
    combinational: logic                   58861      7.70      9.14     0.11    16.95
    combinational: port buffers              569      0.13      0.27     0.00     0.40
    combinational: scan enable tree          215      0.00      0.00     0.00     0.00
    combinational: slew and load repair      168      0.02      0.09     0.00     0.11
    combinational: setup repair buffers    10077      1.38      6.65     0.04     8.07
    combinational: hold buffers              843      0.06      0.08     0.00     0.14
    combinational: spare cells               310      0.00      0.00     0.00     0.00
    combinational: tie cells                 149      0.00      0.00     0.00     0.00
    macros                                     8     63.09      0.08     1.03    64.21
    total                                  84983     89.74     22.86     1.29   113.89

Against r31 the 0.24 mW more are mostly the setup repair buffers (538 more,
0.52 mW); the clock tree has 91 cells fewer.

The hold cells of r34 by the ends they pad (``make hold-buffers`` on t49's
layout, which equals r34's), with the stage that put them in::

    class            ends  buffers  fail without  cts  route  eco
    macro inputs      402      288            96   74      4  210
    scan links        343      356            80   29     18  309
    scan_in            17       24            13   11      3   10
    core_clk ports     49       61            49   47      7    7
    core branches     134      114             9    1      1  112

In t41 the routing stage had put 217 hold cells before macro inputs and 107
on scan links; it now puts 33 in all.

Not run on r34's layout: further DRC draws (sign-off checks 92 of the 459
windows, all clean; r31's 24 draws covered 73.9%). ``make
equivalence-frozen`` ran on commit 2f09cb8 (both proofs equivalent); its
seeded fault (``make equivalence-frozen-bad``, about 15 minutes) was not run
again.

Release run r35
---------------

r35 was ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone of
commit a915386, which records r34. It built the same layout (its final DEF
equals r34's byte for byte) and gave **SIGNOFF PASS** under the release
bars: 28 checks passed, ``record`` among them (22 figures equal to r34's),
and ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge. All twelve of our own checks passed. The
run took 55 minutes from the clone. The test command of the README
(``.ci/run``) passed in a fresh clone of commit 2c9a9c9, which records r35,
with an empty HOME: 8 checks passed, in 12 minutes.
