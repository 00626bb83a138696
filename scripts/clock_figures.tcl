# Clock, port and lane figures of a layout at one corner, in mode func

foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set corner $::env(CORNER)
set figures {}

proc figure {name value limit} {
    upvar figures figures
    lappend figures [list $name $value $limit]
}

# Excerpt of the timer's reports behind the figures
set excerpt [open $::env(OUTPUT_DIR)/excerpt_$corner.txt w]

# The pin's early:late arrivals from the rising clock edge, as the timer reports them
proc arrivals {excerpt pin} {
    with_output_to_variable text [list report_arrival -digits 1 $pin]
    foreach line [split $text \n] {
        if {[string match {(* ^)*} [string trim $line]]} {
            puts $excerpt [format "  %-52s %s" [get_full_name $pin] [string trim $line]]
        }
    }
}

# Sinks
# Every register and every macro clock pin is a sink. A sink's clock arrival is taken midway
# between its early and late arrival, so the OCV derates cancel. Clock gates are not sinks: the
# registers and macros behind them are.
proc is_macro {cell} {
    [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock
}

proc clock_pins {clock} {
    all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins
}

proc arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}
}

proc latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Port registers
# Registers that capture from an input port, other than under a bound on delay (the resets), and
# registers that launch to an output port.
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set inputs [lmap port [get_ports -filter "direction == input"] {
    if {[get_name $port] in $clock_ports} continue
    set port
}]
set port_pins [dict create]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    if {[$path is_path_delay]} {
        continue
    }
    set end [get_property $path endpoint]
    set cell [$end instance]
    if {[is_macro $cell]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            dict set port_pins [get_full_name $pin] 1
        }
    }
}
set outputs [get_ports -filter "direction == output"]
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock] && ![is_macro [$pin instance]]} {
        dict set port_pins [get_full_name $pin] 1
    }
}

# Skew, insertion and port registers by clock
# Skew and insertion take every sink. The mean is taken over the registers alone, as the port
# budgets' reference register is chosen, so that the port offsets match sign-off's.
set report [open $::env(OUTPUT_DIR)/clocks_$corner.txt w]
puts $report [format "%-9s %7s %6s %8s %8s %8s %8s %7s %10s" \
    clock sinks macros min_ps mean_ps max_ps skew_ps ports port_off_ps]
foreach clock {core_clk rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 apb_clk} {
    set latencies [dict create]
    set registers {}
    set macros {}
    set late 0.0
    set pins [clock_pins $clock]
    foreach pin $pins {
        set name [get_full_name $pin]
        dict set latencies $name [latency $pin]
        if {[is_macro [$pin instance]]} {
            lappend macros $name
        } else {
            lappend registers [latency $pin]
        }
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }

    # Every sink must be on this clock alone, and a lane clock's on its own lane.
    foreach pin $pins {
        set name [get_full_name $pin]
        set on [lmap other [get_property $pin clocks] {get_name $other}]
        if {$on ne [list $clock]} {
            error "$clock: sink $name is clocked by [join $on {, }]"
        }
        if {[regexp {^rxl_clk(\d)$} $clock -> lane] && [string first "g_lane\[$lane\]." $name] != 0} {
            error "$clock: sink $name is outside lane $lane"
        }
    }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set offset 0.0
    set ports 0
    set worst ""
    dict for {name value} $latencies {
        if {[dict exists $port_pins $name]} {
            incr ports
            if {abs($value - $mean) >= $offset} {
                set offset [expr {abs($value - $mean)}]
                set worst $name
            }
        }
    }
    puts $report [format "%-9s %7d %6d %8.1f %8.1f %8.1f %8.1f %7d %10.1f  %s" $clock [llength $values] \
        [llength $macros] $low $mean $high [expr {$high - $low}] $ports $offset $worst]
    set ranked [lsort -real -stride 2 -index 1 $latencies]
    puts $excerpt [format "%s: %d sinks (%d macros), latency %.1f to %.1f ps, midway between early and late" \
        $clock [llength $values] [llength $macros] $low $high]
    arrivals $excerpt [get_pins [lindex $ranked 0]]
    arrivals $excerpt [get_pins [lindex $ranked end-1]]
    foreach name $macros {
        arrivals $excerpt [get_pins $name]
    }
    set period [get_property [get_clocks $clock] period]
    if {$clock ne "apb_clk"} {
        figure skew_${clock}_$corner [expr {$high - $low}] 80
        figure insertion_${clock}_$corner $late 350
    }
    figure port_offset_${clock}_$corner $offset [format %g [expr {0.05 * $period}]]
}
close $report

