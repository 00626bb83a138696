r02, r03: LAGS = 24, and the first timing fixes
===============================================

r02 is the RTL of r01 with LAGS = 24 and the finished locator: 82,921 cells
and a placed WNS of -67.4 ps (TNS -3,980 ps, 211 endpoints) at SS in func.
Grouping the failing endpoints by start and end register showed where the
time went:

======== ========== ==========================================
Count    Worst (ps) Path
======== ========== ==========================================
34       -67.4      register file step value -> slot step products
63       -48.4      slot table entries -> slot estimate
14       -40.8      slot estimate -> output row
13       -38.4      locator symbols -> locator sums
38       -33.9      sample pipe -> output row
======== ========== ==========================================

The step came from the register file at the centre of the die straight into
the Booth products, and the adders were built as ripple chains, since
synthesis met its own estimate with 2 ps to spare and placement then added
wire. Two fixes went into r03: the slot keeps a local copy of the step (the
step now reaches the products two cycles after its write), and synthesis
runs at high effort with a late derate of 10%, 5% over the layout's.

======================= ======== ======== =========== ==========
Run                     Cells    WNS (ps) TNS (ps)    Failing
======================= ======== ======== =========== ==========
r02                     82,921   -67.4    -3,980      211
r03                     81,059   -68.9    -2,412      163
======================= ======== ======== =========== ==========

TNS fell by 40% and the step paths are gone. The worst path is now the
output row (samples and estimates into ``eq_data``, -69 ps): its last gate
drives 17.7 fF because the ``eq_data`` flops stand at the east pins while
their logic is spread west of them. That is a placement matter, so it went
to timing repair in the placement stage rather than to the RTL.
