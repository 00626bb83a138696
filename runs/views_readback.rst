Hand-off views read back
========================

We read the hand-off views of ``build/views`` back against the layout they
were written from, the r09 layout in ``build/final``, which is the same
layout as r08. The figures below come from the reports that ``make
signoff`` wrote in run r09, on commit dcb3c76, after the views were built,
except those of the corrected model check, which ran after it.
The abstract was compared with the final DEF, and the SS and FF timing
models with the block's own timing on the final layout with its extracted
parasitics. The record also covers the lane checks and report excerpts of
``make figures``, and the reset paths in mode ``shift``.

The view check failed in r09. The clock-to-output arcs of the east pins
came out shorter than the block's own timing by up to 11.4 ps at SS. The
fault was in the check, which read the models without the output pins' own
capacitance, and not in the views (see Timing models). Because ``make``
stopped there, the views' seeded faults did not run in r09. The check was
corrected after the run, in commit 242d260, and on the same views and block
timing it passes and still finds both faults. The abstract, the lane
figures and the reset paths passed in r09.

=========================== ==================================================
Target                      What it runs
=========================== ==================================================
``check-views``             abstract against DEF, both models against the block
``check-views-bad``         the same on a LEF with one pin moved and an SS
                            model with one arc changed; must fail on each
``check-lanes-bad``         the lane figures with one lane input captured
                            outside its register; must stop
``check-resets``            reset paths in mode ``shift`` at SS and FF
``check-resets-bad``        the same with one synchronizer false-pathed; must
                            fail on it
=========================== ==================================================

The targets are in ``scripts/handoff.mk``. They read ``build/final`` and
``build/views`` as they are and never start a stage, and they write to
``build/views_check``.

Abstract
--------

All 583 pins (581 signal pins, ``VDD`` and ``VSS``) agree with the DEF in
name, direction, use, layer and shape to the nanometre. The macro is
263.358 x 166.320 um, the DEF's die. The obstructions cover the whole die
on M1 to M7 (and the threshold voltage layers), and nothing of the block,
neither obstruction nor pin, lies on V7, M8, V8 or M9, which are left to
the top's grid as the power grid stage intends.

::

   pins 583 in the LEF, 583 in the DEF, shapes by layer M4 393, M5 188, M7 32
   obstructions LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, SLVTN, SLVTP
   note pins under the M4 obstruction: 393
   note pins under the M5 obstruction: 188
   note pins under the M7 obstruction: 2
   abstract: 0 misses

Every pin lies under the whole-layer obstruction of its own layer. The
signal pins are all on the die's edge, and the supply pins are the M7
straps. On the r07 abstract we placed the block in a small top, routed ten
of its pins on all four edges with the layout tool and built an M8 and M9
grid over it. Every net was routed, the grid dropped 528 via arrays onto
the M7 straps, and the router's DRC found 0 violations. That trial was not
repeated on r09, whose transmit and equalizer pins moved in r08. A stricter
router that refuses a pin covered by an obstruction of its own layer would
need pin cut-outs, which the abstract writer does not make.

Timing models
-------------

The models are written from the func constraints without
``set_driving_cell``, so we timed the block with the same constraints at
the same corner and took, for every port of four interfaces, the figure
that the model should hold:

- setup: data delay from the pin, plus the flop's setup time, less the
  capture clock's early latency,
- hold: the clock's late latency plus the hold time, less the early data
  delay,
- clock to output: launch clock latency, clock to Q and the path to the
  pin, at the load of the constraints (4 fF, 10 fF on APB),
- the clock trees: earliest and latest arrival at any register or macro
  clock pin.

The model is read at zero input and clock slew, as the block is timed
without drivers. Checks and trees must agree within 0.5 ps, and the
clock-to-output arcs within 2.0 ps to leave room for interpolation in load
between table points. Rise and fall are compared separately. Each model arc
of these ports must also exist in the block.

============== =========================== ========= ============== ==============
Group          Ports                       Arcs      Worst, SS (ps) Worst, FF (ps)
============== =========================== ========= ============== ==============
lanes          ``rxl_data*``,              392, 392  0.01, 0.00     0.01, 0.00
               ``rxl_marker*``
north          ``tx_*``, ``frame_strobe``  100, 100  0.00, 0.00     0.00, 0.00
APB inputs     55 inputs                   110, 110  0.01, 0.00     -0.01, 0.00
east           ``eq_data``, ``eq_valid``   386, 386  -11.17, -11.40 -5.47, -5.64
APB outputs    ``apb_rdata``, ``ready``,   68, 68    -0.99, -1.19   -0.43, -0.50
               ``slverr``