# Lane capture columns
# For each of a lane's 49 inputs, the data arrival at its capture flop less that flop's clock
# arrival, late against late and early against early.
set report [open $::env(OUTPUT_DIR)/lanes_$corner.txt w]
puts $report [format "%-5s %-6s %10s %10s %10s" lane side min_ps max_ps spread_ps]
foreach lane {0 1 2 3} {
    set worst 0.0
    set flops {}
    foreach side {max min} {
        set gaps {}
        foreach port [get_ports "rxl_data${lane}[*] rxl_marker$lane"] {
            set loads [get_fanout -from $port -flat -endpoints_only]
            if {[llength $loads] != 1} {
                error "lane $lane: [get_name $port] reaches [llength $loads] endpoints"
            }
            set data_pin [lindex $loads 0]
            set flop [$data_pin instance]
            set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
            set on [lmap other [get_property $clock_pin clocks] {get_name $other}]
            if {$on ne [list rxl_clk$lane]} {
                error "lane $lane: [get_name $port] is captured on [join $on {, }]"
            }
            lappend flops [get_full_name $flop]
            set clock_arrival [get_property $clock_pin arrival_${side}_rise]
            lappend gaps [list [expr {[arrival $data_pin $side] - $clock_arrival}] $data_pin $clock_pin]
        }
        set gaps [lsort -real -index 0 $gaps]
        set low [lindex $gaps 0 0]
        set high [lindex $gaps end 0]
        puts $report [format "%-5d %-6s %10.1f %10.1f %10.1f" $lane $side $low $high [expr {$high - $low}]]
        set worst [expr {max($worst, $high - $low)}]
        puts $excerpt [format "lane %d %s: data minus clock %.1f to %.1f ps over %d inputs" $lane $side \
            $low $high [llength $gaps]]
        foreach entry [list [lindex $gaps 0] [lindex $gaps end]] {
            lassign $entry gap data_pin clock_pin
            arrivals $excerpt $data_pin
            arrivals $excerpt $clock_pin
        }
    }

    # The spread must cover the 48 data flops and the marker flop of the lane's capture register,
    # one for each input.
    set flops [lsort -unique $flops]
    set register [lmap cell [get_cells "g_lane\[$lane\].u_lane.capture_data* g_lane\[$lane\].u_lane.capture_marker*"] {
        get_full_name $cell
    }]
    set outside [lmap flop $flops {expr {$flop in $register ? [continue] : $flop}}]
    if {[llength $flops] != 49 || [llength $register] != 49 || [llength $outside]} {
        error "lane $lane: the inputs reach [llength $flops] flops and the capture register has\
            [llength $register], [llength $outside] of them outside it: [join $outside {, }]"
    }
    figure lane${lane}_spread_$corner $worst 60
}
close $report

# Clock pin slew
set slew 0.0
foreach clock [all_clocks] {
    foreach pin [clock_pins $clock] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_fall])}]
    }
}
figure clock_slew_$corner $slew ""

# Utilization and SLVT share
# Utilization counts cells, taps and macros over the core, fillers left out. The SLVT share counts
# standard cells other than taps and fillers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
figure utilization_pct [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}] ""
figure cells $cells ""
figure slvt_share_pct [expr {100.0 * $slvt / $cells}] 35

close $excerpt

set out [open $::env(OUTPUT_DIR)/figures_$corner.txt w]
foreach item $figures {
    lassign $item name value limit
    puts $out [format "%s %.1f %s" $name $value $limit]
}
close $out
