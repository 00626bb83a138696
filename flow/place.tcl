# Placement: global, scan chains, repair, detailed

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_DIR)/cells.tcl
set stage_dir $::env(STAGE_DIR)

# Output row
# The row's registers stay in the east strip below the macros, next to the equalizer's pins, so
# that the sample path and the four slots' estimates meet there and not in the middle of the
# south band, where they crossed the slots' own wiring. Other cells may share the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east 0
set south [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set east [expr {max($east, [[$inst getBBox] xMax])}]
        set south [expr {min($south, [[$inst getBBox] yMin])}]
    }
}
set region [odb::dbRegion_create $block output_row]
odb::dbBox_create $region [expr {$east + 2 * $dbu}] [$core yMin] [$core xMax] $south
set group [odb::dbGroup_create $region output_row]
foreach inst [$block getInsts] {
    if {[string match {u_output_row.*} [$inst getName]]} {
        $group addInst $inst
    }
}
puts "place: [llength [$group getInsts]] output row registers in the east strip"

# Registers at the macros' outputs
# Each macro's read word is registered next to its pins. Left free, the placer drew these
# registers towards the logic that reads them, up to 77 um away, and the read words then crossed
# the macro row on M6, the one horizontal layer over the macros, where they overflowed at the
# pin edges. Each macro's output registers are held in the 6 um beyond the strip that its pins
# keep (below), along the macro's height.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - 9 * $dbu}]
        set x1 [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x0 [expr {[$box xMax] + 3 * $dbu}]
        set x1 [expr {[$box xMax] + 9 * $dbu}]
    }
    set name "read_[string map {\\ {} [ _ ] _ . _} [$inst getName]]"
    set pin_region [odb::dbRegion_create $block $name]
    odb::dbBox_create $pin_region $x0 [$box yMin] $x1 [$box yMax]
    set pin_group [odb::dbGroup_create $pin_region $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                $pin_group addInst [$load getInst]
            }
        }
    }
    puts "place: [llength [$pin_group getInsts]] registers held at the pins of [$inst getName]"
}

# Pin edges
# Each macro's pins leave on M4 through the 3 um beside its pin edge. A soft blockage keeps
# global placement out of that strip, where the pins' own wires take most of the tracks, and
# leaves it to the buffers and registers that repair and legalization put at the pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set strip [odb::dbBlockage_create $block [expr {[$box xMin] - 3 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + 3 * $dbu}] [$box yMax]]
    }
    $strip setSoft
}

# Global placement
# The slots' datapaths fill the south band, whose horizontal tracks run short first. A target
# density of 0.5, under the 0.65 that the tool would take, spreads them into the east strip and
# the columns between the macros, which also leaves those columns room for the hold buffers that
# the macros' pins need. Placement also looks at global routes as it goes and swells the cells
# where they crowd, until the routes ask for at most 80% of the capacity that the routing stage
# will have: the south band's horizontal tracks are near full while the vertical layers are
# half used, and the clock trees and repair still add cells. At 90% five placement seeds left 0
# to 4 tracks over capacity at the routing stage, at 80% 0 to 2 (runs/r10).
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -routability_max_density 0.6 \
    -routability_target_rc_metric 0.8 -density 0.5

# Spare cells
# For changes in metal alone once the masks are made: a cluster of gates at each point of a
# 30 um grid over the standard cell area, the inputs of each tied low by a tie cell of its own
# and the outputs free. Points over a macro, its pin strip or its output registers take none.
# The clusters are legalized alone, with every other cell held where global placement put it,
# and then stay fixed, before the rounds below, so that placement and the trial routes see them.
# The later stages neither size nor remove the cells (dont_touch). There is no spare flop,
# whose clock pin would need a branch of a tree.
set spare_masters {TIELOx1 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 XOR2x1}
set pitch [expr {30 * $dbu}]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
            [expr {[$box xMax] + 10 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
    }
}
set db [ord::get_db]
set spares {}
set clusters 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set free 1
        foreach box $keep_out {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        set low [odb::dbNet_create $block spare_${clusters}_low]
        foreach master $spare_masters {
            set name spare_${clusters}_[expr {$master eq "TIELOx1" ? "tie" : $master}]
            set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ($master eq "TIELOx1" && [$iterm isOutputSignal])} {
                    $iterm connect $low
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            lappend spares $inst
        }
        $low setDoNotTouch 1
        incr clusters
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spares $inst] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
global_connect
puts "place: $clusters clusters of spare cells, [llength $spares] cells"

