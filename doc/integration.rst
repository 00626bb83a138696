Integrating belukha_ec
======================

belukha_ec is a hard block of 263.358 x 166.32 um (43,801.7 um2) in ASAP7,
and the DSP places four of them, one per fiber. It brings its own clock
trees, scan chains and power grid up to M7. Samples come in on the west edge
and leave on the east edge, where the equalizer abuts. The outline has been
fixed since RTL freeze, and the pins since release 1.0. Every figure marked
with a run, such as r34, comes from the current layout and will move when it
is rebuilt.
They are kept in the tables of the last section, *Figures of the current
layout*.

``make views`` writes the hand-off views into ``build/views``:

=============== ==========================================================
View            Files
=============== ==========================================================
abstract        ``belukha_ec.lef``
layout          ``belukha_ec.gds``, with the SRAM macros as empty cells
timing models   ``belukha_ec_ss.lib``, ``belukha_ec_ff.lib``
netlist         ``belukha_ec.v``
parasitics      ``belukha_ec_ss.spef``, ``belukha_ec_ff.spef`` (one
                extraction, as the kit has one set of RC rules, made as
                sign-off extracts)
constraints     ``belukha_ec_func.sdc``, ``belukha_ec_shift.sdc``
=============== ==========================================================

Release 1.3 (the current layout, r34) has the function of release 1.2
(each ``eq_data`` sample saturates to -127..127) and a new layout. Its
outline, pins, pin order and M7 supply straps are those of 1.2, which the
footprint check compares with 1.2's final layout, so the top's floorplan,
pins and grid stay as they are. Its GDS, netlist, parasitics and timing
models are new. Releases 1.1 and 1.2 are rebuilt from commit 0a12d86 (see
the README).

Outline and pins
----------------

========= =================================================== ===== ===========================================
Edge      Ports                                               Layer Order
========= =================================================== ===== ===========================================
West      ``rxl_clkN``, ``rxl_dataN``, ``rxl_markerN``        M4    four lanes over a quarter of the edge each,
                                                                    lane 0 northmost. Within a lane, north to
                                                                    south: marker, data 47 to 24, clock, data
                                                                    23 to 0
North     ``core_clk``, ``tx_data``, ``tx_valid``,            M5    ``core_clk`` at the centre of the edge, the
          ``frame_strobe``, ``core_rst_n``                          others together in its east third, over
                                                                    the logic that takes the transmit tap
East      ``eq_data``, ``eq_valid``                           M4    the south half of the edge, below the macro
                                                                    row, facing the equalizer
South     ``apb_*`` (``apb_clk`` and ``apb_rst_n`` among      M5    \-
          them), ``scan_in``, ``scan_out``, ``scan_en``,
          ``scan_mode``
========= =================================================== ===== ===========================================

Every pin is a 0.024 x 0.084 um shape at the die edge. Coordinates here
count from the block's lower left corner. Each lane clock enters among its
own 49 pins, so a lane's clock and data can be routed to the block as one
bus.

Supplies and the top's grid
---------------------------

======= ================================ ===== ===============================================
Net     Pins                             Layer Position (um)
======= ================================ ===== ===============================================
``VSS`` 16 vertical straps, 0.544 um     M7    x = 3.888 + 16.2 k to 4.432 + 16.2 k, k = 0..15,
                                               y = 2.151 to 164.169
``VDD`` 16 vertical straps, 0.544 um     M7    x = 11.988 + 16.2 k to 12.532 + 16.2 k,
                                               k = 0..15, y = 2.151 to 164.169
======= ================================ ===== ===============================================

The straps follow from the core, which is fixed with the outline, so they do
not move with the layout. The block leaves M8 and M9 empty for the top's
grid. The top must run M8 straps of both nets across the block and drop
M7-M8 vias onto every strap of its net, with M9 above. Inside, the straps
feed M6 straps (a pair every 10.8 um), which feed M3 straps that the M1 and
M2 rails of the rows meet (one for each net every 5.4 um), and M5 straps
every 5.4 um that the macros' M4 rails meet. The current that the top's grid
must carry is in the figures below.

