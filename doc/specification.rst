belukha_ec specification
========================

belukha_ec removes the reflections of our own 26.5625 GBd PAM4 transmit signal
from the receive samples of one fiber. Four source-synchronous ADC lanes bring
24 8-bit samples into the block every core cycle. Four canceller slots each
subtract one echo, and a locator measures the reflection profile over 12,288
lags and hands the strongest echoes to the slots. The cleaned samples leave on
the east edge to the equalizer, 24 every cycle, with a fixed latency. The DSP
carries four of these blocks, one per fiber.

The block is built flat in ASAP7 as one level, ``belukha_ec``, with eight
``fakeram_256x128`` macros. The parameter ``LAGS`` (lags correlated at
once) is 24. It may be 24, 32 or 48; 24 gives the count nearest the planned
50,000 cells (see the first synthesis record in ``runs/``).

Clocks and modes
----------------

============================ ============== ========= =====================================
Clock                        Source         Period    Relation
============================ ============== ========= =====================================
``core_clk``                 PHY receive    0.9035 ns main clock, 26.5625 GBd / 24
                             PLL
``rxl_clk0`` to ``rxl_clk3`` ADC, one per   0.9035 ns same source as ``core_clk``, unknown
                             lane                     and differing phase; timed as
                                                      asynchronous to every other clock
``apb_clk``                  module         8.0 ns    asynchronous
                             controller
============================ ============== ========= =====================================

In mode ``func`` every clock runs at its own period with ``scan_en`` and
``scan_mode`` low. In mode ``shift`` every clock runs at 10 ns with
``scan_en`` and ``scan_mode`` high. All clocks run while any reset is
asserted.

Resets
------

Both reset pins are active low and asynchronous. Every register resets
synchronously from its own domain's reset synchronizer (two stages), because
the kit's scan flops have no asynchronous reset.

============== =================== ==================================================== ==========================
Pin            Domains it resets   Minimum assertion                                    Clears
============== =================== ==================================================== ==========================
``core_rst_n`` ``core_clk``, every 48 ``core_clk`` cycles (43.4 ns), which covers 5     the whole datapath, every
               ``rxl_clkN``, and   ``apb_clk`` cycles, the two synchronizer stages, the core register, the
               the bridge's view   clock gates' latch cycle and the 8-entry buffers     lanes' alignment
               of the core
``apb_rst_n``  ``apb_clk``         4 ``apb_clk`` cycles (32 ns)                         the APB bridge only
============== =================== ==================================================== ==========================

A core reset alone:

- drops ``eq_valid`` and drives ``eq_data`` to zero from the third (or,
  when the first synchronizer stage resolves late, the fourth) ``core_clk``
  edge after the pin falls, until the lanes are aligned again;
- returns every register of the map to its reset value: slots free, tables
  zero, step table to its reset values, scans and searches stopped;
- starts the clearing of the three profile macros when it ends (256 cycles,
  ``STATUS.prof_clear``); the profile reads zero once the clear is done;
- makes the bridge answer every APB access at once with ``apb_slverr`` while
  the core is in reset. An access that is already waiting for the core when
  the reset arrives also ends with ``apb_slverr``, and a write in it may or
  may not have taken effect.

After a core reset the lanes align again at the first frame strobe whose
edge finds all four lanes' synchronized flags set (see Lanes and latency),
with the same latency as before.

An APB reset alone returns the bridge to idle with ``apb_ready`` high and
``apb_slverr`` low. While the bridge is held in reset, from the third
``apb_clk`` edge after ``apb_rst_n`` falls to the second edge after it
rises, every access ends in its first access cycle with ``apb_slverr`` and
changes nothing. A transfer that was waiting for the core when the reset
took hold is lost and ends with ``apb_slverr``. A write in it may or may not
have taken effect, since a write that had already reached the core is
carried out there. The core keeps running, and a new transfer waits until
the core has finished the old one. ``apb_ready`` stays low for that time.

No port accepts a transfer while the logic behind it is in reset: the lanes'
data are dropped, ``tx_data`` is not written into the history, and APB
accesses end with ``apb_slverr`` in a core reset and in an APB reset alike.

Ports
-----

