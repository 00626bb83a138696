# Floorplan: die, macro row, pins, taps and layers

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design belukha_ec
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die
# The outline is fixed from RTL freeze on: the netlist of the freeze (22,661 um2 with the macros)
# at 54% starting utilization, as a 1.6:1 rectangle lying west to east, gave 600 rows of 4,797
# sites (259.04 x 162.00 um) and a 2.16 um margin, a die of 263.36 x 166.32 um. The row count is
# a multiple of eight (2.16 um), so the core's north edge lies on the 48 nm grid of M4 and the
# macros put there keep their pins on track. A new netlist changes the starting utilization,
# which the floorplan check holds near 54%, and never the outline.
set rows 600
set sites 4797
set margin 2.16
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Starting utilization
# The check of the floorplan reads it back from the database.
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start [expr {$design_area / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start
puts [format "floorplan: design %.1f um2, core %.2f x %.2f um, %.1f%% used" \
    $design_area $core_width $core_height [expr {100 * $start}]]

# Macros
# One row along the core's north edge, west to east as the data flow runs: the profile macros
# beside the locator columns, then the locator's history copy, then the slots' copies. Each logic
# column between two macros gets the pins of both (MY puts the pins on the east edge, R0 on the
# west edge), and the pinless backs of neighbouring macros abut.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_hist\[(\d+)\]\.} $name -> index]} {
        dict set macros hist$index $inst
    } elseif {[regexp {^u_profile_store\..*\[(\d+)\]} $name -> index]} {
        dict set macros prof$index $inst
    } else {
        error "floorplan: macro $name has no place in the row"
    }
}

set row {
    {prof0 MY} column {prof1 R0} {prof2 MY} column {hist4 R0}
    {hist0 MY} column {hist1 R0} {hist2 MY} column {hist3 R0}
}
set wanted [lsort [lmap item [lsearch -all -inline -not $row column] {lindex $item 0}]]
if {[lsort [dict keys $macros]] ne $wanted} {
    error "floorplan: found macros [lsort [dict keys $macros]], the row wants $wanted"
}
set macro_width [expr {[[[dict get $macros hist0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $macros hist0] getMaster] getHeight] / double($dbu)}]

# The free width goes to the lane receivers in the west, four logic columns and the output row in
# the east, a column taking four thirds of an edge strip.
set free_width [expr {$core_width - [dict size $macros] * $macro_width}]
set strip [expr {$free_width / (2 + 4 * 4.0 / 3)}]
set column [expr {$strip * 4.0 / 3}]
set macro_grid 0.432
set macro_y [expr {$core_top - $macro_height}]
set x [expr {$core_left + $strip}]
foreach item $row {
    if {$item eq "column"} {
        set x [expr {$x + $column}]
        continue
    }
    lassign $item key orientation
    set x [expr {$macro_grid * ceil($x / $macro_grid - 1e-6)}]
    place_macro -macro_name [[dict get $macros $key] getName] -location [list $x $macro_y] \
        -orientation $orientation -exact
    [dict get $macros $key] setPlacementStatus FIRM
    set x [expr {$x + $macro_width}]
}

# Pins
# Every signal pin stands where release 1.2 has it (flow/pins.tcl, written from 1.2's final DEF),
# so that the block drops into the top as 1.2 does. Those places were found for release 1.0:
# lanes west, lane 0 northmost, a lane's pins running north to south as marker, data 47 to 24,
# clock, data 23 to 0 over a quarter of the edge, so the clock enters among its own pins; north
# the transmit tap, frame strobe and reset over the column between hist2 and hist3, which holds
# the history writer, and the core clock at the centre; east the equalizer, below the macro row
# and facing the south band; south APB and scan, each chain's pins below its ends. Placed anew
# by the pin placer, the pins take another order with every netlist.
source flow/pins.tcl

# Taps
# The platform's tap cell also ends every row, so short rows beside the macros keep a tap at
# each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Layers
# M1 holds the rails and the cells' own pins, and M8 and M9 stay free for the top's grid.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(STAGE_DIR)/belukha_ec.odb
write_def $::env(STAGE_DIR)/belukha_ec.def