Layers
------

========== ================================================================ =====================
Layer      Use in the block                                                 Open to the top
========== ================================================================ =====================
M1         rails and the cells' own pins                                    no
M2, M3     signals (M2 also rails, M3 also supply straps at 5.4 um)         no
M4         signals, clocks, west and east pins, the macros' pins and rails  no
M5, M6     signals, clocks, supply straps at 5.4 um (M5) and 10.8 um (M6)   no
M7         signals, clocks, the supply pins                                 no
M8, M9     nothing                                                          grid and routing
========== ================================================================ =====================

The abstract obstructs M1 to M7 and the LVT and SLVT implant layers over
the whole outline.

Clocks
------

============== =============== ============================================== ===========================================
Clock          Period, func    Tree                                           The top must
               and shift
============== =============== ============================================== ===========================================
``core_clk``   0.9035 ns,      from the north centre over the whole core,     clock the registers that drive the north
               10 ns           the macros on the register tree                inputs and take the east outputs at the
                                                                              block's mean register arrival
``rxl_clkN``   0.9035 ns,      from its lane's pins over that lane's capture  bring clock and data to the pins inside the
               10 ns           column and elastic buffer                      lane window (below), with no latency to
                                                                              match
``apb_clk``    8 ns, 10 ns     a small tree under the bridge at the south     keep its paths within the 4 ns budgets
                               edge
============== =============== ============================================== ===========================================

The budgets of the north and east ports count from the register that lies
nearest the block's mean ``core_clk`` arrival, not from the pin. A register
of the top whose clock arrives that long after the block's ``core_clk`` pin
(the mean in the clock figures below) sees the budgets below as they stand.
An earlier or later top clock moves slack between setup and hold of
the interface. The Liberty views carry the block's clock latency as clock tree
path arcs, and the SDC views name the reference register, so the top's
timing sees both. Insertion delay and the mean arrival of every clock at SS
and FF are in the figures below.

Inside the block every hold path keeps the ECO's margin of 6 ps at FF in
sign-off (6.04 ps at worst in r34), and setup keeps 10 ps at SS (+10.2 ps):
flat timing at a top has read a block's inner hold 4 to 6 ps worse than the
block alone, so the top should time the block flat, with its netlist and
SPEF, and find that margin there. Paths from the input ports can keep less,
since their budgets count from a reference register that the block's flow
and sign-off pick corner by corner; in r34 none keeps less than 6.04 ps at
FF.

The output pins of the models carry a capacitance, the block's own wire to
the pin, which a timer adds to the load that the top puts on the pin. Read
so, the models' arcs agree with the block's own timing within 0.9 ps (r09).

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 13 13 12 8

   * - Ports
     - Counted from
     - Input, min / max (ps)
     - Output, min / max (ps)
     - Modes
     - Load (fF)
   * - ``rxl_dataN``, ``rxl_markerN``
     - rising ``rxl_clkN`` at its pin
     - 320 / 583.5
     - \-
     - func, shift
     - 4
   * - ``tx_data``, ``tx_valid``, ``frame_strobe``
     - ``core_clk`` at the mean register arrival
     - 0 / 400
     - \-
     - func, shift
     - 4
   * - ``eq_data``, ``eq_valid``
     - ``core_clk`` at the mean register arrival
     - \-
     - 0 / 360
     - func, shift
     - 4
   * - ``apb_*``
     - ``apb_clk`` at the mean register arrival
     - 0 / 4,000
     - 0 / 4,000
     - func, shift
     - 10
   * - ``scan_in``, ``scan_out``
     - the chain's clock at its mean register arrival
     - 0 / 2,500
     - 0 / 2,500
     - shift
     - 10
   * - ``scan_in``, ``scan_out``
     - \-
     - held 0
     - not timed
     - func
     - 10
   * - ``core_rst_n``, ``apb_rst_n``
     - asynchronous
     - \-
     - \-
     - func, shift
     - 4
   * - ``scan_en``, ``scan_mode``
     - static
     - \-
     - \-
     - func, shift
     - 4