======================================= ==== ============ =================================================================
Port                                    Dir  Clock        Meaning
======================================= ==== ============ =================================================================
``rxl_clkN``                            in   own          forwarded lane clock, N = 0..3
``rxl_dataN`` [47:0]                    in   ``rxl_clkN`` samples 6N..6N+5; sample 6N+k in bits [8k+7:8k], two's complement
``rxl_markerN``                         in   ``rxl_clkN`` high with the word sent on a frame strobe
``core_clk``, ``core_rst_n``            in   \-           core clock and reset
``tx_data`` [47:0]                      in   ``core_clk`` 24 PAM4 symbols, symbol 0 (the earliest) in [1:0]
``tx_valid``                            in   ``core_clk`` ``tx_data`` carries symbols
``frame_strobe``                        in   ``core_clk`` one cycle high at the start of a frame
``eq_data`` [191:0]                     out  ``core_clk`` cleaned sample i in bits [8i+7:8i], sample 0 the earliest
``eq_valid``                            out  ``core_clk`` ``eq_data`` carries samples
``apb_*``                               both ``apb_clk``  APB4 slave, 16-bit byte address, 32-bit data
``scan_en``, ``scan_mode``              in   static       low in ``func``, high in ``shift``
``scan_in`` [19:0], ``scan_out`` [19:0] both shift        20 scan chains
======================================= ==== ============ =================================================================

Symbol codes 0, 1, 2 and 3 stand for the levels -3, -1, +1 and +3.
``apb_prot`` is accepted and ignored. ``scan_mode`` is not read inside the
block: every reset synchronizer stage is a scan flop, so a test pattern sets
each domain's reset like any other register, and no reset bypass is needed.

Lanes and latency
-----------------

Each lane captures its 48 data bits and its marker on the rising edge of its
own clock and writes them into an 8-entry elastic buffer. The core side reads
the buffers at a fixed cycle of the frame, so the latency does not depend on
lane phase or skew.

Interface assumptions, which the testbench holds:

- A lane's marker word reaches its pins no earlier than the ``core_clk`` edge
  that samples ``frame_strobe`` high, and less than three ``core_clk`` cycles
  later. This window covers up to two cycles of lane-to-lane skew and any
  phase.
- Frames are at least 16 cycles long, and every frame strobe comes with a
  marker word on every lane.

Call the ``core_clk`` edge that samples ``frame_strobe`` high edge s. Each lane
sets its ``aligned`` flag when it captures its first marker after reset, and
the flags are synchronized into ``core_clk``. At edge s the block notes
whether all four synchronized flags are set. If they were and the lanes are
not yet loaded, every lane loads its read register at edge s + 5 from the
buffer entry that carries the marker, and both pointers run freely from then
on. At edge s + 5 of every later strobe the block checks that each lane's read
register holds a marker word, and sets that lane's sticky
``STATUS.align_error`` bit when it does not (visible after edge s + 6; a
new error in the cycle of ``CTRL.error_clear`` is kept). Alignment normally
takes two frames after reset: the first frame sets the flags and the second
loads. It takes three when the first strobe comes within about two cycles of
the reset's release, because its markers arrive while the lanes are still in
reset, and rarely one, when a strobe sampled just before the release has its
markers captured after it. The latency is the same in every case.

A lane's marker word *reaches its pins* at the rising lane clock edge that
captures it; the window above is stated for that edge.

The marker word reaches ``eq_data`` at edge s + 8. The latency from the lane
pins to the east output register is 8 cycles, counted from the strobe edge,
after every reset and at every lane phase. ``eq_valid`` rises with the first
loaded word and stays high until the next core reset. Before that,
``eq_data`` is zero.

History and the lag timeline
----------------------------

The history writer takes ``tx_data`` and ``tx_valid`` every cycle and writes
two cycles (96 bits of symbols and two valid bits) into one 98-bit word of
each of the five history macros: 256 words, 12,288 symbols, about 463 ns.

Lags are counted in symbols on one timeline. Number the ``core_clk`` edges.
The symbols that the north input register takes at edge t have the indices
24t + j (j = 0..23, symbol j of ``tx_data``). The samples that ``eq_data``
holds after edge c have the indices 24c + i (sample i). Lag L pairs sample
index n with symbol index n - 24 * HIST_OFFSET - L, where HIST_OFFSET is 8
cycles. A symbol is *valid* when ``tx_valid`` was high with it and it has
been written since the last core reset. An invalid symbol contributes zero
everywhere.

