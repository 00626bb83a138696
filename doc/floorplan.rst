Floorplan and clocking
======================

The block is one flat level in ASAP7. Its floorplan follows the data flow:
samples enter on the west edge and leave on the east edge, the transmit tap
and the core clock come in from the north, and the APB and scan ports sit on
the south edge. The eight macros form one row along the north edge, and the
band below them carries the sample path and the slot datapaths.

.. image:: layout.png
   :width: 480

The picture is drawn from the final layout by ``scripts/layout_picture.py``
whenever the layout is rebuilt: macros in blue, placed cells in grey and the
signal routing in orange.

Die
---

The outline has been fixed since RTL freeze. The netlist of the freeze
(22,661 um2 with the macros) at 54% starting utilization, as a 1.6:1
rectangle lying west to east, gave a core of 600 rows of 4,797 sites (259.04
x 162.00 um). With a 2.16 um margin the die is 263.358 x 166.32 um.
``flow/floorplan.tcl`` gives the core as those rows and sites, so a new
netlist changes only the starting utilization, and the floorplan check holds
that within two points of 54% and the die to the outline. The netlist of r34
(22,235.9 um2) starts at 53.0%, under the 54% that the requirements set,
because the outline and the pins stay as they were frozen, so that the block
drops into the top unchanged. The row count is a multiple of eight (2.16
um), so the core's north edge, where the macros stand, lies on the 48 nm
grid of M4 and their pins stay on track.

Macro row
---------

::

   north:                                   core_clk         tx_*, frame_strobe, core_rst_n
   +-----+-----+------+-----+-----+------+-----+-----+------+-----+-----+-------+-----+------+
   |     |prof0|      |prof1|prof2|      |hist4|hist0|      |hist1|hist2|history|hist3|      |
   |lanes| MY  |column| R0  | MY  |column| R0  | MY  |column| R0  | MY  |writer | R0  |      |
   |     +-----+------+-----+-----+------+-----+-----+------+-----+-----+-------+-----+------+
   |     |      south band: sample pipe, locator array, slot datapaths               |output|
   |     |                                                                           | row  | east: eq_*
   +-----+---------------------------------------------------------------------------+------+
   south: apb_*, scan_*

Each macro is 16.72 x 84 um with all its pins on one long edge on M4. R0 puts
the pins on the west edge and MY on the east edge, so every logic column
between two macros gets the pins of both, and the pinless backs of
neighbouring macros abut. The free width is shared out as one strip for the
lanes in the west, one in the east, and four columns of four thirds of a
strip each (23.0 um). The macros are placed FIRM, flush with the core's
north edge, so the band below them is 78 um high. ``flow/floorplan.tcl``
finds them by master and name and stops if the netlist holds a macro that
the row does not expect.

The slots' estimates, 4 x 24 values of 11 bits, and the 192 sample bits meet
in the output row, whose registers drive the east pins. Those 1,248 bits are
the block's main congestion risk. The output row is therefore held in the
east strip below the macros, next to its pins (see Placement).

Pins
----

========= ========================================================================
Edge      Pins
========= ========================================================================
West      four lanes over a quarter of the edge each, lane 0 northmost. Within a
          lane, north to south: marker, data 47..24, clock, data 23..0, so the
          lane clock enters among its own 49 pins (M4)
North     ``core_clk`` at the centre (M5). ``tx_*``, ``frame_strobe`` and
          ``core_rst_n`` over the column between ``hist2`` and ``hist3`` (M5)
East      ``eq_data``, ``eq_valid`` along the south band, below the macros (M4)
South     ``apb_*``, ``scan_*`` (M5)
========= ========================================================================

