# Timing setup and reports shared by the stages from the clock tree on

# Libraries at SS and FF and the func constraints, with the scan controls left free. The flow
# keeps to one mode because timing takes several times as long with both loaded. Freed, scan_en
# brings in the shift paths, and scan_in gets the hold budget that shift gives it.
proc read_timing {} {
    define_corners ss ff
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner ff $lib
    }
    read_constraints
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
    # Chains 0 to 3 shift on the lane clocks, chain 4 on apb_clk and the rest on core_clk.
    set chain_clocks {rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 apb_clk}
    foreach port [get_ports {scan_in[*]}] {
        regexp {\[(\d+)\]} [get_name $port] -> chain
        set clock [lindex $chain_clocks $chain]
        if {$clock eq ""} {
            set clock core_clk
        }
        set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Writes timing.txt (worst and total slack at each corner), cells.txt (cells, SLVT share and
# utilization) and the worst paths into the stage folder.
proc stage_report {stage_dir} {
    set report [open $stage_dir/timing.txt w]
    puts $report [format "%-6s %-6s %10s %12s %9s" corner check wns_ps tns_ps failing]
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set failing [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            set wns inf
            foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
                set wns [expr {min($wns, [get_property $path slack])}]
            }
            puts $report [format "%-6s %-6s %10.1f %12.1f %9d" $corner $check $wns $tns [llength $failing]]
        }
    }
    close $report

    foreach corner {ss ff} {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} \
            -digits 1 >> $stage_dir/paths_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {fanout cap slew} \
            -digits 1 >> $stage_dir/paths_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

    # Cells, SLVT share and utilization. Fillers are left out, taps and macros count in the area.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set report [open $stage_dir/cells.txt w]
    puts $report [format "cells %d" $cells]
    puts $report [format "slvt %d %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
    puts $report [format "utilization %.1f%%" [expr {100.0 * $area / $core_area}]]
    close $report
}

# Appends a routing figure to route.txt. A report file given as the value counts its violations:
# gcell edges over capacity after global routing, or markers left by the detailed router.
proc route_report {stage_dir name value} {
    if {[file exists $value]} {
        set file [open $value]
        set value [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    set report [open $stage_dir/route.txt a]
    puts $report [format "%-24s %d" $name $value]
    close $report
}

# Global routes of every net, with the router's report kept in the log. Returns the overflow,
# read from the total of the router's congestion table. The router's marker file is no count,
# because a route that leaves no overflow keeps the markers of an earlier one in it.
proc global_route_overflow {stage_dir name args} {
    with_output_to_variable log {
        global_route -congestion_report_file $stage_dir/$name.rpt -verbose {*}$args
    }
    puts $log
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
        error "route: the global router printed no congestion table"
    }
    return $overflow
}

# Gives every movable cell within REACH um of a gcell edge in the router's congestion report
# SITES free sites on each side, and returns how many cells it padded.
proc pad_near_edges {report reach sites} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $report]
    set edges [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $file]]
    close $file
    set reach [expr {$reach * $dbu}]
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach {match x0 y0 x1 y1} $edges {
            if {$x > $x0 * $dbu - $reach && $x < $x1 * $dbu + $reach &&
                $y > $y0 * $dbu - $reach && $y < $y1 * $dbu + $reach} {
                lappend names [$inst getName]
                break
            }
        }
    }
    if {[llength $names]} {
        set_placement_padding -instances $names -left $sites -right $sites
    }
    return [llength $names]
}

# Hold repair
# Only the ends under the margin are padded, each to the margin (the router's options of
# HOLD_OPTIONS): left to itself the repair also keeps slack in hand at ends that meet it, which
# put about 730 buffers on core_clk ends that met the margin in release 1.1. The kit's delay cells HB1xp67 to HB4xp67, which the bar on fractional
# drives keeps from every other step, are allowed here, since a port or macro input that needs
# four buffers of delay needs about half as many delay cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin {*}$::env(HOLD_OPTIONS)
    set_dont_use $::hold_cells
}

# Parasitics of the routed database
# The router's own extraction read the design otherwise than sign-off does: on r28's final
# layout it gave 8% more capacitance and next to no via resistance once the platform's RC
# settings were sourced, and read hold at FF up to 8 ps above sign-off's, most at macro inputs
# and at ends behind long clock branches. The open OpenROAD extracts instead, from the DEF, as
# sign-off does (flow/extract.tcl); its file equalled sign-off's, and timed here, no end's hold at
# FF read more than 0.4 ps above sign-off's.
proc extract_spef {def spef log} {
    exec env DEF_FILE=$def SPEF_FILE=$spef openroad -threads 1 -no_splash -exit \
        $::env(FLOW_DIR)/extract.tcl > $log 2>@1
    if {![file exists $spef]} {
        error "extract: no parasitics in $spef (see $log)"
    }
}

# Extracts the database as it stands into STAGE_DIR/NAME.spef and reads it at both corners.
proc extract_wires {stage_dir name} {
    set def $stage_dir/extract_$name.def
    write_def $def
    extract_spef $def $stage_dir/$name.spef $stage_dir/extract_$name.log
    file delete $def
    read_spef $stage_dir/$name.spef
}