The locator measures lags 0 to 12,287. A slot with delay D uses lags D, D+1
and D+2 for its taps 0, 1 and 2, and lags D-1 (early) and D+3 (late) for
tracking. Delays are held to 1..12,284, so an echo centred on lag l is
covered for l = 2..12,285 (D = l - 1). These are the same for every slot and
for the locator, and every write of a delay is clamped to them.

Canceller slot
--------------

A slot holds three tap tables of four 21-bit signed entries with 12 fraction
bits. For each sample n of a cycle and each tap t, the entry selected is the
one of the code of the symbol at lag D + t. The slot's estimate of sample n
is the sum of its three selected entries (zero for an invalid symbol),
shifted right arithmetically by 12 bits, an 11-bit signed value. It is zero
while the slot is free, and while the slot refills its history window: after
a delay write or a load at edge k, the estimates registered at edges k+1 to
k+16 are zero.

A slot follows a tracking move of one symbol without a gap. Its window can't
catch up with a long drift towards shorter delays, though, because it reads
one word every two cycles, the symbol rate. A move to a shorter delay onto a
delay of 3 modulo 48, other than 3, that lies at least 41 below the longest
delay since the slot's last delay write, load or refill makes the slot
refill by itself: with n the registering edge of the window's last counted
word, the estimates registered at edges n+11 to n+17 are zero, and those
words neither adapt nor count. The count is 41 to 88 moves, 41 from a delay
of 44 modulo 48. ``SLOT_STAT.covered`` is set once 48 x (words written since
reset) exceeds D + 170, or all 256 words are written.

The output row forms, for each sample, sample minus the four slots'
estimates, saturated symmetrically to -127..127: a difference of -128 or
below gives -127, and one of 128 or above gives 127. With every slot free
an input sample of -128 therefore leaves as -127. The code -128 never
leaves the block, so the equalizer can negate any sample or take its
magnitude without overflow. That is ``eq_data`` and also the residual that
adaptation and the locator use. Release 1.1 saturated to -128..127, so a
difference of -128 or below gave -128 there. While ``eq_valid`` is low, ``eq_data`` is
zero and nothing adapts.

Adaptation
~~~~~~~~~~

With ``adapt_en`` set on a slot in use, the tables are updated at every
second ``core_clk`` edge, each time from two residual samples of one
``eq_data`` word. Number the ``core_clk`` edges from the release of the core
domain's synchronized reset, n = 1, 2, 3 and so on (seen from the pin, the
synchronizer can move this by one edge, so a testbench accepts either
phase). The word registered at an even edge n updates the tables at edge
n + 2, from its samples at positions a = j and b = j + 12, where
j = (n / 2) mod 12. Words at odd edges are not used. For each of the 12
entries,

  entry(k+1) = sat21(entry(k) + delta)

where delta is

- step * residual_a when the symbol of sample a at that tap selects the
  entry and that of sample b does not,
- step * residual_b in the opposite case,
- (step * (residual_a + residual_b)) >> 1, arithmetically, when both select
  it,
- zero when neither does.

The products have 22 bits with 12 fraction bits (the sum of both residuals
times the step needs 23 before it is halved). The step is the slot's
entry of the step table (14-bit unsigned, 12 fraction bits, reset values 2,
4, 41 and 205 for 2mu = 0.0005, 0.001, 0.01 and 0.05). This is the LMS
update of the adaptive canceller in *Diseño e implementación sobre FPGA de un
filtro notch sintonizable y controlado desde PC*, section 2,
w(k+1) = w(k) + 2mu e(k) x(k), with x equal to one for the selected entry,
and its step table of section 4. Where both samples select an entry, it
takes their mean error, so no entry moves by more than one step times the
largest residual in an update.

