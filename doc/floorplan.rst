Floorplan and clocking
======================

The block is one flat level in ASAP7. Its floorplan follows the data flow:
samples enter on the west edge and leave on the east edge, the transmit tap
and the core clock come in from the north, and the APB and scan ports sit on
the south edge. The eight macros form one row along the north edge, and the
band below them carries the sample path and the slot datapaths.

Die
---

The core is sized from the synthesized netlist for 54% starting utilization
with the macros counted, as a 1.6:1 rectangle lying west to east. For the
netlist of run r03 (81,059 cells, 22,908 um2 with the macros) that gives a
core of 261.85 x 162.00 um, with a 2.16 um margin to the die. Rows come in
multiples of eight (2.16 um), so the core's north edge, where the macros
stand, lies on the 48 nm grid of M4 and their pins stay on track.

Macro row
---------

::

   north: tx_*, frame_strobe, core_clk (centre), core_rst_n
   +-----+-----+-------+-----+-----+-------+-----+-----+-------+-----+-----+-------+-----+------+
   |     |prof0|locator|prof1|prof2|locator|hist4|hist0| slots |hist1|hist2| slots |hist3|      |
   |lanes| MY  |column | R0  | MY  |column | R0  | MY  | 0, 1  | R0  | MY  | 2, 3  | R0  |output|
   |     +-----+-------+-----+-----+-------+-----+-----+-------+-----+-----+-------+-----+ row  |
   |     |      south band: sample pipe, locator array, slot datapaths, estimates           |      |
   +-----+-----------------------------------------------------------------------------------+------+
   south: apb_*, scan_*

Each macro is 16.72 x 84 um with all its pins on one long edge on M4. R0 puts
the pins on the west edge and MY on the east edge, so every logic column
between two macros gets the pins of both, and the pinless backs of
neighbouring macros abut. The free width is shared out as one strip for the
lanes in the west, one for the output row in the east, and four columns of
four thirds of a strip each. The macros are placed FIRM, flush with the
core's north edge. ``flow/floorplan.tcl`` finds them by master and name and
stops if the netlist holds a macro that the row does not expect.

The slots sit in the east half so that their estimates, 4 x 24 values of 11
bits, travel less than 100 um to the output row. Those 1,056 bits and the
192 sample bits meet in the east register row, which is the block's main
congestion risk.

Pins
----

========= ========================================================================
Edge      Pins
========= ========================================================================
West      four lanes over a quarter of the edge each, lane 0 northmost; within a
          lane, north to south: marker, data 47..24, clock, data 23..0, so the
          lane clock enters among its own 49 pins (M4)
North     ``core_clk`` at the centre (M5), ``tx_*``, ``frame_strobe``,
          ``core_rst_n``
East      ``eq_data``, ``eq_valid``
South     ``apb_*``, ``scan_*``
========= ========================================================================

Power grid
----------

M1 and M2 carry the rails, M5 and M6 straps at a 5.4 um pitch, and M7 straps
every 16.2 um for each net; the M7 straps are the block's supply pins, and M8
and M9 stay free for the top's grid. The macros' M4 rails meet the M5 straps.
The vias between M6 and M7 use a 78 nm cut pitch, because the stock arrays
put the cuts 34 nm apart against the 45 nm rule.

With 6 mW in each macro the drop budget is 3% of 0.63 V, about 19 mV per
rail. A macro's current reaches an M7 strap within 8 um, so most of the drop
is in the cells' own rails and the M5/M6 mesh.

Clocks
------

``core_clk`` enters at the north edge centre and its tree spans the core.
The SRAM clock pins hang on the register tree rather than on a macro tree of
their own. Sign-off holds every register on a port path to within 45 ps (5%
of the period) of the clock's mean arrival, and the north input registers
and the east output row lie at opposite ends of the die, so the tree is
balanced to bring both near its mean rather than near its root.

Each lane clock enters on the west edge among its own 49 pins and drives a
small tree over that lane's capture register and elastic buffer, about 450
flops next to the pins. The capture flops stand in a column along their pins.
With data valid 320 ps either side of the edge, setup slack is about
320 - (d - L) - 55 ps and hold slack about 320 + (d - L) - 20 ps, where d is
the pin-to-flop data delay and L the clock insertion, so d is balanced
against L and the spread of d - L over the 49 inputs is held to 60 ps.

``apb_clk`` runs at 125 MHz and has a small tree under the bridge at the
south edge.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the rails and the
cells' own pins, and M8 and M9 are left to the top.

Scan
----

Every flop becomes a scan flop after the floorplan, and the chains are
stitched by location after global placement: 20 chains, one for each lane
clock (448 flops), one for ``apb_clk`` (94) and 15 for ``core_clk`` (729 or
726), none crossing a clock domain. ``scan_en`` gets a buffer tree.
