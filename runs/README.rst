Runs
====

One row for each run that decided something. Timing is at SS in mode
``func`` unless the row says otherwise: the layout tool's estimate with ideal clocks
for placement rows, sign-off's extracted timing for sign-off rows. Hold is
the worst over SS, TT and FF. Overflow is global routing's count of gcell
edges over capacity, or from r08 on the tracks over capacity in the
router's own table (from r10 the most of the routing stage's and the ECO's
routes); DRC is the router's violations, then sign-off's DRC
items. Area is the cell area with the macros (synthesis), or the die.

=== ==================== ======== ======== ============= ========= ======= ============================= ===========================
Run Stage reached        WNS (ps) TNS (ps) Hold (ps)     Overflow  DRC     Cells, area                   Record
=== ==================== ======== ======== ============= ========= ======= ============================= ===========================
r01 placement            -147.7   -37,161  \-            \-        \-      85,334; 23,244 um2            ``r01_first_synthesis.rst``
r02 placement            -67.4    -3,980   \-            \-        \-      82,921; 22,779 um2            ``r03_placed_timing.rst``
r03 placement            -68.9    -2,412   \-            \-        \-      81,059; 22,679 um2            ``r03_placed_timing.rst``
r04 GDS; timing sign-off +38.4    0        -47.6 (shift) \-        0       94,608 placed                 ``r05_first_route.rst``
r05 GDS; timing sign-off +31.3    0        +5.9          286 edges 0       92,834 placed; 59.8%          ``r05_first_route.rst``
r06 whole sign-off       +31.3    0        +5.6          286 edges 0; pass die 43,936 um2                ``r06_first_signoff.rst``
r07 whole sign-off       +31.8    0        +4.9          354 edges 0; pass 90,001 placed; die 43,802 um2 ``r07_signoff.rst``
r08 whole sign-off       +46.8    0        +5.4          30 tracks 0; pass 90,296 placed; die 43,802 um2 ``r08_congestion.rst``
r09 whole sign-off       +46.8    0        +5.4          30 tracks 0; pass 90,296 placed; die 43,802 um2 ``r09_signoff.rst``
r10 whole sign-off       +39.7    0        -6.1          0 tracks  0; pass 88,892 placed; die 43,802 um2 ``r10_global_route.rst``
r11 whole sign-off       +35.2    0        +5.5          0 tracks  0; pass 89,190 placed; die 43,802 um2 ``r11_signoff.rst``
r12 release sign-off     +35.2    0        +5.5          0 tracks  0; pass 89,190 placed; die 43,802 um2 ``r11_signoff.rst``
r13 whole sign-off       +28.9    0        +5.7          0 tracks  0; pass 90,465 placed; die 43,802 um2 ``r13_signoff.rst``
r14 release sign-off     +28.9    0        +5.7          0 tracks  0; pass 90,465 placed; die 43,802 um2 ``r13_signoff.rst``
r15 ECO 1.2 sign-off     +25.1    0        +5.7          0 tracks  0; pass 90,537 placed; die 43,802 um2 ``r15_eco12.rst``
r16 DRC draws, 1.2       \-       \-       \-            \-        0 (24)  90,537 placed                 ``r16_drc_coverage.rst``
r17 ECO 1.2, clean       +25.1    0        +5.7          0 tracks  0; pass 90,537 placed; die 43,802 um2 ``r15_eco12.rst``
r18 whole sign-off, 1.1  +28.9    0        +5.7          0 tracks  0; pass 90,465 placed; die 43,802 um2 ``r13_signoff.rst``
r19 ECO 1.2, clean       +25.1    0        +5.7          0 tracks  0; pass 90,537 placed; die 43,802 um2 ``r15_eco12.rst``
r20 ECO 1.2, clean       +25.1    0        +5.7          0 tracks  0; pass 90,537 placed; die 43,802 um2 ``r15_eco12.rst``
r21 whole sign-off, 1.3  +14.4    0        +2.5          0 tracks  0; open 88,811 placed; die 43,802 um2 ``r21_release13.rst``
r22 DRC draws, 1.3       \-       \-       \-            \-        0 (24)  88,811 placed                 ``r22_drc_coverage.rst``
r23 release sign-off     +14.4    0        +2.5          0 tracks  0; fail 88,811 placed; die 43,802 um2 ``r21_release13.rst``
r24 whole sign-off, 1.3  +15.9    0        -0.4          0 tracks  0; fail 87,504 placed; die 43,802 um2 ``r24_release13.rst``
r25 whole sign-off, 1.3  +15.9    0        +2.7          0 tracks  0; open 87,672 placed; die 43,802 um2 ``r24_release13.rst``
r26 release sign-off     +15.9    0        +2.7          0 tracks  0; fail 87,672 placed; die 43,802 um2 ``r24_release13.rst``
r27 DRC draws, 1.3       \-       \-       \-            \-        0 (24)  87,672 placed                 ``r27_drc_coverage.rst``
r28 whole sign-off, 1.3  +15.7    0        +1.9          0 tracks  0; pass 83,867 placed; die 43,802 um2 ``r28_release13.rst``
r29 release sign-off     +15.7    0        +1.9          0 tracks  0; pass 83,867 placed; die 43,802 um2 ``r28_release13.rst``
r30 DRC draws, 1.3       \-       \-       \-            \-        0 (24)  83,867 placed                 ``r28_release13.rst``
r31 whole sign-off, 1.3  +10.2    0        +4.1          0 tracks  0; pass 84,505 placed; die 43,802 um2 ``r31_release13.rst``
r32 release sign-off     +10.2    0        +4.1          0 tracks  0; pass 84,505 placed; die 43,802 um2 ``r31_release13.rst``
r33 DRC draws, 1.3       \-       \-       \-            \-        0 (24)  84,505 placed                 ``r31_release13.rst``
r34 whole sign-off, 1.3  +10.2    0        +6.0          0 tracks  0; pass 84,983 placed; die 43,802 um2 ``r34_release13.rst``
r35 release sign-off     +10.2    0        +6.0          0 tracks  0; pass 84,983 placed; die 43,802 um2 ``r34_release13.rst``
=== ==================== ======== ======== ============= ========= ======= ============================= ===========================

``signoff.csv`` holds the figures of r34 (``belukha_ec``, release 1.3; r31's,
r28's, r25's and r21's until then, r13's before) and of r15 (``belukha_ec-eco12``), written by
``signoff run --record``; r14's release run, r17, r18, r19, r20, r23, r26,
r29, r32 and r35 compared their figures with them. ``r13_hold_buffers.rst``
classes the hold buffers of the r13 layout by the ends that they pad. r16's
DRC entry gives the violations over its draws, and their number.

Placed cells count the standard cells without taps and fill, and the eight
macros. For r13 the flow's report of the ECO stage (``build/9_eco/cells.txt``,
which leaves the macros out) gives 90,457, so 90,465 placed. Up to the
release 1.3 work the rows of r15 to r20 gave 90,529, the figure of the 1.2
ECO stage's report (``build/eco12/2_eco/cells.txt`` at commit 0a12d86), which
leaves the macros out as well: 90,457 and the ECO's 72 cells. With the
macros, as the other rows count, 1.2 has 90,537 placed cells; the rows now
say so. The 1.2 layout rebuilt at commit 0a12d86 for release 1.3 gave both
reports' figures again.
