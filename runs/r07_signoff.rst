r07: whole sign-off after the reset fix
=======================================

The RTL of commit 6521c28 (reset synchronizers without a test bypass)
through the whole flow in the project's build folder (synthesis to views in
about four minutes on 8 threads), then a whole ``signoff run --record`` on 6
cores in 33 minutes.

::

   PASS  crossings    9 of 9 items passed, 176 s
   ERROR rtl          0 of 1 items passed, 271 s
           error run: read_slang: yosys exited with -9: no output; ...
   PASS  slack        36 of 36 items passed, 812 s
   PASS  clocks       40 of 40 items passed, 1599 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1786 s
   SIGNOFF FAIL belukha_ec (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings now pass: the raw ``core_rst_n`` reaches only the six first
synchronizer stages. Every check but ``rtl`` passed, among them bench (all
twelve runs), coverage, gate simulation of both netlists from random
starts, equiv, structure, every timing group in ``func`` and ``shift`` at
SS, TT and FF, routing, power, IR drop, DRC and LVS.

``rtl`` could not run. Its first reader, slang inside yosys, was killed by
the kernel for memory (the kernel log shows yosys at 16 to 19 GB killed
while the other checks ran), and the fallback reader does not take the
package import in the top's header. Run again alone (``--only rtl``, one
core, 13 minutes), the same read grew to 48 GB and was killed again:

::

   Out of memory: Killed process 29584 (yosys.bin) total-vm:54794888kB, anon-rss:48006436kB
   ERROR rtl          0 of 1 items passed, 796 s

So the check can't serve a design of this size on this machine, and it
stays open as a fault of the command. Our equivalence job stands in: on the
final routed netlist it proves equivalence in 42 s, with
``scan_en`` held at 0, registers free, and the macros compared at their
pins.

=============================== ============
Figure                          Value
=============================== ============
setup slack, worst (SS, func)   +31.8 ps
hold slack, worst (FF)          +4.9 ps
clock skew (sign-off)           25.3 ps
port registers from the mean    10.6 ps
clock slew at TT                31.6 ps
power (workload run)            127.5 mW, of which macros 73.4
IR drop                         2.07% (14.5 mV)
cells placed                    90,001 (77,309 after synthesis)
utilization                     59.5%
wire                            825 mm, M2 to M7
router violations, DRC          0, 0
=============================== ============