clock trees    six clocks                  12, 12    0.00, 0.00     0.00, 0.00
============== =========================== ========= ============== ==============

Inputs give setup then hold, outputs and trees late then early, and the
worst is the model less the block. In r09 every input check and clock
tree arc agreed at both corners. The east outputs missed on 707 of their
772 arcs at SS (186 of the 193 pins) and on 660 at FF (166 pins), every
time with the model's delay shorter than the block's. ``apb_prot`` reaches no register
and has no arc in the model, as expected.

::

   east     early_nominal    386    -11.40  eq_data[129] rise
   east     late_nominal     386    -11.17  eq_data[129] rise
   MISS east: eq_data[129] late_nominal rise: model 321.05 ps, block 332.22 ps
   model ss: 2136 arcs, 707 misses
   model ff: 2136 arcs, 660 misses

The models were right and the check was not. The writer gives each output
pin a ``capacitance`` equal to the block's own net on that pin in the SPEF
(4.07 fF on ``eq_data[129]``, 0.49 to 4.07 fF over the east pins, 0.17 to
0.39 fF on APB), and starts the pin's delay tables at that value. A timer
counts the capacitance of every pin on a net, the driver's included, so a
top reads the tables at its own load plus the pin's capacitance. The check
read them at the constraints' load alone, which left out the block's own
wire. The same offset on the short APB nets is what kept those pins near
-1.2 ps, inside the tolerance.

The check now adds the pin's capacitance to the load. ``make check-views
check-views-bad``, run again after r09 on the same views and the same block
timing, gave these worst differences on the outputs (ps, late then early):

=============== ================ ================ ================ ================
Outputs         r09, SS          r09, FF          corrected, SS    corrected, FF
=============== ================ ================ ================ ================
east            -11.17, -11.40   -5.47, -5.64     0.88, -0.29      0.45, -0.19
APB             -0.99, -1.19     -0.43, -0.50     0.12, -0.20      0.09, -0.08
misses          707              660              0                0
=============== ================ ================ ================ ================

The inputs and clock trees gave the same figures as in r09.

The models' setup and hold figures include the on-chip derates, but not the
clock uncertainty. Their clock-to-output arcs and clock tree paths are
nominal, and the block's derated arrivals at the outputs are 1.05 and 0.95
times the nominal ones, within 0.0001. A top must therefore apply its own
derates to the block's cell as to any cell, and its own uncertainty.

What the models leave out:

- every path inside the block, among them the crossings and their bounds,
- the driving cell. Our own figures put a ``BUFx4`` on every input, clock
  ports included, and give ``core_clk`` 220.3 to 257.9 ps at SS at the
  registers, midway between early and late (129.1 to 160.7 ps at FF). The
  model's nominal tree paths on the rising edge give 182.0 to 234.5 ps at
  SS over the registers and macros (112.4 to 151.8 ps at FF). The two
  differ by the driver and by the sinks they cover, and the difference was
  not split further,
- mode ``shift``: ``scan_in`` has no arc,
- the false path to ``scan_out``. The models carry clock-to-output arcs
  on ``scan_out``, which nothing reads in func, so a top would time them,
- the bound on the reset pins. The block holds ``core_rst_n`` and
  ``apb_rst_n`` to 900 ps without clock latency and with no hold check.
  The models give setup arcs instead, from ``core_rst_n`` to each of the
  six clocks and from ``apb_rst_n`` to ``apb_clk`` (``core_rst_n`` to
  ``rxl_clk0`` is +23.3 ps at SS). On r07 we traced one of them to the data
  delay plus setup less the clock latency, as for any input, so the bound
  is lost. These arcs were not compared.

The macros have typical views only, as in the layout.

Lane figures
------------

``make figures`` gave the same figures as r08 (*Integrating belukha_ec*,
Figures of the current layout), to the digit. It stops unless each lane's
48 data inputs and marker reach exactly the 49 flops of that lane's
capture register, on that lane's clock. It also stops on a clock sink that
is on a second clock, or a lane clock sink outside its lane. Every lane
clock has 448 sinks, all on its own lane.