# Padding from the congestion map
# Trial global routes find the gcell edges over capacity, judged with a reserve of 30%, five
# points over the routing stage's, for the clock trees and the repair buffers still to come.
# Every cell within 10 um of such an edge keeps two free sites on each side, and placement goes
# on from where it stands. This repeats until the trial route is clean, at most six rounds. An
# edge that stays over capacity in the next round has its padded cells take four sites: with
# two sites and four rounds, a few edges stayed over capacity round after round while only a
# few hundred more cells were padded each time.
set_global_routing_layer_adjustment M2-M7 0.30
set padded {}
set reach [expr {10 * $dbu}]
for {set round 1} {$round <= 6} {incr round} {
    with_output_to_variable log {
        global_route -verbose -allow_congestion -congestion_report_file $stage_dir/congestion_trial_$round.rpt
    }
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
        error "place: the trial global route printed no congestion table"
    }
    if {$overflow == 0} {
        puts "place: trial route $round clean"
        break
    }
    set file [open $stage_dir/congestion_trial_$round.rpt]
    set edges [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $file]]
    close $file
    set added 0
    set widened 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set sites [expr {[dict exists $padded $name] ? [dict get $padded $name] : 0}]
        if {$sites == 4} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach {match x0 y0 x1 y1} $edges {
            if {$x > $x0 * $dbu - $reach && $x < $x1 * $dbu + $reach &&
                $y > $y0 * $dbu - $reach && $y < $y1 * $dbu + $reach} {
                if {$sites == 0} {
                    dict set padded $name 2
                    incr added
                } else {
                    dict set padded $name 4
                    incr widened
                }
                break
            }
        }
    }
    puts "place: trial route $round, $overflow tracks over capacity, $added more cells padded,\
        $widened padded cells widened"
    foreach sites {2 4} {
        set names [dict keys [dict filter $padded value $sites]]
        if {[llength $names]} {
            set_placement_padding -instances $names -left $sites -right $sites
        }
    }
    global_placement -incremental -timing_driven -routability_driven -routability_max_density 0.6 \
        -routability_target_rc_metric 0.8 -density 0.5
}
set_global_routing_layer_adjustment M2-M7 0.25
write_db $stage_dir/global.odb

# Scan chains, by the places just found
set scan_step stitch
source $::env(FLOW_DIR)/scan.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $stage_dir/belukha_ec.v

# Timing at SS, func, on placed wires and ideal clocks
estimate_parasitics -placement
set report [open $stage_dir/timing.txt w]
puts $report [format "%-10s %10s %12s %9s" clock wns_ps tns_ps failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    puts $report [format "%-10s %10.1f %12.1f %9d" $clock $wns $tns [llength $paths]]
}
close $report
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_checks -path_group $clock -fields {fanout cap slew} -digits 1 >> $stage_dir/paths.txt
}
report_checks -group_path_count 40 -format end >> $stage_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

# Flow checks
# The stage fails on an unconstrained endpoint, a macro that is loose, outside the core or on
# another, or a supply that is not connected. Constraints that match nothing show in the log,
# which the Makefile reads.
set faults {}
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
if {[regexp {unconstrained endpoint} $setup_report]} {
    lappend faults "unconstrained endpoints:\n$setup_report"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$macro getName] is not fixed inside the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "macro [$macro getName] overlaps [$other getName]"
        }
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net: $message"
    }
}

set checks [open $stage_dir/checks.txt w]
puts $checks [expr {[llength $faults] ? [join $faults \n] : "flow checks passed"}]
close $checks
if {[llength $faults]} {
    error "place: [llength $faults] flow checks failed, see $stage_dir/checks.txt"
}
