r04, r05: clock trees, routing and the first partial sign-off
=============================================================

r04 took the r03 netlist through the new clock tree, routing, ECO and final
stages. Its partial sign-off (``--only slack,electrical,clocks``) failed on
three items:

::

   fail slew/func/SS: 471 pins over; worst g_slot[1].u_slot.u_est_gate.u_icg/SE 0.4092 ns (at most 0.32)
   fail port_buffers: 284 ports meet logic with no buffer or pad between: apb_addr[0], ...
   fail hold/shift/SS: -0.047572 ns (at least 0), scan_in[9] to g_slot[3].u_slot.entry[0][1][5]$_DFF_P_/SI

The flow's sessions timed mode ``func`` only, with ``scan_en`` held at 0, so
neither the scan enable's slew nor the shift-mode hold from ``scan_in`` was
repaired, and no stage buffered the ports. For r05 the flow leaves
``scan_en``, ``scan_mode`` and ``scan_in`` free and gives ``scan_in`` the
shift mode's hold budget, and every port gets a buffer. Timing both modes as
separate scenes was tried and dropped, because it ran five to eight times
slower for the same result.

The clock tree uses LVT buffers, clock wires estimated on M5, and a skew
bound of 30 ps, because without a bound the builder spends skew on timing
and moves the port registers away from the mean arrival. The macros' clock
pins are taken off the macro tree and each gets a leaf buffer fed from the
nearest register leaf.

r05, stage by stage (ps, the layout tool's estimates or extraction):

=============================== =================== ======== ========
Stage                           SS setup WNS / TNS  SS hold  FF hold
=============================== =================== ======== ========
Place (ideal clocks)            -67.6 / -2,075      \-       \-
Clock tree, before repair       -144.4 / -12,223    -27.7    -44.1
Clock tree, after repair        +4.6 / 0            +16.9    +5.0
Global route                    -35.9 / -338        +14.3    -7.2
Global route, repaired          +14.0 / 0           +17.2    +6.0
Detailed route, extracted       +26.3 / 0           +15.2    +5.6
ECO (169 hold buffers)          +26.3 / 0           +18.0    +5.9
=============================== =================== ======== ========

Sign-off's own timing on r05 (``--only slack,electrical,clocks``): all three
pass, setup +31.3 ps at SS, +181.9 at TT and +243.6 at FF, hold +18.0, +10.6
and +5.9 ps; clock skew 28.9 ps and the worst port register 15.9 ps from the
mean arrival.

Global routing leaves 286 gcell edges one to three tracks over the capacity
that the platform's 25% adjustment leaves, in the middle of the south band
(x 80 to 140 um, y 20 to 60 um), where the locator array meets the sample
path. The router reports free tracks on all of them, and detailed routing
ends with no violations, so this run went on to detailed routing with that
overflow. It is listed as a weakness: a denser design here would need the
locator array spread further west.
