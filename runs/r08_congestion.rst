r08: global-route congestion, hold buffers on the chains, fixed outline
=======================================================================

r07 went into detailed routing with 354 gcell edges over capacity after
global routing (375 tracks, 25% of every layer kept back, as the platform
does), all but a few in the middle of the south band. Detailed routing
cleared them, but global routing is meant to end clean. The same layout
also carried 5,023 hold buffers, most of them on scan chain links. This
record covers the placement and routing changes of r08 and what each trial
gave. Trials were judged at global routing, on the netlist of the recoded
RTL (77,787 cells, 470 more than r07's), with the routing stage's layer
settings.

Cause
-----

The congestion map of r07 (below, left: cell density in grey, edges over
capacity in red) shows one hot spot at x 90 to 125 um, y 15 to 55 um. The
nets through it were sorted by the registers at their ends:

::

   723  g_slot[0..3], u_sample_pipe -> u_output_row    (estimate sum)
   505  g_slot[2] -> g_slot[2]
   444  g_slot[1] -> g_slot[1]
   424  g_slot[0] -> g_slot[0]
   405  g_slot[3] -> g_slot[3]

The output row, whose registers drive the east pins, had been placed in
the middle of the south band (x 90 to 112 um), and the four slots' estimate
buses and the sample path met there on top of the slots' own wiring. The
slots' registers were spread over 150 um of the band, overlapping each
other, at the placer's target density of 0.65 while the columns between the
macros and the east strip stayed half empty.

.. image:: r07_congestion.png
   :width: 400

.. image:: r08_congestion.png
   :width: 400

Trials
------

Overflow is the global router's count of edges over capacity with a 25%
reserve, after the clock tree and its repair (stage ``7_cts``), unless the
row says otherwise.

================================================ ========== ======================================
Placement                                        Overflow   Note
================================================ ========== ======================================
r07 flow (routing stage)                         354        \-
output row in the east strip                     190        placed WNS -101.7 to -48.6 ps
\+ padding of 1 site on every cell               131        placed WNS -202 ps
\+ padding from the map, 1 site within 6 um      101        \-
\+ padding from the map, 2 sites within 10 um    77         \-
same, without timing-driven placement            114        setup -42 ps after repair
same, density 0.55                               33         \-
same, density 0.50                               18         chosen
same, density 0.45                               56         \-
same, density 0.50, padding within 15 um         22         \-
\+ soft blockages 3 um at the macro pin edges    15         chosen
================================================ ========== ======================================

The counts move by 10 to 30 edges with any small change, so only the large
steps are read as effects. Three routing-side trials did not help and were
dropped: padding the cells next to the edges left over and legalizing
again before each new global route (101, 140, 182, 380 edges in four
rounds), routing again only the nets through those edges (22, 15, 12, 15,
18), and giving the gcells at the macro pin edges their full capacity (177).
A reserve of 20% or 15% in place of 25% left between 0 and 9 edges,
unevenly from one placement to the next, so the platform's 25% stays.

What r08 does
-------------

* The output row's 193 registers are held in the east strip below the
  macros, where the equalizer's pins now are (``flow/place.tcl``). The
  estimate buses and the sample path now meet at the east edge.
* Global placement aims at a density of 0.5, which spreads the slots into
  the columns and the east strip.
* A trial global route after global placement marks the edges over
  capacity, and every cell within 10 um of one keeps two free sites on each
  side while placement goes on from where it stands (5,645 cells in r08).
* Soft blockages keep global placement out of the 3 um beside each macro's
  pin edge.
* The transmit pins stand over the history writer's column.
* The scan chains are stitched again after the clock tree, one leaf net at
  a time, so that nearly every link joins two flops of one leaf
  (``flow/scan.tcl``, 857 links between leaves in 20 chains).
* The die is the r07 outline, given as rows and sites (``flow/floorplan.tcl``),
  and the floorplan check holds it; the starting utilization is 54.1%.

Result
------

::

   [INFO GRT-9038] Overflow: 31 tracks on 31 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.
   Total          5259972       1580540           30.05%             3 /  1 / 30

The router stops while every edge left over still has free tracks. 30
single tracks remain after global routing and 31 after repair on global
routes, most of them on M6 and along the pin edges of the profile macros
(the tightest spots are at x 59 um, the west pins of ``prof1``). Detailed
routing is clean. The target of zero is missed, and ``signoff/pending``
lists it under ``global-route``.

=================================== ================ ================
Figure                              r07              r08
=================================== ================ ================
edges over capacity, global route   354              31
wire after global routing           1,029 mm         1,128 mm
placed WNS, ideal clocks            -101.7 ps        -74.3 ps
cells after synthesis               77,317           77,787
cells in the final layout           90,009           90,304
hold buffers                        5,023            2,659
hold strings ending on SI only      3,171            464
hold strings on functional inputs   580              901
setup repair buffers                7,085            9,132
router violations                   0                0
=================================== ================ ================

Counts include the eight macros and are made by ``scripts/cell_breakdown.py``
(``make figures``). The synthesized netlist of r08 is larger than r07's
because the recoded RTL gives synthesis a slightly different start; the
proof against the frozen RTL is in ``r08_rtl_recode.rst``. Hold repair on
global routes now pads more functional paths than before (901 strings
against 580); these were not looked into.
