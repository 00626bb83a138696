r15, r17, r19 and r20: release 1.2, symmetric saturation as an ECO
===================================================================

Release 1.1 sends -128 for every difference of -128 or below. Release 1.2
saturates symmetrically to -127..127, so the equalizer can negate any sample
and the residual loses its lone code without a positive partner
(specification, Canceller slot). The change is made as an ECO on 1.1's final
database (``make final``), with the RTL, model and bench change as the patch
``eco/saturation.patch``, which make applies to a copy of the sources in
``build/eco12/src``.

The change
----------

In 1.1 the word that the output row puts on a sample's eight D pins is
1000_0000 exactly when the difference is -128 or below, and 1.2 must put
1000_0001 there. Bits 1 to 7 are the same in both releases, so only bit 0
changes::

   d0' = d0 | (d7 & !d6 & !d5 & !d4 & !d3 & !d2 & !d1)

where d0 to d7 are the nets on the D pins of 1.1. The word is zero while
``samples_valid`` is low and in reset, and the new term is zero there too.
Before any layout work this gave the estimate of 72 cells: two NOR3 (d1 to
d3, d4 to d6) and one AO31 for each of the 24 samples. The ECO's goal allows
200.

For sample *i* (0 to 23), with d0 to d7 the nets on the D pins of
``u_output_row.eq_data[8i]`` to ``[8i+7]``:

====================== ========================= ================================== ===================
Cell                   Type                      Inputs                             Output net
====================== ========================= ================================== ===================
``sat<i>_nor_low``     ``NOR3x1_ASAP7_75t_SL``   d1, d2, d3                         ``sat<i>_low``
``sat<i>_nor_high``    ``NOR3x1_ASAP7_75t_SL``   d4, d5, d6                         ``sat<i>_high``
``sat<i>_ao_bit0``     ``AO31x2_ASAP7_75t_SL``   ``sat<i>_low``, ``sat<i>_high``,   ``sat<i>_bit0``, on
                                                 d7 (AND), d0 (OR)                  bit 0's D pin
====================== ========================= ================================== ===================

The ECO stage
-------------

``eco/saturation.tcl`` reads 1.1's final database and its parasitics and
finds the 192 east row registers (``u_output_row.eq_data[*]``) and the nets
on their D pins by query. It stops unless it finds exactly 192. The new
cells take the SLVT flavour (``NOR3x1_ASAP7_75t_SL``, ``AO31x2_ASAP7_75t_SL``):
a trial of the stage with LVT cells, before the script was committed, left
the changed endpoints at +14.3 ps in the flow's own timing, and SLVT gives
+22.0 ps there (+25.1 ps at sign-off).

- Every cell of the start layout is recorded and set LOCKED, the new cells
  are put on their bit-0 register, and legalization moves only them to the
  nearest free sites. Measured from the register's origin (x plus y), the
  new cells lie 3.0 um away at the median, 52 of them within 4 um, and the
  farthest, ``sat23_ao_bit0``, 5.5 um (``cells_added.txt``). The stage then
  stops if any start cell's cell, place, orientation or status changed.
- Fill is taken out before legalization and put back after detailed routing
  by the same command as in 1.1. It names each filler after its row and first
  site, so of 522,473 fillers 521,250 came back under their own name, cell and
  place, 1,223 were gone under the new cells and 775 new ones fill the gaps
  beside them (``fill.txt``). The frozen check's placement item left fill
  out (0 changes with those 1,223 gone); only its base_layers item counts
  fill, and that is not kept, as new cells change the base layers anyway.
- The 264 nets whose pins changed lose their wires and are routed again: the
  192 D-pin nets and the 72 new ones. The incremental global route left no
  track over capacity, detailed routing no violation. Sign-off counts 290
  nets rerouted, as the router also ripped up 26 neighbours.
- Timing is read on the changed endpoints before and after, on a new
  extraction, and the stage fails on a negative slack there. Nothing needed
  repair, so no cell was added or sized beyond the 72.

