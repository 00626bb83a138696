r09: whole sign-off of release 1.0
===================================

``make signoff SIGNOFF_ARGS="--record -j 6"`` on commit dcb3c76: the flow
from synthesis to the views was already built for this commit's inputs (the
layout is r08's; only the bench and documents changed since), then the
sign-off command in 26 minutes on 6 cores with a peak of 11.5 GB, then our
own checks.

::

   PASS  mutants      2 of 2 items passed, 1542 s
   PASS  rtl          7 of 7 items passed, 1279 s
   PASS  slack        36 of 36 items passed, 538 s
   PASS  ir           2 of 2 items passed, 1335 s
   PASS  drc          3 of 3 items passed, 1437 s
   SIGNOFF PASS belukha_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes every check. Against r07, ``rtl`` now runs
(21 minutes beside the other checks), and the bench catches every drawn
mutant (30 of 30, and 20 of 20 in control logic). The run before, r08 on
the same layout, stopped in ``mutants`` because the bench was being edited
while it compiled, and in ``record`` because ``runs/signoff.csv`` still held
r07; this run rewrote the file.

Our own checks
--------------

::

   PASS equivalence-final
   PASS scan-shift
   PASS reset-x
   FAIL global-route
   FAIL views
   PASS lanes
   PASS resets
   PASS docs
   signoff: 7 passed, 2 failed

``global-route`` holds global routing to no overflow and finds 30 tracks
over capacity before repair and 31 after (``r08_congestion.rst``).

``views`` reads the hand-off views back. The abstract agreed with the DEF,
and every input check and clock tree arc of both timing models agreed with
the block. The clock-to-output arcs of ``eq_data`` and ``eq_valid`` did not:

::

   MISS east: eq_data[191] late_nominal rise: model 327.46 ps, block 335.79 ps
   model ss: 2136 arcs, 707 misses
   model ff: 2136 arcs, 660 misses

The model looked 2 to 11.4 ps early at SS. Timing the block again at one of
the model's own table loads left the same gap, so it was not the
interpolation. The model's tables begin at 3.11 fF, which is also the
``capacitance`` of the output pin: the block's own wire from the port buffer
to the pin. A timer adds that capacitance to the load of the top before it
reads the table, and the check did not. Read at 4 fF plus the pin's
capacitance, the model gives 335.83 ps against the block's 335.79. In r07
the output row stood in the middle of the band and its port buffers sat at
the pins, so the pins' own capacitance was small and the error stayed under
the 2 ps tolerance.

``scripts/check_model.py`` now adds the pin capacitance, and ``make
check-views check-views-bad`` on the r09 views passes: every arc agrees
within 0.9 ps (worst ``eq_data[151]``, late), and the moved pin and the
changed arc of the seeded faults are still found. The models were right;
only the check changed.

Release run
-----------

``signoff run --release -j 6`` on commit cc4c408, after the model check's
fix and with the records of this run, on the same layout:

::

   PASS  mutants      2 of 2 items passed, 1763 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS belukha_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass and the figures lie within 2% of those recorded here.
Our own ``global-route`` check still fails, so the release is not signed
off.

Figures
-------

=============================== ==============================
Figure                          Value
=============================== ==============================
setup slack, worst (SS, func)   +46.8 ps
hold slack, worst (FF)          +5.4 ps
clock skew (sign-off)           41.3 ps
port registers from the mean    31.1 ps
clock slew                      26.0 ps
power (workload run, TT)        129.4 mW, of which macros 73.2
IR drop                         1.93% (13.5 mV of 0.7 V)
cells placed                    90,296 (77,779 after synthesis)
utilization                     59.7%
wire                            913 mm, M2 to M7
router violations, DRC          0, 0
coverage, lines and branches    99.6%, 98.4%
mutants caught                  100% and 100% (control)
latency over 100 resets         8 to 8 cycles, RTL and both netlists
=============================== ==============================

Not run or not judged: the DRC deck ran on 92 of the die's 459 windows,
and 44,554 of its markers lie in 13 rules that stock blocks break too; the
SRAMs are black boxes taken as their LEF pins in DRC and have typical-only
timing and power, so figures through them are estimates.