Every input is assumed driven by a ``BUFx4_ASAP7_75t_L``. The budgets are
the same in both modes, with every clock at 10 ns in ``shift``. An input
delay is the time from the clock edge to the data at the pin, so the top has
400 ps from its own edge to the north pins. An output delay is the time the
top needs from the pin to its capturing edge, so the equalizer gets 360 ps
with its setup time. Minimum delays of 0 mean that the top's data must not
change at an input before the reference edge, and that the equalizer's hold
requirement must be covered by its own path delay.

The lanes are source-synchronous. Each bit is launched on the falling edge
of its lane clock and must be valid from 320 ps before to 320 ps after the
rising edge, at the block's pins. Any skew between a lane's clock and its
data in the top's routing comes out of that window. Lanes may lie up to two
cycles apart. Inside the block the data and clock delays of a lane are
balanced to a few ps (figures below).

The reset pins are asynchronous. Inside, each reaches its synchronizers
within 900 ps.

Resets
------

============== ======================================= ==================== =====================================================
Pin            Resets                                  Minimum assertion    After release
============== ======================================= ==================== =====================================================
``core_rst_n`` ``core_clk``, every ``rxl_clkN`` and    48 ``core_clk``      lanes align at the second frame strobe (the third
               the bridge's view of the core           cycles (43.4 ns)     when the first comes within about two cycles of the
                                                                            release, rarely the first), and the profile macros
                                                                            clear for 256 cycles
``apb_rst_n``  ``apb_clk``, the APB bridge only        4 ``apb_clk``        the bridge answers every access with
                                                       cycles (32 ns)       ``apb_slverr`` for two more ``apb_clk`` cycles
============== ======================================= ==================== =====================================================

Both pins are active low, and every clock must run while either is asserted,
because every register resets synchronously from its domain's two-stage
synchronizer. The two resets need no order. Either can be asserted or
released first, or both together, and the bench run ``resets`` covers all
three. A core reset drops ``eq_valid`` at the third or fourth ``core_clk``
edge after the pin falls. While the core or the bridge is in reset, the
bridge ends every APB access at once with ``apb_slverr``.

Latency and the frame strobe
----------------------------

Samples reach the east output register 8 ``core_clk`` cycles after they
reach the lane pins, after every reset and at every lane phase. Counted from
the ``core_clk`` edge s that samples ``frame_strobe`` high, the marker word
is on ``eq_data`` after edge s + 8. This holds when the top keeps to the
following:

- ``frame_strobe`` is high for one ``core_clk`` cycle at the start of every
  frame, and frames are at least 16 cycles long.
- Every strobe comes with a marker word on every lane.
- Each lane's marker word reaches the pins (the rising lane clock edge that
  captures it) no earlier than edge s and less than three ``core_clk``
  cycles later.

A lane that misses its marker sets its sticky ``STATUS.align_error`` bit.
The transmit tap sets the origin of the lags. A symbol of ``tx_data`` and a
sample meet at lag L when the sample's index is the symbol's index plus
192 + L (*belukha_ec specification*, History and the lag timeline). A cycle of
extra delay on ``tx_data`` against the lanes therefore moves every echo 24
lags shorter, so the tap's pipeline in the top must be fixed.

Scan
----

============================== =================================== ============================
Pins                           Shift                               Function
============================== =================================== ============================
``scan_en``                    1                                   0
``scan_mode``                  1                                   0
``core_rst_n``, ``apb_rst_n``  1 (released)                        functional
``scan_in[19:0]``              chain inputs                        held 0
``scan_out[19:0]``             chain outputs                       last flop of each chain, not
                                                                   timed
all six clocks                 one 10 ns (100 MHz) shift clock     functional
============================== =================================== ============================

