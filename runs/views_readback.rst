Hand-off views read back (draft)
================================

We read the hand-off views of ``build/views`` back against the layout they
were written from, the r07 layout in ``build/final``. The abstract was
compared with the final DEF, and the SS and FF timing models with the
block's own timing on the final layout with its extracted parasitics. The
record also covers the lane checks and report excerpts that ``make
figures`` gained, and the reset paths in mode ``shift``. This is a draft:
the figures will be taken again on the final layout.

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
   abstract: 0 misses

Every pin lies under the whole-layer obstruction of its own layer. The
signal pins are all on the die's edge, and the supply pins are the M7
straps. To see whether a top can still reach them, we placed the abstract in
a small top and routed ten of its pins on all four edges with the layout
tool, and we built an M8 and M9 grid over it. Every net was routed, the
grid dropped 528 via arrays onto the M7 straps, and the router's DRC found
0 violations. A stricter router that refuses a pin covered by an
obstruction of its own layer would need pin cut-outs, which the abstract
writer does not make.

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
without drivers. Checks and trees must agree within 0.5 ps, the arcs
within 2.0 ps, because the model interpolates them in load between table
points at 2.88 and 11.52 fF. Rise and fall are compared separately. Each
model arc of these ports must also exist in the block.

============== =========================== ========= ============== ==============
Group          Ports                       Arcs      Worst, SS (ps) Worst, FF (ps)
============== =========================== ========= ============== ==============
lanes          ``rxl_data*``,              392, 392  0.00, 0.00     0.01, 0.00
               ``rxl_marker*``
north          ``tx_*``, ``frame_strobe``  100, 100  0.00, 0.00     0.00, 0.00
APB inputs     55 inputs                   110, 110  0.04, 0.00     0.01, 0.00
east           ``eq_data``, ``eq_valid``   386, 386  -1.05, -1.36   -0.43, -0.66
APB outputs    ``apb_rdata``, ``ready``,   68, 68    -1.21, -1.48   -0.55, -0.69
               ``slverr``
clock trees    six clocks                  12, 12    0.00, 0.00     0.00, 0.00
============== =========================== ========= ============== ==============

Inputs give setup then hold, outputs and trees late then early, and the
worst is the model less the block. Both corners pass with no miss, 2,136 arcs each.
``apb_prot`` reaches no register and has no arc in the model, as expected.

::

   lanes    rxl_data0[47]    rxl_clk0  setup          rise     -67.93    -67.93    0.00
   lanes    rxl_data0[47]    rxl_clk0  hold           fall     115.04    115.04    0.00
   east     eq_data[191]     core_clk  late_nominal   rise     456.65    456.57   -0.08
   east     eq_data[191]     core_clk  early_nominal  rise     437.39    436.47   -0.92

The models' setup and hold figures include the on-chip derates, but not the
clock uncertainty. Their clock-to-output arcs and clock tree paths are
nominal: the block's derated arrivals at the outputs are exactly 1.05 and
0.95 times the nominal ones. A top must therefore apply its own derates to
the block's cell as to any cell, and its own uncertainty.

What the models leave out:

- every path inside the block, among them the crossings and their bounds,
- the driving cell. Our own figures put a ``BUFx4`` on every input, clock
  ports included, and give ``core_clk`` 221.2 to 245.0 ps at SS at the
  registers, midway between early and late. The model's nominal tree paths
  give 181.6 to 239.6 ps over the registers and macros, and the difference
  at the early end is mostly the driver,
- mode ``shift``: ``scan_in`` has no arc,
- the false path to ``scan_out``. The models carry clock-to-output arcs
  on ``scan_out``, which nothing reads in func, so a top would time them,
- the bound on the reset pins. The block holds ``core_rst_n`` and
  ``apb_rst_n`` to 900 ps without clock latency and with no hold check.
  The models give setup arcs instead, from ``core_rst_n`` to each of the
  six clocks and from ``apb_rst_n`` to ``apb_clk``. The one we looked at,
  ``core_rst_n`` to ``rxl_clk0`` (-41.4 ps at SS), is the data delay plus
  setup less the clock latency, as for any input, so the bound is lost.
  These arcs were not compared.

The macros have typical views only, as in the layout.

Lane figures
------------

``make figures`` gave the same figures as r07, to the digit, and now stops
unless each lane's 48 data inputs and marker reach exactly the 49 flops of
that lane's capture register, on that lane's clock. It also stops on a
clock sink that is on a second clock, or a lane clock sink outside its
lane. Every lane clock has 448 sinks, all on its own lane.