A metal-only version would have needed spare cells that 1.1 does not have:
at least two NOR3 and one AO31 (or 72 gates of equal function) for each
sample, placed within a few micrometres of the east row before 1.1's
detailed placement, with their inputs tied. The change would then be the
routing of the same 264 nets on M1 to M7 and their vias. Here the base
layers change under the 72 new cells and the 1,223 fillers, and the routed
wire changes on M2 to M7 (M4 -811 um, M6 +907 um, 426 um net).

Timing of the changed paths
---------------------------

The paths into the east row run through the carry-save sum and the final
add. ``scripts/eco12_endpoints.py`` reads sign-off's timing facts of 1.1
(r18, ``make signoff`` from a clean checkout, layout and figures of r13) and
of 1.2 (r20; r15, r17 and r19 gave the same), mode func, worst over the
24 samples:

===== ============ ============ ============ ============
D pin Setup SS     Setup SS     Hold FF      Hold FF
      1.1 (ps)     1.2 (ps)     1.1 (ps)     1.2 (ps)
===== ============ ============ ============ ============
bit 0 65.0         25.1         81.0         87.8
bit 1 71.7         67.1         87.9         88.5
bit 5 65.2         59.2         97.0         98.1
bit 7 105.6        93.8         108.4        106.0
all   65.0         25.1         81.0         87.8
block 28.9         25.1         5.7          5.7
===== ============ ============ ============ ============

Bit 0 takes the NOR3 and the AO31 after the latest of d1 to d7, and the
other bits lose 4 to 12 ps to the new load on their nets. The bit-0 paths
are now the block's worst setup paths, 3.8 ps below 1.1's worst (which also
started at the east row, towards the ports). Hold moved by less than 3 ps.
No constraint changed.

Sign-off
--------

r15 is ``make eco12-signoff SIGNOFF_ARGS="--record -j 6"`` on commit
28b328e: 1.1's stages as built, the ECO, the synthesis of the patched RTL
and the views, then the sign-off command in the configuration
``signoff/belukha_ec_eco12.toml`` (30 minutes on 6 cores) and our own
checks on the ECO's layout.

::

   PASS  equiv        6 of 6 items passed, 201 s
   PASS  frozen       6 of 6 items passed, 253 s
   PASS  slack        36 of 36 items passed, 451 s
   PASS  rtl          7 of 7 items passed, 1004 s
           note: not a full proof: 126 of 39169 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  mutants      2 of 2 items passed, 1806 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belukha_ec-eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=72 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=290

``equiv`` compares the ECO's netlist with the synthesis of the patched RTL
(78,644 cells), ``rtl`` with the patched RTL. The frozen items ports, pins,
pin order, outline, clock tree and placement passed with 0 changes.

Our own checks on the ECO's layout then gave 8 passed and 1 failed. The
proof of the ECO netlist against the patched RTL took the hints of 1.1's
synthesis, which pair the old bit-0 nets with the old saturation, and was
still searching after ten minutes, when it was stopped. With the hints of
the patched RTL's synthesis it proved equal in about a minute, and
``eco12-equivalence`` takes those since commit 870dc5e. The comparison of
the abstracts also passed for the wrong reason in r15: the ``VIEWS_DIR``
given to the view checks made it compare 1.2's LEF with itself. It now
names 1.1's views in full and refuses one file twice, and the real
comparison found the two LEFs equal byte for byte.

Bench and mutants
-----------------

The 1.2 bench has 12 runs, as sign-off allows no more. The new run
``+test=saturation +seed=13`` drives differences of -129, -128, -127, 127,
128 and overflows beyond 2,048 either way into all 24 positions, checks each
word, and lets slot 0 adapt while the other three slots hold the residual at
-127 and then 127 (``tb/README.rst`` in the patch). It took the place of
``+test=lanes +seed=2``, whose ten resets the seed-12 lanes run repeats
before its 100 trials. On 1.1's RTL the run fails (570 samples of -129 and
426 of -128 give -128, every entry moves by k x 41 x -128), and on an RTL
that leaves ``overflow`` out of the negative limit it fails too (-129 gives
127). The 12 runs pass on the patched RTL and in gate simulation of the
synthesized and the ECO netlist, the random-phase latency run among them
(latency 8 in all 100 trials, minimum and maximum 8).