An update is skipped whole when any of the six symbols of samples a and b is
invalid, or when samples a and b select the same entry in two or three of
the three tables. ``adapt_en`` and ``in_use`` are taken at the product edge,
one edge before the update. A word whose estimate the slot did not make
(free or refilling when the estimate was registered) neither updates nor
counts for tracking. After a tracking move at edge k (below), the updates at
edges k+1 and k+3 are dropped, because their symbols belong to the old
delay. After a delay write or a load at edge k, the updates at edges k+1 to
k+19 are dropped: the words registered during the 16-cycle refill have no
tap symbols to update with.

Loop delay and margin. An entry change at edge k reaches the slot's estimate
register at k+1, ``eq_data`` at k+2, the product register at k+3 and can
change the entry again at k+4, for every slot. We model a common error e in
the entries as

  e[n+1] = e[n] - g e[n-d]

where n counts updates, d is the loop delay in updates and g is the gain of
one update on a sample's estimate, summed over the slots. It is stable when
every root of z^(d+1) - z^d + g lies inside the unit circle. Updates come
every second edge, so update n sees the tables as they were after update
n - 2, which makes d = 1, stable for g below 1. With random symbols each
residual sample moves three entries, each used by a quarter of the samples,
so g = slots x 2 x 3 x step / 4, which is 0.3 for four slots at 2mu = 0.05.
Whatever the symbols, an entry moves by at most one step times the largest
residual, so a sample's estimate moves by at most 3 x step of it for each
slot, and g is at most 0.6 for four slots at 0.05: a margin of 1.67 for any
pattern. Adding both samples' deltas to a shared entry instead of taking
their mean would double that worst case to 1.2. The testbench adapts four
slots at 0.05 with random symbols, with one level held, and with repeating
patterns of period 2 to 8. Samples a and b lie 12 symbols apart, so with one
level held, or a pattern whose period divides 12 (2, 3, 4, 6), the skip rule
skips every update and the tables stay as they are; periods 5, 7 and 8 adapt.

Departure from the requirements. The requirements ask that each entry move
by step times residual using two samples per cycle. The slot uses the two
samples of every second edge, one sample per cycle on average, because
updates at every edge are not stable for every transmit pattern at the
largest step. An update at every edge would see the tables as they were
four updates before (d = 3, the four-edge loop above), or three updates
before if the loop lost one register (d = 2, a three-edge loop). At the
worst-case gain g = 0.6 (four slots, step 205/4096 for 2mu = 0.05) the
largest pole magnitudes are:

============================= === ============ ===============
Update rule                   d   Stable for g Pole at g = 0.6
============================= === ============ ===============
every edge, four-edge loop    3   below 0.445  1.06
every edge, three-edge loop   2   below 0.618  0.99
every second edge (the slot)  1   below 1      0.77
============================= === ============ ===============

With the step exactly 205/4096 (g = 0.6006) the poles are 1.064, 0.992 and
0.775. Updates at every edge would diverge in the four-edge loop, and a
three-edge loop would be stable with no margin, its error falling by less
than 1% an update. The testbench run ``patterns`` showed the divergence while
the slot still updated at every edge: a transmit pattern of period 5 locked
a residual sample to one pattern phase and the loop diverged. With the
chosen rule that run passes. The cost is that half of the residual samples
are not used. It does not slow the settling of a common error: at the
random-symbol gain of 0.3 such an error shrinks by a factor of 0.55 every
two cycles, about 0.74 a cycle, where updates at every edge in the
four-edge loop would give 0.92 a cycle.

Free and in use
~~~~~~~~~~~~~~~

``SLOT_CFG.in_use`` marks a slot in use. A free slot is inactive: its
estimate is zero, it does not adapt or track, and the edge that clears
``in_use`` also clears its tables. APB writes to a free slot's tables and
delay take effect, so firmware can preload a slot and then mark it in use.

Delay tracking
~~~~~~~~~~~~~~