There are 20 chains, stitched by location and then run through one leaf of
their clock tree at a time, none crossing a clock domain:
chains 0 to 3 on ``rxl_clk0`` to ``rxl_clk3``, chain 4 on ``apb_clk`` and
chains 5 to 19 on ``core_clk``. Their lengths are in the figures below. The
kit's scan flop has only a ``QN`` output, so a chain of odd length gives its
input back inverted. ``scan_en`` opens every clock gate. ``scan_mode`` is
not read inside the block and is there for the chip's test controller. The
reset synchronizer stages sit on the chains, so a pattern sets each
domain's reset like any other register, and there is no reset bypass. The
macros are on no chain.

From release 1.3 (r28 on) some registers store the complement of their RTL
variable, where that saves logic: 3,447 of the 12,394, each named with
``$not`` before its cell tag (``g_slot[2].u_slot.adapting$not$_SDFF_PP0_``).
Their ``QN`` nets carry the variables' names and values. A pattern that
loads or reads such a register through the chain handles its complement;
``build/1_synth/registers.tsv`` lists every register with its polarity.

Spare cells
-----------

For changes in metal alone, 31 clusters of ten LVT cells stand on a 30 um
grid over the standard cell area (none over a macro, its pin strip or its
output registers): ``TIELOx1``, ``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1`` and
``XOR2x1``. Cluster K's cells are named ``spare_K_INVx2`` and so on, and its
tie cell ``spare_K_tie``; every input of the cluster is on the tie cell's
net ``spare_K_low``, and the outputs are free. The cells are fixed and
dont_touch in the database, and the final DEF gives their places. A change
takes the inputs that it needs off ``spare_K_low``. There is no spare flop.

SRAM macros and power
---------------------

The eight ``fakeram_256x128`` macros (five history copies, three profile
stores) come from the kit as a LEF, a Liberty view at typical only and no
layout. Timing at SS and FF uses the typical view with the macros' own
delays derated by 10% either way, so every path through a macro is an
estimate. The GDS holds the macros as empty cells, and DRC and LVS took them
as their LEF pins. The real SRAM's layout, timing and power must replace
them in the top.

The specification assumes 6 mW in each macro. Sign-off adds it to the
model's own power on the workload run, and the power and IR figures below
carry the sum. From release 1.3 each of the three profile macros takes the
clock through an ICGx4 of its own, enabled by its chip enable
(``u_profile_store.g_macro[N].u_macro_gate``), and is clocked only in the
cycles that access it; the real SRAM's clock pin then sees a gated clock.

IR drop
-------

The static drop (figures below) is held to 3% a rail. It is computed at TT
and 0.7 V with the power of the bench's workload run, and with each net held
ideal along its 16 M7 strap pins. The drop in the top's M8 and M9 grid and
its vias onto the straps is not in it and adds to it.

Not checked
-----------

- Part of sign-off's comparison of the RTL with the final netlist. In r34 it
  proves every output, every macro input, every register's clock and reset,
  and every other compare point but 124 of 39,019, bits of the slots' step
  products, which rest on 64 random runs of 20,000 cycles that showed no
  difference (r31: 135 of 39,019; r13 left 129 of 39,169).
- The SRAM macros' timing, power and layout (above).
- DRC ran on part of the die's windows, and markers in rules that stock
  blocks break too were not judged (figures below). The kit has no antenna
  rules and no LVS deck, so LVS traced metal to the cells' pins without
  extracting devices.
- Dynamic IR drop, electromigration limits and the top's grid.
- Glitch power, because the activity comes from a simulation without cell
  delays.
- SS and FF parasitics come from one extraction.
- Crossings in mode ``shift``. Sign-off searched mode ``func`` only.
- Test patterns and fault coverage. Only the shift of every chain was
  simulated.
- The block's timing inside the DSP, with the top's clock tree, drivers and
  wires.
- The marker window, the frame length and the lane skew are assumptions that
  the testbench holds. The top must keep them.

Figures of the current layout
-----------------------------

These tables change with every layout. Each names the run that made it.