===================================== ============= =============
Figure                                SS (ps)       FF (ps)
===================================== ============= =============
``core_clk`` skew                     23.8          21.0
``core_clk`` insertion                262.6         161.1
lane clock skew, worst lane           6.4           6.6
lane clock insertion, worst lane      157.8         95.8
data minus clock spread, worst lane   3.0           3.0
port registers from the mean, worst   11.0          8.5
===================================== ============= =============

``build/figures/excerpt_ss.txt`` and ``excerpt_ff.txt`` hold the timer's
early and late arrivals at the earliest and latest sink of each clock and
at the capture flops with the smallest and largest data minus clock, for
example at SS::

   rxl_clk0: 448 sinks, latency 140.0 to 146.4 ps, midway between early and late
     g_lane[0].u_lane.g_entry[3].data[29]$_DFF_P_/CLK     (rxl_clk0 ^) r 127.7:152.4 f ---:---
     g_lane[0].u_lane.g_entry[0].data[9]$_DFF_P_/CLK      (rxl_clk0 ^) r 135.0:157.8 f ---:---
   lane 0 max: data minus clock 456.8 to 459.7 ps over 49 inputs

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
Synchronizer                        Clock      Pin to stage  Register       Worst setup,
                                               1, SS / FF    inputs         hold, SS / FF
                                               (ps)                         (ps)
=================================== ========== ============= ============== ==============
``u_core_rst``                      core_clk   601.6 / 741.1 4,390 (35 ENA) 9,221 / 9,546,
                                                                            114.7 / 56.0
``u_apb_bridge.u_core_rst``         apb_clk    553.0 / 693.4 89             9,498 / 9,708,
                                                                            65.9 / 25.4
``u_apb_bridge.u_apb_rst``          apb_clk    826.8 / 862.6 38             9,466 / 9,702,
                                                                            68.9 / 28.2
``g_lane[0..3].u_lane.u_lane_rst``  rxl_clk0-3 690.4 / 786.8 22 each (8     9,621 / 9,781,
                                               worst         ENA)           50.0 / 19.8
=================================== ========== ============= ============== ==============

The paths into the registers' D pins stay timed in ``shift`` although
``scan_en`` selects SI, because the kit's scan flop keeps a setup and hold
arc on D without a condition beside those for ``SE`` low. In ``func`` the
same paths are timed too, the tightest being ``u_core_rst`` to the core
registers at +124.7 ps at SS.

Some comments in the constraints no longer describe the design. They were
left as they are.

======================= ================================================= ===================================================
Where                   Comment now                                       Should read
======================= ================================================= ===================================================
``func.sdc`` line 16    Each domain takes its reset from its own          scan_mode is unread since the reset synchronizers
                        synchronizer, not from the pin.                   lost their bypass, so this constant changes nothing.
``shift.sdc`` line 17   The reset pins drive their domains directly,      scan_mode is unread, so the reset pins reach their
                        past the synchronizers.                           domains through the synchronizers, as in func.
both, line 135          Assertion is asynchronous and release passes two  The pins are asynchronous to every clock, and both
                        synchronizer stages, so there is no hold check.   edges pass two synchronizer stages, so there is no
                                                                          hold check.
``shift.sdc`` line 133  A reset edge must reach its synchronizers within  A reset edge must reach its synchronizers within the
                        a period of the fastest clock they run on.        900 ps of func, although every clock shifts at 10 ns.
both, lines 82 and 83   Each takes an edge of its own clock so that its   core_rst_n takes core_clk and apb_rst_n apb_clk, so
                        paths are timed, and the bound under crossings    that their paths are timed. core_rst_n also reaches
                        replaces the check.                               the synchronizers of apb_clk and the lane clocks, and
                                                                          the bound under crossings replaces every check.
======================= ================================================= ===================================================

Seeded faults
-------------

Each check failed on its seeded fault, and named only that fault::

   MISS pins: rxl_data2[7] shapes differ, DEF [('M4', 0, 47808, 84, 47832)], LEF [('M4', 0, 47760, 84, 47784)]
   MISS north: tx_valid setup rise: model -42.28 ps, block -62.28 ps
   lane 1: the inputs reach 49 flops and the capture register has 49, 1 of them outside it: g_lane[1].u_lane.capture_valid$_DFF_P_
   MISS g_lane[2].u_lane.u_lane_rst to g_lane[2].u_lane.g_entry[0].u_gate.u_icg/ENA: no setup path, as if false-pathed

Not checked
-----------

- The models only at zero slew and at the constraints' loads, and only at
  SS and FF. The other table points, the pin capacitances and the limits
  were not compared.
- The reset and ``scan_out`` arcs of the models, and the minimum period and
  pulse width arcs.
- The GDS, the netlist, the SPEF and the SDC of both modes in the views,
  which are copies or written by the timer and were not read back.
- The abstract has no antenna figures, so a top's antenna check does not
  see the block's pins.
- A strict router on the abstract, as above.
