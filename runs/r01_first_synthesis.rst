r01: first synthesis and placement at LAGS = 32
===============================================

The whole RTL at full size, synthesized at SS with LVT first and SLVT where
needed, then floorplanned, given its power grid, swapped to scan flops,
stitched into 20 chains and placed. Placement ran with ideal clocks and
without timing repair.

Cells by unit
-------------

================= ================ =======================
Unit              Cells            Plan estimate
================= ================ =======================
each slot         13,841 to 14,321 7,500
locator (32 lags) 16,686           13,560
output row        3,056            2,500
peak search       2,367            800
register file     1,748            2,500 (with the bridge)
each lane         about 805        950
other             under 650 each   \-
total             85,334           55,000
================= ================ =======================

The slots are nearly twice the estimate: 72 exact 21-bit table lookups and
24 three-input sums per slot make about 5,700 cells, and the history reader
2,500. The total is over the planned 50,000 but under the specification's
ceiling of 100,000 cells.

LAGS
----

The locator costs about 340 cells per lag, so the totals are about 82,900 at
LAGS = 24, 85,300 at 32 and 90,800 at 48. The rule is to take the value whose
count comes nearest 50,000, so LAGS became 24 from run r02 on. A full scan at
the longest window then takes about 30.3 ms instead of 22.7 ms.

Timing after placement (SS, func, ideal clocks)
-----------------------------------------------

========== ========= ========== =========
Clock      WNS (ps)  TNS (ps)   Failing
========== ========= ========== =========
core_clk   -147.7    -37,161    964
rxl_clk0-3 +251.5    0          0
apb_clk    +3,519.8  0          0
========== ========= ========== =========

Worst paths: the locator's product select and four-term add into its sums
(-148 ps, about ten full-adder carry stages and a launch flop driving
18.9 fF), the slots' step products (-130 ps) and the output row's
subtraction (-130 ps, a 15.7 fF wire on its last gate).