Pins (r08, and the same in r13, r20, r21, r25, r28, r31 and r34, whose floorplans keep
r08's places), at their centres in um from the lower left corner:

========= ===================================================================
Edge      Positions
========= ===================================================================
West      lane N spans y = 166.32 - 41.58 (N + 1) to 166.32 - 41.58 N at a
          0.849 pitch, with ``rxl_clk0`` to ``rxl_clk3`` at y = 145.12,
          103.55, 61.93 and 20.36
North     ``core_clk`` at x = 131.68, ``core_rst_n`` at 206.99,
          ``frame_strobe`` at 207.08, ``tx_data`` and ``tx_valid`` over
          210.73 to 218.22
East      ``eq_data`` and ``eq_valid`` over y = 44.27 to 78.16
South     ``apb_*`` over x = 147.18 to 199.88, except ``apb_prot`` at 0.78
          to 0.97. ``scan_in`` and ``scan_out`` over 2.17 to 253.36,
          ``scan_en`` at 101.10, ``scan_mode`` at 2.99
========= ===================================================================

Clocks (r34, ps). Skew spans every sink, registers and macro clock pins,
each at the midpoint of its early and late arrival, and insertion is the
latest arrival at any sink with the late derate. The mean is taken over the
registers, as the port budgets' reference register is chosen.

============== ============ ================= ============= ==============
Clock          Sinks        Insertion, SS/FF  Mean, SS/FF   Skew, SS/FF
============== ============ ================= ============= ==============
``core_clk``   10,508 and   300.3 / 181.5     247.5 / 148.6 53.2 / 36.4
               8 macros
``rxl_clk0``   448          140.3 / 84.5      128.0 / 76.7  2.3 / 3.3
``rxl_clk1``   448          142.6 / 85.0      129.9 / 77.1  3.6 / 5.0
``rxl_clk2``   448          165.4 / 100.5     149.9 / 90.1  6.8 / 5.9
``rxl_clk3``   448          125.6 / 76.0      113.5 / 67.7  2.9 / 3.8
``apb_clk``    94           \-                88.9 / 49.9   6.5 / 7.7
============== ============ ================= ============= ==============

The macros take the clock one level of the tree earlier than the registers
beside them, and the profile macros' gates two, so the earliest sink of
``core_clk`` is a macro clock pin. Port registers lie at most 11.0 ps (SS)
and 5.9 ps (FF) from their clock's mean arrival by our figures, and 11.0 ps
(SS) by sign-off's, the farthest on ``core_clk``. A lane's data-minus-clock
delay spreads over at most 30.4 ps (SS) and 17.2 ps (FF), on lane 2, whose
capture flops reach north of its pins; the other lanes stay within 17.8 ps
(SS) (r34).

Scan chains (r34):

============== ================ ================ ===========================
Chains         Clock            Flops per chain  Output
============== ================ ================ ===========================
0 to 3         ``rxl_clkN``     448              as shifted in
4              ``apb_clk``      94               as shifted in
5 to 18        ``core_clk``     701              inverted
19             ``core_clk``     694              as shifted in
============== ================ ================ ===========================

Sign-off (r34):

============================================ =====================================
Figure                                       Value
============================================ =====================================
setup slack, worst (SS, ``func``)            +10.2 ps
hold slack, worst (FF)                       +6.04 ps, a scan link between two
                                             registers of slot 3
port register from mean clock arrival (SS)   11.0 ps, on ``core_clk``
power, workload run (TT)                     113.9 mW
power of the macros, model and 6 mW each     64.2 mW for the eight (the three
                                             profile macros 18.5 mW)
static IR drop, ``VSS`` / ``VDD``            1.89% (13.2 mV) / 1.88% (13.1 mV)
worst IR drop                                ``VSS`` near (186.6, 77.2), ``VDD`` near
                                             (184.9, 75.9), in the south band
DRC windows checked                          92 of 459 (``runs/r31_release13.rst``
                                             for more draws, of r31's layout)
DRC markers not judged                       43,403 in 12 rules
supply current at 0.7 V                      163 mA a net, about 10.2 mA a strap
cells placed                                 84,975 and the eight macros, 310 of
                                             them spare cells
utilization                                  58.2%
============================================ =====================================
