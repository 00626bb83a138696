# Cells and repair settings that the layout stages share, from placement on

# Cells
# DFFHQx4 has no scan twin, and the asynchronous flop none that scan can take. The fractional
# drives crowd the pins, as in the platform's own list; the kit's delay cells among them serve
# hold repair alone (timing.tcl). The kit's DC clock gates (ICGx2p67DC to ICGx8DC) take
# 0.700 um2 each, 2.2 times ICGx5 (0.321 um2), the largest of the other gates: repair put 80
# of them on the RTL's and the inferred gates in trial t26, and without them (t31) the gates
# took ICGx5 and smaller, and the layout had 30 um2 less (runs/r24_release13.rst).
set_dont_use {DFFHQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}

# Slack beyond the target
# Timing-driven placement and setup repair give the slack beyond their target back for area and
# power: in trial t26, 571 cells, 95 um2 and 138 hold cells fewer than without (t25).
set_opt_config -spend_slack 1

# Setup repair, on every stage from the tree on
# It sizes, buffers and swaps pins, and rebuilds no cones of logic: in r21 the rebuilt cones took
# 2,707 cells in place of 1,407 synthesized ones, and without them (t25) the layout had 713 fewer
# cells and 61 um2 less, for 7 ps of the ECO's setup slack. The finish that closes near misses by
# higher prices and changes in the clock tree stays out.
proc repair_setup {} {
    repair_timing -setup -skip_last_gasp -skip_remap
}