The transmit tap feeds the history writer, which stands in the column
between ``hist2`` and ``hist3``, so its pins sit above that column and its
wires run straight down it rather than along the narrow margin above the
macro row. The equalizer's pins face the output row. Up to release 1.2 each
chain's scan pins were placed below the chain's own first and last flop.
From release 1.3 the floorplan places every signal pin where release 1.2 has
it (``flow/pins.tcl``, written from 1.2's final DEF), scan pins included, and
the core's chains, sliced from west to east, end near their pins; placed
anew, the pins would take another order with every netlist.

Placement
---------

Two kinds of register are held by regions. The output row's 193 registers
stand over the east strip below the macros (x 247.68 to 261.20 um), where
the estimate buses and the sample path meet next to the equalizer's pins;
before r08 the placer put them in the middle of the south band, where those
buses crossed the slots' own wiring. Each macro's read registers (128 for a
profile macro, 98 for a history copy) stand in the 6 um just beyond its pin
strip, along the macro's height. Left free, the placer drew them towards the
logic that reads them, up to 77 um from their pins, and the read words then
crossed the macro row on M6, the only horizontal layer over the macros.
Other cells may share both kinds of region.

Global placement aims at a density of 0.5, under the 0.65 the placer would
take, because the slots' datapaths fill the south band and its horizontal
tracks run short first. It also looks at global routes as it goes and swells
the cells where they crowd, until the routes ask for at most 80% of the
routing capacity: the band's horizontal tracks run short while the vertical
layers are half used, and the clock trees and repair still add cells. Trial
global routes then judge the placement with a reserve of 30% of each layer,
five points over the routing stage's, for the clock trees and repair buffers
still to come. Every cell within 10 um of an edge over that capacity keeps
two free sites on each side, and placement goes on from where it stands,
until a trial route is clean or for at most six rounds. A padded cell near
an edge that is still over capacity in the next round keeps four sites on
each side. The tracks over capacity in each round are in the run records.

Soft blockages keep global placement out of the 3 um beside each macro's pin
edge, where the pins' own M4 wires take most of the tracks. Repair and
legalization may still put buffers and registers there, at the pins.

Global routing weighs capacity only, not slack: in this band timing-driven
routing left two to three times the edges over capacity (``runs/r10``). The
routing stage's global route must end with no track over the 25% reserve
before repair, after it and in the ECO's incremental route, and our own
check fails the layout otherwise. The count moves with the placement: on
four other placement seeds the r13 flow left 0, 0, 0 and 2 tracks.

The final layout's utilization is given with its run in the integration
notes (*Integrating belukha_ec*, Figures of the current layout).

Power grid
----------

M1 and M2 carry the rails, and the rails end on M3 straps: one 0.09 um strap
for each net every 5.4 um. The M3 straps meet M6 straps, a pair every
10.8 um, and M5 straps every 5.4 um join M6 and the macros' M4 rails. M7
straps every 16.2 um for each net are the block's supply pins, and M8 and M9
stay free for the top's grid. The vias between M6 and M7 use a 78 nm cut
pitch, because the stock arrays put the cuts 34 nm apart against the 45 nm
rule.

The platform's grid joins the rails to the M5 straps instead, through a
stack of vias at every rail. Their M3 and M4 pads leave each strap's gcell
column about two thirds of its horizontal M4 tracks, and those columns held
every edge over capacity that was left once the macros' read registers stood
at their pins (``runs/r10``). With the rails on M3, M4 carries pads only
where the M3 and M6 straps cross (992 stacks).

Sign-off computes the static drop at TT and the nominal 0.7 V, with the
power of the bench's workload run and 6 mW in each macro, and each net held
ideal along its 16 M7 strap pins. The budget of 3% is therefore 21 mV per
rail. The current layout's worst drop is in the integration notes' figures.
With the M5 and M6 straps both 10.8 um apart and the rails on M5 (r10) it
was 18.6 mV (2.66%).

Clocks
------

``core_clk`` enters at the north edge centre and its tree spans the core.
The SRAM clock pins hang on the register tree rather than on a macro tree of
their own. Each histogram macro gets a leaf buffer of its own, fed one level
of the tree above the nearest register leaf, so it takes the clock one level
earlier than the registers beside its pins. Each profile macro's own clock
gate (ICGx4, about twice the delay of a leaf buffer) is fed two levels
above. The registers that drive the macro inputs store the polarity that the
pins need, with no logic between, so with the macros clocked like those
registers the inputs missed hold and needed over a thousand hold cells. The
writes into the macros have the setup slack for the earlier clock. Skew and
insertion are measured over every sink, the macro clock pins included.
Sign-off holds every register on a port path to within 45 ps (5% of the
period) of the clock's mean arrival. The transmit tap's registers stand
under the north pins, in the history writer's column, and the output row in
the east strip, both far from the root at the north centre. The tree is
therefore balanced to bring them near its mean rather than near its root.
The farthest port register's offset from the mean is in the integration
notes' figures.

Each lane clock enters on the west edge among its own 49 pins and drives a
small tree over that lane's capture register and elastic buffer, 448 flops
near the pins. No region holds the capture flops: the tree stage puts a port
buffer at each lane input, and the placer puts the flops by their wires and
timing. Where each lane's flops stand in the current layout is in the
integration notes' figures. With data valid 320 ps either side of the edge,
setup slack is about 320 - (d - L) - 55 ps and hold slack about 320 + (d -
L) - 20 ps, where d is the pin-to-flop data delay and L the clock insertion,
so d is balanced against L and the spread of d - L over the 49 inputs is
held to 60 ps.

``apb_clk`` runs at 125 MHz and has a small tree under the bridge at the
south edge.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. The trunks of the clock
trees, the nets that drive only buffers, keep to M5 to M7, so that M4, the
fullest layer, keeps its tracks for the signals and the leaf nets. Its rows
under the M6 straps lose tracks to the via pads, and a clock trunk along
such a row can leave it over capacity. M1 holds the rails and the cells' own
pins, and M8 and M9 are left to the top.

Scan
----

Every flop becomes a scan flop after the floorplan. There are 20 chains, none
crossing a clock domain:

========== ============== ================
Chains     Clock          Flops per chain
========== ============== ================
0 to 3     ``rxl_clkN``   448
4          ``apb_clk``    94
5 to 19    ``core_clk``   a fifteenth each
========== ============== ================

The chains are stitched after global placement. The core's flops are cut
into 15 slices of equal count from west to east, and each chain runs up the
west half of its flops and down the east half, so both ends lie near the
south edge. A synchronizer's second stage follows its first.

After the clock trees are built, each chain keeps its flops and its ends but
is reordered to run through one leaf net of its tree at a time, nearest leaf
first and nearest flop first within a leaf. A link between flops on two
leaves sees the skew and the derated part of both branches, so in r07 most
links needed a hold buffer in shift at FF. In r08 the chains changed leaf
857 times, and the strings of hold buffers that pad only a scan input fell
from 3,171 to 464. The current chain lengths are in the integration notes'
figures, and the lengths and leaves of every chain of a build in
``build/7_cts/scan_chains.txt``.

``scan_en`` gets a buffer tree of its own, with leaf buffers over 12 um
squares and branch buffers over 48 um squares.
