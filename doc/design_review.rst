Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan and were asked to break it with worked cases. That
review gave cases 1 to 11. Cases 12 to 16 were found later, while the design
was under way, and were worked through the same way. The tables keep each
fault that was shown with a failing case, the fix that went into the
specification, and the bench run (*belukha_ec testbench*, Runs) or flow run
(the run records in ``runs/``) that covers it. Status is that of sign-off run
r34 (commit 2f09cb8), whose bench check ran all twelve runs on the RTL and
whose gate simulation ran them on both netlists.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 14 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A lane with two cycles of skew and a late phase captures its marker 2.9
       cycles after the strobe, so its synchronized flag is set only after the
       load cycle. The lane never aligns, and waiting for it instead would make
       the latency depend on synchronizer resolution.
     - high
     - The flags only arm the load, sampled at the strobe edge. All four lanes
       load together at s + 5 of the first strobe that finds all flags set,
       and are checked at every later strobe.
     - bench ``lanes``, ``resets``
     - passes (r34)
   * - 2
     - With the slot sums in a registered chain, the loop delay differs per
       slot (6 down to 3 cycles); at 2mu = 0.05 with four slots the delayed
       loop is unstable.
     - high
     - No chain. The output row adds the four estimates in one stage, and the
       loop is four cycles for every slot. The specification states the
       loop and its margin.
     - bench ``adapt``, ``workload``
     - passes (r34)
   * - 3
     - Slots read ahead of ``eq_data`` and the locator after it, so their
       delay ranges differ by about 170 lags, and a copy of exactly 12,288
       symbols can't give 28 symbols at the longest delay.
     - high
     - Slots and locator read at the same offset (HIST_OFFSET = 8 cycles)
       through one reader design; the locator delays its symbols until the
       residual arrives; the writer's last word is bypassed. Delays are held
       to 1..12,284 and lags to 0..12,287.
     - bench ``range``
     - passes (r34)
   * - 4
     - Right after reset a short scan with the search enabled ranks power-up
       contents of the profile macros, and windows at the top lags integrate
       history that was never written.
     - high
     - The profile macros are cleared after core reset; the search reads only
       the scanned words; a window starts only once the history covers it;
       unwritten history is invalid and contributes zero.
     - bench ``search``, ``range``; gate simulation from random starts
     - passes (r34, bench and gatesim)
   * - 5
     - A second scan sees cancelled echoes as weak, reloads every slot with
       weaker lags and clears the tables, so the strong echoes return.
     - high
     - Slots are marked free or in use. The search skips bins near a slot in
       use and loads only free slots.
     - bench ``search``
     - passes (r34)
   * - 6
     - Tables and register banks behind closed clock gates keep random
       contents through a synchronous reset, and a table clear is lost the
       same way.
     - medium
     - Every clock gate enable is ORed with its domain's reset and with every
       clear aimed at its registers.
     - bench ``exact`` (slot load with adaptation off); four-state reset check
     - passes (r34)
   * - 7
     - A tree built for 80 ps of skew puts the north input registers near the
       root and the east row late, so port registers miss the 45 ps bound to
       the clock's mean arrival.
     - medium
     - The trees place port registers and each lane's capture column near
       the clock's mean arrival; our own clock script reports the offsets.
     - sign-off ``clocks``; ``scripts`` clock report
     - passes (r34): worst port register 11.0 ps from the mean at SS
   * - 8
     - At 24 lags a window is one and a half profile words and the macro has
       no write mask, so a scan of an odd window leaves or corrupts half a
       word.
     - medium
     - At 24 lags windows run in pairs.
     - bench ``search`` (partial scan with an odd first window)
     - passes (r34)
   * - 9
     - Early/late tracking needs symbols outside the 26 of the taps.
     - low
     - The reader selects 28 symbols.
     - bench ``drift``
     - passes (r34)
   * - 10
     - The slot's datapath is larger than planned, so the size rule would pick
       ``LAGS`` by estimate error.
     - low
     - ``LAGS`` is set from the first synthesis count.
     - ``runs/`` first synthesis record
     - done (r01: 85,334 cells at 32 lags; LAGS = 24)
   * - 11
     - ``core_rst_n`` was not seen in the ``apb_clk`` domain, so an access
       during a long core reset would stall the bus.
     - low
     - The core reset is synchronized into ``apb_clk`` and the bridge answers
       at once with ``apb_slverr``.
     - bench ``resets``
     - passes (r34)

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 14 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 12
     - With four slots at 2mu = 0.05 and one transmit level held, both
       residual samples select the same entries, the loop gain rises to 1.2,
       and the four-cycle loop diverges.
     - high
     - Updates come at every second edge, so each update sees the tables of
       two updates before and the loop is stable below a gain of 1. An entry
       that both samples select takes their mean error, which bounds the gain
       at 0.6 for any pattern.
       Updates skip invalid symbols, and skip whole updates where samples a
       and b select the same entry in two or three tables. The specification
       states the gains and the departure from the requirements.
     - bench ``patterns``
     - passes (r34)
   * - 13
     - The first search fills every free slot with noise bins, since it has
       no threshold, so a later strong echo finds no free slot.
     - high
     - A detection threshold, ``SEARCH_CFG.threshold``, scaled by 8k for the
       window length. A pass that finds nothing ends the search.
     - bench ``search`` (noise-only channel)
     - passes (r34)
   * - 14
     - A slot marked free keeps cancelling, so its echo looks weak to the
       next search and a weaker echo takes the slot.
     - high
     - A free slot is inactive: its estimate is zero, it neither adapts nor
       tracks, and clearing ``in_use`` clears its tables.
     - bench ``search``
     - passes (r34)
   * - 15
     - The three profile macros are accessed in about 1% of the workload's
       cycles, but their model prices every clock edge alike, so their
       clocks drew about 9 mW of the 128.6 mW that the layout of release 1.2
       took, over release 1.3's goal of 125 mW.
     - medium
     - Each profile macro takes the clock through a clock gate of its own,
       enabled by its chip enable, so it is clocked only in the cycles that
       access it. The gates are open in shift.
     - sign-off ``goals`` (power); every bench run; ``make
       equivalence-frozen``
     - passes (r34): 113.9 mW
   * - 16
     - With the macro clock pins on the register tree like the registers
       beside them, the macros took the clock 35 ps after the registers that
       drive their inputs, with no logic between, and hold at the macro
       inputs needed 1,025 hold cells on 622 ends (trial t33), over release 1.3's
       goal of 900 hold cells. With the histogram macros one
       level earlier the profile macros behind their gates still needed 891
       (t34), and 330 with the gates one level earlier (t35).
     - medium
     - The tree stage clocks each histogram macro one level of the tree
       above the nearest register leaf, and each profile macro's gate, an
       ICGx4, two levels above (t36). Skew and insertion are measured over
       every sink, the macro clock pins included, against the same limits.
     - sign-off ``slack`` (hold); ``make check-counts``; ``make figures``
     - passes (r34): 843 hold cells, ``core_clk`` skew
       53.2 ps at SS with the macros