Sign-off's mutant check on the patched RTL passed in r15 and r17 with its
own draw (50 caught, 6 proved equivalent, 1 set aside), which put one
mutant into the output row's carry-save sum but none into the changed
lines. Further draws with ``--only mutants --seed N`` were run to reach the
saturation. Seed 2 drew ``overflow`` inverted (``output_row.sv`` line 90,
which decides both limits) and a stuck bit of the final add, and the bench
caught both. Seed 4 drew none there, and seed 5 drew the
test for -128 in the negative limit inverted (line 91), which the bench
caught as well. The saturation run itself fails on 1.1's saturation and on
one that leaves ``overflow`` out of the negative limit (above).

The further draws also left survivors elsewhere, in logic that 1.2 does not
change: four with seed 2, and thirteen with seed 3, where the check failed
its bars (24 of 30 and 13 of 20 caught). The 1.2 bench got tests for them,
all within its 12 runs (about 18 s): every slot stepped over 24 consecutive
delays in the exact run, a lost and a late marker on the outer lanes,
back-to-back APB reads, ``apb_rdata`` held through wait states (now stated
in ``doc/interface.rst``), two ordered searches and a scan of a quiet input,
the refill gap at the 41st move required, and APB reads of a profile macro
in every cycle of a search's read period. They catch ten of the
seventeen. The other seven were shown, by reading the RTL, to change
nothing at the ports while the lanes keep the marker window and the master
keeps the APB protocol, and ``tb/README.rst`` (in the patch) gives the
reason for each kind. With that bench (r19):

================== ================ ================ =================
Draw               All modules      Control logic    Survivors
================== ================ ================ =================
own (no seed)      30 of 30         20 of 20         none
seed 2             28 of 30         19 of 20         2, argued
seed 3             29 of 30         16 of 20         5, argued
================== ================ ================ =================

Seeds 4 and 5, drawn after those tests, found new survivors in unchanged
logic: five with seed 4, which still passed its bars, and nine with seed 5,
which failed the bar over all modules (25 of 30 caught, 26 needed). A
second round of tests went into the 1.2 bench: unmapped register addresses
must end with ``apb_slverr``, slots are put in use while the history is
still filling, two searches run beside a slot held at a delay with bits 6
and 7 set and with a clamped first take, and a core reset loses lane 2's
marker at the first strobe. They catch six of the fourteen. Six more were
argued unobservable (``tb/README.rst``). One is observable and not caught: a
lost late valid flag in slot 0's tracking sums changes the late sum by a
few percent, which the bench's tracking thresholds (1.3 and 0.7 times the
energy) do not resolve. One is not settled: the locator leaving its drain
state a cycle early, which moves profile writes by a cycle and might shift
the wait states of a colliding APB profile read, which the bench may not
assume. With the final bench:

================== ================ ================ ============================
Draw               All modules      Control logic    Survivors
================== ================ ================ ============================
seed 4             29 of 30         19 of 20         2, argued
seed 5             28 of 30         16 of 20         6: 1 observable, 1 open,
                                                     4 argued
own (no seed)      30 of 30         20 of 20         none
================== ================ ================ ============================

Seeds 2 and 3 drawn again on the final bench passed with the same
survivors as in the first table.

Every further draw found a few gaps, so the bench's catch rate over random
draws lies near the bar of 85% over all modules. The 1.1 bench is frozen
with release 1.1 and has at least the gaps that the 1.2 tests closed; the
draws were not run on the 1.1 sources.

Final runs
----------

r19 is ``make eco12-signoff SIGNOFF_ARGS="-j 6"`` in a fresh clone of
commit 115b440 (the bench with the first round of tests), and r20 the same
on commit 9a6f252 (the final bench), in 35 and 37 minutes. Both gave the
layout and figures of r17. r20::

   PASS  bench        20 of 20 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  frozen       6 of 6 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1746 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS belukha_ec-eco12: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco12 signoff: 10 passed, 0 failed

Its own mutant draw: 49 caught, 1 hung (caught), 6 proved equivalent, 1 set
aside. Later commits change only documents.

Not checked
-----------

- The SS and FF SPEF are one extraction, as for 1.1, and the SRAM views are
  typical only, so paths through the macros are estimates.
- DRC of the 1.2 layout beyond the run's own draw is in
  ``runs/r16_drc_coverage.rst``.
