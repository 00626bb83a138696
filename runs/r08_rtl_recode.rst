r08: the rtl check, index arithmetic recoded
============================================

In r07 the sign-off command's ``rtl`` check (final netlist against the RTL)
could not run: its read of the RTL grew past the machine's 48 GB and was
killed, also when it ran alone. It was listed as a fault of the command.
The fault was in the RTL. The check reads the RTL with slang inside yosys
(``proc``, ``flatten``, ``opt_expr``, ``wreduce``, ``alumacc``, then
``memory_map`` and ``techmap``), which keeps what our synthesis folds. The
history readers chose their valid bits with
``(8 * int'(stage_mod) + int'(stage_fine) + step + WIDTH - 1 - k) / 24``
and shifted by ``int'`` amounts inside their per-symbol loops, so every
iteration left a 32-bit divider, multiplier and shifter behind:

=========================== ====== ====== ====== ===========
Read up to ``alumacc``      $div   $mul   $shr   cells
=========================== ====== ====== ====== ===========
one slot's reader, before   86     83     86     1,240
one slot's reader, after    0      0      1      613
locator's reader, before    143    142    143    1,905
locator's reader, after     0      0      1      822
whole design, before        489    483    495    24,252
whole design, after         0      0      5      21,070
=========================== ====== ====== ====== ===========

After ``memory_map`` and ``techmap``, one slot's reader alone was 3.69
million gates in 7.5 GB before the recode and is 13,620 gates in 64 MB
after; the whole design is 971,000 gates in 1.3 GB.

Fix
---

The index arithmetic is written at the width of its range (commit 682c566):
the valid bits lie one per stage position and one 5-bit part-select picks
them, the division by 3 of a 10-bit value is a multiply by 683 and a shift
of 11 (exact over the whole range), a table gives the quotient and
remainder of the coarse step, and products by constants are sums of shifted
copies. ``canceller_slot``, ``locator``, ``peak_search`` and ``regfile``
lost their few variable shifts and constant divisions the same way. Ports,
register names and widths and the cycle behaviour are unchanged.

Proofs and runs
---------------

* ``make equivalence-frozen`` synthesizes the recoded RTL and proves the
  netlist equal, in function with ``scan_en`` at 0, to the RTL of commit
  6521c28 and to the recoded RTL itself, which ties the two RTLs together.
  Both proofs pass; the target took 1 min 27 s in 2.5 GB on 4 threads. The
  checker takes no RTL as its second design, hence the netlist in between.
* ``make equivalence-frozen-bad`` seeds a wrong valid bit after a lag step
  of -1 into a copy of the reader. The checker ends without a proof after
  15 minutes (no reset is named, so it finds no run from power-up that
  shows the fault), and the target counts any answer but a proof as a
  failure, so the proof is seen to fail.
* All twelve bench runs pass on the recoded RTL.
* ``signoff run --only rtl`` against the final netlist of r07 passed in
  8 min 4 s with a peak of 3.7 GB: 227 of 227 outputs and 12,494 of 12,610
  register next states proved, the other 116 (the slots' step products
  ``product_a``, ``product_b`` and ``product_mean``) held over 64 random
  runs of 20,000 cycles with no difference.

The ``tool:`` row for ``rtl`` is gone from ``signoff/pending``.

Not done
--------

The check's second reader, yosys's own ``read_verilog``, still stops on
this RTL: it takes package imports only at file scope, and it rejects the
unpacked-array ports of the top, ``regfile``, ``peak_search`` and
``sample_pipe`` and the assertion in ``hist_port``. Flattening those ports
would rename registers that the layout and sign-off pair by name, so it was
left. The check no longer needs that reader, because slang reads the design.