===================================== ============= =============
Figure                                SS (ps)       FF (ps)
===================================== ============= =============
``core_clk`` skew                     37.6          31.7
``core_clk`` insertion                278.1         172.7
lane clock skew, worst lane           7.1           7.1
lane clock insertion, worst lane      161.5         95.9
data minus clock spread, worst lane   6.6           3.9
port registers from the mean, worst   27.8          23.8
===================================== ============= =============

``build/figures/excerpt_ss.txt`` and ``excerpt_ff.txt`` hold the timer's
early and late arrivals at the earliest and latest sink of each clock and
at the capture flops with the smallest and largest data minus clock, for
example at SS::

   rxl_clk0: 448 sinks, latency 142.4 to 149.6 ps, midway between early and late
     g_lane[0].u_lane.g_entry[0].data[38]$_DFF_P_/CLK     (rxl_clk0 ^) r 129.8:155.0 f ---:---
     g_lane[0].u_lane.g_entry[2].data[20]$_DFF_P_/CLK     (rxl_clk0 ^) r 137.6:161.5 f ---:---
   lane 0 max: data minus clock 457.2 to 459.0 ps over 49 inputs

Resets in mode shift
--------------------

The reset synchronizers have no test bypass, and ``scan_mode`` is unread.
In ``shift`` the two reset pins reach only the first stages of their seven
synchronizers, under the 900 ps bound and with hold off, as in ``func``.
Each second stage then reaches its domain's registers, and every one of
those paths is checked for setup and hold on the synchronizer's own clock.
None is unconstrained or false-pathed. The reset pins' hold is off by the
constraints' intent.

=================================== ========== ============= ============== ==============
Synchronizer                        Clock      Bound slack,  Register       Worst setup,
                                               pin to stage  inputs         hold, SS / FF
                                               1, SS / FF                   (ps)
                                               (ps)
=================================== ========== ============= ============== ==============
``u_core_rst``                      core_clk   741.6 / 796.9 4,390 (35 ENA) 9,235 / 9,570,
                                                                            57.6 / 23.1
``u_apb_bridge.u_core_rst``         apb_clk    757.9 / 813.2 89             9,552 / 9,747,
                                                                            49.2 / 18.9
``u_apb_bridge.u_apb_rst``          apb_clk    831.9 / 864.9 38             9,563 / 9,752,
                                                                            46.6 / 17.3
``g_lane[0..3].u_lane.u_lane_rst``  rxl_clk0-3 733.0 / 798.4 22 each (8     9,565 / 9,749,
                                               worst         ENA)           49.9 / 19.8
=================================== ========== ============= ============== ==============

The paths into the registers' D pins stay timed in ``shift`` although
``scan_en`` selects SI, because the kit's scan flop keeps a setup and hold
arc on D without a condition beside those for ``SE`` low.

The constraints' comments on the resets and ``scan_mode``, which in r07
still described the removed bypass, were corrected before this run and now
match the design.

Seeded faults
-------------

In r09 the lane and reset checks failed on their seeded faults and named
only those faults::

   lane 1: the inputs reach 49 flops and the capture register has 49, 1 of them outside it: g_lane[1].u_lane.capture_valid$_DFF_P_
   MISS g_lane[2].u_lane.u_lane_rst to g_lane[2].u_lane.g_entry[0].u_gate.u_icg/ENA: no setup path, as if false-pathed

The reset check gave 21 misses, all on lane 2's synchronizer. The views'
faults did not run in r09. With the corrected check, run after r09 on the
r09 views, each of them was found alone::

   MISS pins: rxl_data2[7] shapes differ, DEF [('M4', 0, 47808, 84, 47832)], LEF [('M4', 0, 47760, 84, 47784)]
   MISS north: tx_valid setup rise: model -16.30 ps, block -36.30 ps

Not checked
-----------

- The models only at zero slew and at the constraints' loads, and only at
  SS and FF. The other table points, the input pin capacitances and the
  limits were not compared.
- The corrected model check and the views' seeded faults within a whole
  sign-off run. Both ran only on their own after r09.
- The reset and ``scan_out`` arcs of the models, and the minimum period and
  pulse width arcs.
- The timing of the reset paths in ``func``, which was taken on r07 only.
- The GDS, the netlist, the SPEF and the SDC of both modes in the views,
  which are copies or written by the timer and were not read back.
- The abstract has no antenna figures, so a top's antenna check does not
  see the block's pins.
- The routing trial on the abstract, which ran on r07's pins only, and a
  strict router on the abstract, as above.
