belukha_ec interface
====================

This page gives what is seen at the ports and in the registers, to the
detail that a testbench needs. The ports, the register map and the
arithmetic are in the specification. The figures here hold in mode
``func``.

Lane pins
---------

Each lane bit is launched on the falling edge of its lane clock and is valid
from 320 ps before to 320 ps after the rising edge at the pins. The capture
flops take it on that rising edge. Lane-to-lane skew is up to two cycles, and
the marker window of the specification holds.

North and east
--------------

``tx_data``, ``tx_valid`` and ``frame_strobe`` are sampled by registers at the
pins on the rising edge of ``core_clk``. ``eq_data`` and ``eq_valid`` come
straight from registers at the pins.

Each sample of ``eq_data`` is saturated to -127..127, so the code -128 (0x80)
is never sent. The table gives the sample for differences at the limits.
Release 1.1 sent -128 for every difference of -128 or below.

============================== ============= =============
Sample minus estimates         1.2           1.1
============================== ============= =============
-129 or below                  -127 (0x81)   -128 (0x80)
-128                           -127 (0x81)   -128 (0x80)
-127                           -127 (0x81)   -127 (0x81)
127                            127 (0x7F)    127 (0x7F)
128 or above                   127 (0x7F)    127 (0x7F)
============================== ============= =============

========================================= ==============================
Event                                     Edge
========================================= ==============================
``frame_strobe`` sampled high             s
lane read registers loaded or checked     s + 5
marker word on ``eq_data``                s + 8
========================================= ==============================

APB
---

The bridge is an APB4 slave. Every access to the core takes a four-phase
handshake into ``core_clk`` and back. An isolated access has 3 wait states,
and back-to-back accesses 4, because the bridge starts a handshake only once
the previous answer has gone. A profile read waits longer while the profile
macros are busy. The testbench must not assume a fixed number of wait states.
``apb_slverr`` is valid with ``apb_ready`` high, and ``apb_ready`` is high
whenever no transfer is on the bus. ``apb_rdata`` changes only at an edge
that raises ``apb_ready`` (an answer, or the bridge's reset), so it holds
through every wait state.

The bridge sees the core's reset through a two-stage synchronizer on
``apb_clk``. While it sees the core in reset, it completes an access in its
first access cycle with ``apb_slverr`` high. An access whose setup phase is
sampled at one of the first two ``apb_clk`` edges after ``core_rst_n`` rises
still ends that way. An access that starts just after ``core_rst_n`` falls
is passed to the core and ends with ``apb_slverr``. The bridge's own reset
acts the same way. From the third ``apb_clk`` edge after ``apb_rst_n`` falls
to the second edge after it rises, every access whose setup phase is sampled
ends in its first access cycle with ``apb_slverr`` high and does nothing,
and a transfer that is waiting for the core when that reset takes hold ends
with ``apb_slverr``. The first access served is the one whose setup phase is
sampled at the third edge after ``apb_rst_n`` rises.

Where requests meet
-------------------

An APB access reaches the core a few cycles after its access phase starts,
at a point that depends on the phase between the clocks. Where an APB access
meets a core event, the testbench therefore accepts either order, and the
outcome is one of the two that the rows below give for an access before and
after the event.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Profile macro: clear, locator write, peak search read and APB read in
       one cycle
     - One access a cycle in that order. An APB read waits. An APB read
       during a scan returns the bin as it is when served.
   * - APB write to a table entry in the cycle that adaptation updates it
     - The APB value is written, and that cycle's update of that entry is
       lost. Other entries update as usual.
   * - Both residual samples select one entry
     - The entry moves by half the step times the sum of both residuals,
       unless the skip rule skips the update.
   * - APB write to ``SLOT_DELAY`` in the cycle of a tracking move (edge
       n+5 of the specification, Delay tracking)
     - The written delay is taken, the move is dropped, the tables do not
       shift, and the sums restart. A write at n+6, where the tables shift,
       comes after the move: the tables shift and the written delay is
       taken.
   * - Peak search load and APB write of ``SLOT_DELAY`` or
       ``SLOT_CFG.in_use`` in one cycle
     - The load wins.
   * - Peak search load into a slot in use
     - Never happens: each pass checks ``in_use`` as it loads, and a slot
       that APB marked in use meanwhile is skipped.
   * - ``scan_start`` while a scan or search runs
     - Ignored.
   * - APB write clearing ``in_use``
     - The tables are cleared in the cycle after the write, and the estimate
       is zero from the cycle after that.
   * - Table clear (load or ``in_use`` falling) and an APB table write in one
       cycle
     - The clear wins.
   * - APB table write and the table shift of a tracking move in one cycle
       (edge n+6)
     - The APB value is written, and the other entries shift.