With ``track_en`` set on a slot in use, the slot correlates the two residual
samples with the levels of their early symbols (lag D-1) and late symbols
(lag D+3) over 2^(6 + ``track_log2``) words (``track_log2`` above 9 counts
as 9), in 26-bit signed sums E and L, from the same words and positions as
the update, counting only words with ``eq_valid`` high that the update skip
rule does not skip; a window therefore spans at least twice its count in
cycles. A window also ends with its next counted word, which is its last,
when ``track_log2`` is lowered below the count reached. Otherwise its length
follows ``track_log2`` as it changes, so raising it lengthens the running
window. At edge n+5, where n is the registering edge of the window's last
counted word, it moves the delay to D-1 when abs(E) > abs(L) + 256 *
``track_thr``, or to D+1 when abs(L) > abs(E) + 256 * ``track_thr``, within
the delay range, and counts the move in ``SLOT_STAT.moves``. On a move to
D-1 the tables shift: tap 0 takes zero, tap 1 takes the old tap 0 and tap 2
the old tap 1. On a move to D+1, tap 0 takes the old tap 1, tap 1 the old
tap 2, and tap 2 takes zero. The tables shift at edge n+6, and the estimates
registered from edge n+7 use the new delay and the shifted tables. The sums
restart after every window, move or delay write.

``track_en``, ``in_use`` and ``track_log2`` are taken at the edge that adds
a word to the sums (n+2 for the word registered at n), and ``track_thr`` at
edge n+4 of a window whose last counted word was registered at n. Tracking
counts the words that the update rules neither skip nor drop. The sums are
cleared in every edge in which the slot does not track and in the edge of
every move, delay write or load. A move not yet made when tracking stops is
dropped, and a refill runs on when ``in_use`` falls.

Locator
-------

The locator uses residual samples 0, 6, 12 and 18 of each valid
``eq_data`` word. Window w covers lags w * LAGS to w * LAGS + LAGS - 1, and
there are 12,288 / LAGS windows. For every lag l of the window it sums,
over 2^k cycles (k = ``SCAN_CFG.window_log2``, 6 to 16),

  acc(l) = sum over p in {0, 6, 12, 18} of residual_p x level(symbol at lag l of sample p)

in a 28-bit signed accumulator (a product with an invalid symbol is zero). A
window starts only once the history covers its oldest lag, and cycles with
``eq_valid`` low do not count. At the end of the window each accumulator
becomes an 8-bit log magnitude: zero for zero, else ((e + 1) << 3) | m,
where e is the position of the leading one of abs(acc) and m the three bits
below it, zero-filled below bit 0 (abs(acc) = 3 gives 20). The log values
are written 16 lags to a profile word: lag b lands in byte b mod 16 of word
(b / 16) mod 256 of profile macro b / 4096, byte 0 in bits [7:0].

A scan runs windows ``first_window`` to ``last_window`` (a last below the
first counts as the first), one after another, and is started by writing
``CTRL.scan_start``. At LAGS = 24 a window is one and a half profile words,
so windows run in pairs: the first is rounded down to even and the last up
to odd. A start while a scan or search runs is ignored, and so are writes to
``SCAN_CFG``, ``SCAN_RANGE`` and ``SEARCH_CFG`` in that time, so the search
always uses the settings of its own scan. Each window costs 16 cycles beyond
its 2^k at LAGS = 24 and 32, and 18 at 48, for the reader's refill and the
log conversion, so a full scan at the longest window takes 512 x 65,552
cycles, about 30.3 ms at LAGS = 24 (22.7 ms at 32, 15.2 ms at 48).

A window opens once 48 x (words written since reset) reaches its oldest lag
plus 144, or 7 cycles after the whole history has been written. Between
scans the locator leaves its history copy unread.

Peak search
-----------

With ``CTRL.search_en`` set, the end of a scan starts the peak search. The
bit is taken when a scan ends, and clearing it does not stop a running
search. It reads the scanned profile words once for each free slot, in slot
order. Each pass takes the largest bin that is at least ``threshold`` + 8k,
where k is the scan's ``window_log2``, and that lies more than
``separation`` lags from every bin already taken in this search and from the
centre lag (D + 1) of every slot in use. Of equal bins the lowest lag wins.
A pass that finds nothing ends the search. Each pass takes the other slots'
``in_use`` and delays at its start, and reads one bin per cycle, so four
passes over the whole profile take about 49,200 cycles (44 us). A slot that
APB marks in use during its own pass is not loaded; that pass's bin is not
taken, and the search goes on with the next free slot. Otherwise the slot of
that pass is loaded: its delay becomes the clamped bin - 1, its tables are
cleared, and ``in_use`` is set. Adaptation and tracking keep their settings.

