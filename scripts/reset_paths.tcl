# Reset paths of the final layout in one mode and corner: pins to synchronizers, synchronizers
# to their registers. Exits non-zero if any of them is left untimed.

foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
set misses 0

proc miss {text} {
    global report misses
    puts $report "MISS $text"
    incr misses
}

# Each endpoint's timing for paths through a pin, by check: constrained with a slack, under a
# path delay bound, or none when no path reaches the endpoint, as under a false path.
proc endpoint_timing {through side} {
    set found [dict create]
    foreach path [find_timing_paths -through $through -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained] {
        set end [get_full_name [get_property $path endpoint]]
        if {[$path is_unconstrained]} {
            dict set found $end unconstrained
        } elseif {[$path is_path_delay]} {
            dict set found $end [list bound [get_property $path slack] [get_name [$path target_clk]]]
        } else {
            dict set found $end [list check [get_property $path slack] [get_name [$path target_clk]]]
        }
    }
    return $found
}

proc worst {values} {
    if {![llength $values]} {
        return "-"
    }
    format "%.1f" [tcl::mathfunc::min {*}$values]
}

# Pins to synchronizer first stages
# Setup is under the bound on reset pins, and hold is expected off.
puts $report [format "%-12s %-52s %-9s %-10s %10s %-10s" pin endpoint clock setup slack_ps hold]
set synchronizers {}
foreach port [get_ports {*_rst_n}] {
    set ends [get_fanout -from $port -flat -endpoints_only]
    set setup [endpoint_timing $port max]
    set hold [endpoint_timing $port min]
    foreach end $ends {
        set name [get_full_name $end]
        set cell [get_full_name [$end instance]]
        if {![regexp {^(.*_rst)\.stage1[^.]*$} $cell -> synchronizer]} {
            miss "[get_name $port] reaches $name past the synchronizers"
            continue
        }
        lappend synchronizers $synchronizer
        set max [expr {[dict exists $setup $name] ? [dict get $setup $name] : "none"}]
        set min [expr {[dict exists $hold $name] ? [lindex [dict get $hold $name] 0] : "none"}]
        lassign $max kind slack clock
        puts $report [format "%-12s %-52s %-9s %-10s %10s %-10s" [get_name $port] $name $clock $kind \
            [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $min]
        if {$kind ne "bound"} {
            miss "[get_name $port] to $name: setup is '$kind', not under the reset bound"
        }
        if {$min ni {none unconstrained}} {
            miss "[get_name $port] to $name: a hold check that the constraints do not expect"
        }
    }
}
if {![llength $synchronizers]} {
    miss "no reset pin reaches a synchronizer"
}
puts $report ""

# Synchronizer outputs to the registers of their domains
# Every register that a second stage reaches must be timed on the synchronizer's own clock, for
# setup and hold, with no bound or false path in between.
puts $report [format "%-36s %-9s %9s %9s %9s %9s %12s %12s  %s" synchronizer clock endpoints setup hold \
    untimed setup_wns_ps hold_wns_ps pins]
foreach synchronizer [lsort -unique $synchronizers] {
    set stage1 [get_cells "$synchronizer.stage1*"]
    set stage2 [get_cells "$synchronizer.stage2*"]
    set clock [get_name [get_property [get_pins -of_objects $stage2 -filter "is_register_clock == 1"] clocks]]
    set output [get_pins -of_objects $stage2 -filter "direction == output"]
    # The scan chain leaves through an SI pin or a scan_out port, which carry no reset.
    set ends [get_pins "[get_full_name $stage2]/D"]
    foreach end [get_fanout -from $output -flat -endpoints_only] {
        if {[get_property $end lib_pin_name] ne "SI" && ![string match {scan_out*} [get_full_name $end]]} {
            lappend ends $end
        }
    }
    set setup [endpoint_timing [get_pins -of_objects $stage1 -filter "direction == output"] max]
    dict for {name value} [endpoint_timing $output max] {
        dict set setup $name $value
    }
    set hold [endpoint_timing [get_pins -of_objects $stage1 -filter "direction == output"] min]
    dict for {name value} [endpoint_timing $output min] {
        dict set hold $name $value
    }
    set counts [dict create setup 0 hold 0 untimed 0]
    set pins [dict create]
    foreach end $ends {
        dict incr pins [get_property $end lib_pin_name]
    }
    set slacks [dict create setup {} hold {}]
    foreach end $ends {
        set name [get_full_name $end]
        foreach {check timing} [list setup $setup hold $hold] {
            if {![dict exists $timing $name]} {
                miss "$synchronizer to $name: no $check path, as if false-pathed"
                dict incr counts untimed
                continue
            }
            lassign [dict get $timing $name] kind slack capture
            if {$kind ne "check"} {
                miss "$synchronizer to $name: $check is '$kind'"
                dict incr counts untimed
            } elseif {$capture ne $clock} {
                miss "$synchronizer to $name: $check on $capture, not $clock"
            } else {
                dict incr counts $check
                dict lappend slacks $check $slack
            }
        }
    }
    puts $report [format "%-36s %-9s %9d %9d %9d %9d %12s %12s  %s" $synchronizer $clock [llength $ends] \
        [dict get $counts setup] [dict get $counts hold] [dict get $counts untimed] \
        [worst [dict get $slacks setup]] [worst [dict get $slacks hold]] \
        [join [lmap {pin count} [lsort -stride 2 $pins] {string cat $pin " " $count}] ", "]]
}

puts $report "resets: $misses misses"
close $report
if {$misses} {
    exit 1
}
