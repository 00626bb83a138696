r10: global routing without overflow
====================================

r09 left 30 tracks over the global router's capacity (the platform's 25%
reserve) after the clock tree and 31 after repair on global routes. This
record covers the search for the cause, the trials, the flow of commit
be7ce97 and its whole sign-off. Trials ran the placement, clock tree and the
routing stage's first global route on the r08 netlist, each from the same
database, and are judged by the router's own table of tracks over capacity.
The placement seed is the placer's default (1) unless a row gives another.

Causes
------

Three causes were found, in this order.

*Read registers away from their macros.* Each macro's read word is
registered by flops that the RTL puts at the macro's pins. The placer drew
them towards the logic that reads them: the registers of ``prof0`` stood
60 um east of its pins, those of ``hist4`` 77 um away. The read words then
crossed the macro row on M6, the only horizontal layer over the macros, and
overflowed at the pin edges of ``prof1`` and ``prof2``. 240 of the 471
nets that crossed the ``prof1``/``prof2`` pair on M6 were these words.

*The power grid's via stacks.* The platform's grid joins every M1/M2 rail to
each M5 strap of its net through a stack of vias with M3 and M4 pads. Over
the south band these stacks stand at every rail, every 5.4 um across, and
the gcell column of each strap keeps about two thirds of its horizontal M4
tracks. Once the first cause was mended, every remaining edge over capacity
lay in such a column (x 88.35, 99.18 and 110.01 um in the worst placement),
on M4 and M2. The M6 strap pairs also took 12% of M6.

*The south band's horizontal load.* The tracks crossing a north-south line
through the middle of the band peak at about 4,000 (x 118 to 138 um), near
the band's horizontal capacity of about 3,500 on M2, M4 and M6. What is left
after the first two causes is single tracks here, and where they fall moves
with the placement.

Trials
------

``T`` is the routing stage's first global route with timing weights, ``U``
without them. Rows are cumulative where they begin with +.

================================================== =========== ==========================================================
Change                                             Tracks over Note
================================================== =========== ==========================================================
r09 flow                                           T 30        \-
\+ read registers held at their macro's pins       T 33        route demand -7.6%, wire -6.5%
\+ placement for routability, ratio 1.0            T 22        \-
same, ratio 0.9                                    T 17        kept
same, without the padding step                     T 66        padding kept
\+ M5 straps every 10.8 um                         T 7         \-
\+ M6 straps every 10.8 um                         T 3         seeds 2 to 4: 8, 15, 27
same, without placement for routability            T 14        \-
locator registers in a western region              none        trial route failed: nets could not leave the western strip
slot and locator regions                           none        placer refused: regions took 290% of the rest
slot estimate registers in the east strip          T 86        demand +16%
macro row mirrored west to east                    T 104       seeds 2 and 3: 14, 9; dropped
VDD and VSS straps 5.4 um apart                    T 2         seeds 2 and 3: 6, 3; capacity fell
trial routes repeated at a 30% reserve             T 1         seeds 2 and 3: 5, 2; kept
same, padding again on the routing stage's map     T 1 to 1    seed 2: 5 to 3; dropped
same, capacity cut at each hot gcell, routed again T 1 to 520  diverged; dropped
same, without timing weights                       U 0         seeds 2 and 3: 4, 1; commit be7ce97
commit be7ce97, seeds 4 and 5                      U 19, 41    not robust
\+ rails to M3 straps, M3 to M6; M5 at 5.4 um      U 0         seeds 2 to 5: 3, 0, 4, 2; commit 60b113a
\+ routability ratio 0.8 in placement              U 0         seeds 2 to 5: 0, 0, 0, 2; commit 0c64a8d
================================================== =========== ==========================================================

Timing weights: over the seven placements routed both ways, the route
without them left 0, 4, 1, 1, 3, 1 and 14 tracks, with them 1, 5, 2, 3, 8,
15 and 27. The route with weights gave the nets of least slack their direct
routes first in a band whose horizontal tracks are nearly full. The routing
stage now routes for capacity; its repair on global routes and detailed
routing take timing up again.

The last row moves the rails' connection from the M5 straps to M3 straps
(0.09 um wide, every 5.4 um for each net), which join the M6 straps where
they cross. The stacks from the rails now end on M3, so M4 keeps its tracks
in every column, and only the 992 crossings of M3 and M6 carry M4 pads. The
M5 straps, now joined to M6 and to the macros' M4 rails only, go back to the
platform's 5.4 um, which keeps the macros' current on as many vias as
before.

Commit be7ce97 and its sign-off
-------------------------------

The flow of be7ce97 holds each macro's read registers in the 6 um beyond its
pin strip, places for routability (ratio 0.9) and repeats trial routes at a
30% reserve until one is clean (at most four), sets the M5 and M6 straps
10.8 um apart, and routes globally without timing weights. At the default
seed the routing stage ended with no track over capacity before repair and
none after; detailed routing left no violation.

``make signoff SIGNOFF_ARGS="--record -j 6"`` on be7ce97:

::

   FAIL  slack        34 of 36 items passed, 616 s
           fail hold/func/FF: -0.006092 ns (at least 0), u_hist_writer.taken_data[1][6]$_DFF_P_/QN
                to g_hist[4].u_hist.u_sram.u_macro/wd_in[54]; 1 of 26214 endpoints miss
   PASS  ir           2 of 2 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1507 s
   SIGNOFF FAIL belukha_ec (not signed off): 27 passed; failed: slack
   signoff: 8 passed, 1 failed

Every other check of the sign-off command passed, and all our own checks
passed, ``global-route`` among them. One hold path into ``hist4``'s write
data missed by 6.1 ps at FF in both modes; the routing stage's own timing had
shown it (-6.2 ps), and no stage repaired on the routed wires, because the
ECO stage ran only when asked. The worst static drop rose from 13.5 mV
(1.93%) to 18.6 mV (2.66%) at the top of the column beside ``hist3``, with
half the M5 and M6 straps. Wire 847 mm (913 in r09), setup +39.7 ps, power
127.6 mW.

Both findings went into the next run: the ECO stage is part of every build,
and the grid of the next-to-last trial row replaces the sparser M5 and M6
straps (r11, ``r11_signoff.rst``). The last row lowers the share of the
routing capacity that placement lets the routes ask for from 90% to 80%,
since the band's horizontal tracks run short while the vertical layers are
half used; it is r13's flow (``r13_signoff.rst``).
