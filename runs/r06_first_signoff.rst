r06: the first whole sign-off
=============================

The flow of r05 rebuilt in the project's own build folder from commit
b85fcac and judged by a whole ``signoff run`` (6 cores, 32 minutes). 26
checks passed, among them bench, coverage, gate simulation at both netlists,
equiv, structure, every timing group in both modes at SS, TT and FF,
placement, grid, routing, power, DRC and LVS. Three failed:

::

   ERROR rtl          error run: read_slang: yosys exited with -9: no output; ...
                      read_verilog: yosys exited with 1: rtl/belukha_pkg.sv:48: ERROR: syntax error, unexpected '['
   FAIL  crossings    fail reset/core_rst_n: core_rst_n reaches g_hist[0].u_hist.u_read_gate.u_icg.ENA,
                      which is no flip-flop, ... and 3897 more
                      fail other/core_rst_n: apb_rst_n: matches no crossing that an earlier entry has not taken
   ERROR record       runs/signoff.csv has no row for belukha_ec

Crossings. The reset synchronizer had a test bypass,
``rst_n = scan_mode ? rst_async_n : stage2``. Synthesis folded it into the
registers' reset gating as ``(stage2 | scan_mode) & core_rst_n``, which
agrees with the RTL whenever the pin is high but puts the raw pin into the
logic of every core register. The bypass served only test, and the
synchronizer stages are scan flops whose value a pattern sets, so it was
removed: the raw reset now reaches the six first stages alone, and
``scan_mode`` is no longer read inside the block. The shift-mode crossing
entry matched nothing, since sign-off does not search mode ``shift``, and
was removed too.

rtl. Reading the RTL with slang was killed (exit -9) with six checks running
at once, and the fallback reader could not take the package's unpacked
array constant. The step table's reset value is now a packed constant.

record. The next whole run records its figures.

Figures of this run: setup slack +31.3 ps, hold +5.6 ps, power 126.3 mW,
52,940 timed endpoints, die 43,936 um2, cell area 13,767 um2, wire
755,280 um, latency spread 0 cycles.