Profile macros
--------------

The three profile macros have one port each. In a cycle that they are wanted
by several users, the order is: the clear after reset, the locator's writes,
the peak search's reads, then APB reads. An APB read of the profile waits
with ``apb_ready`` low until it is served.

From release 1.3 each profile macro takes the clock through a clock gate of
its own, enabled by its chip enable, so it is clocked only in the cycles that
access it. A macro does nothing on an edge with its chip enable low, so the
function is unchanged. In the workload run the three profile macros are
accessed in 0.7% to 2.0% of the cycles, while the macro's power view prices
every clock edge alike (1.345 pJ an edge); ungated, their clocks drew about
9 mW of the block's 128.6 mW (``runs/r21_release13.rst``). The five histogram
macros are accessed in 86% to 91% of the cycles and stay ungated. In shift
the gates are open.

Register map
------------

All registers are 32 bits at word addresses. Reserved bits read zero. A read
or write of an unmapped address, a write to a read-only register, and any
access while the core or the bridge is in reset end with ``apb_slverr`` and
change nothing. Byte strobes are honoured on every writable register; a
write with no strobe set changes nothing.

======================= =========== ===== ===================================================================
Address                 Name        Type  Fields (reset value)
======================= =========== ===== ===================================================================
0x0000                  ID          RO    [31:8] 0xBEC0_00, [7:0] LAGS
0x0004                  CTRL        RW    [0] scan_start (write 1 to start, reads 0); [1] search_en (0);
                                          [2] error_clear (write 1 clears the align errors, reads 0)
0x0008                  STATUS      RO    [0] scan_busy, [1] search_busy, [2] prof_clear, [3] aligned
                                          (``eq_valid``), [7:4] lane aligned flags, [11:8] align_error,
                                          [15:12] slot in_use
0x000C                  SCAN_CFG    RW    [4:0] window_log2 (6); writes are clamped to 6..16
0x0010                  SCAN_RANGE  RW    [9:0] first_window (0), [25:16] last_window (0); clamped to the
                                          window count - 1
0x0014                  SEARCH_CFG  RW    [13:0] separation (8), [23:16] threshold (0)
0x0020 + 4m             STEPm       RW    [13:0] step table entry m, m = 0..3 (2, 4, 41, 205)
0x0040 + 16n            SLOT_CFGn   RW    [0] in_use (0), [1] adapt_en (0), [2] track_en (0), [5:4] step_sel
                                          (0), [11:8] track_log2 (0), [31:16] track_thr (0)
0x0044 + 16n            SLOT_DELAYn RW    [13:0] delay (1); writes are clamped to 1..12,284; reads give the
                                          delay in force
0x0048 + 16n            SLOT_STATn  RO    [0] covered (set once 48 x (words written since reset) exceeds D + 170, or all 256 words are written), [15:8] moves (moves since reset, modulo 256; delay writes and loads keep it)
0x0100 + 64n + 16t + 4v TABLEn      RW    [20:0] entry of level v of tap t, sign-extended on read (0)
0x8000 + 4q             PROFILE     RO    bins 4q to 4q+3, bin 4q in [7:0], q = 0..3,071
======================= =========== ===== ===================================================================

Slot n is 0..3. ``in_use`` is also set by the peak search, and the delay and
tables are also written by the peak search and by tracking.

An address with bits [1:0] not zero is unmapped. Byte strobes merge with the
register's current value, and a clamp applies to the merged field (0x20
written to ``SCAN_CFG`` gives 6). A write whose strobes miss every byte of a
field that has a side effect (the delay in bytes 0 and 1 of ``SLOT_DELAY``,
the entry in bytes 0 to 2 of a table word) does nothing there. A table write
with partial strobes takes its other bytes from the entry as it stood three
edges before the edge that writes it, so one or two adaptation updates of
that entry are lost. A write of ``STEPm`` or ``SLOT_CFG.step_sel`` at edge k
is used by the products registered from edge k+3, while ``adapt_en`` and
``in_use`` written at k already gate the product registered at k+1.

Floorplan and clocking
----------------------

The floorplan, pins, power grid and clock trees are described in the
document *Floorplan and clocking*.
