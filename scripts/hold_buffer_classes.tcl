# Ends padded by the final layout's hold buffers, and their hold slack with and without the buffers

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "hold_buffer_classes: missing file $path"
    }
    return $path
}

# One run times one mode. func is the mode as signed off (scan_en = 0), func_free is what the
# flow's repair sees (scan controls free, scan_in budgeted) and shift is the scan mode.
set mode [setting HOLD_MODE func]
if {$mode ni {func func_free shift}} {
    error "hold_buffer_classes: HOLD_MODE is $mode, not func, func_free or shift"
}
set layout_dir [setting HOLD_LAYOUT build/final]
set sdc_dir [setting HOLD_CONSTRAINTS constraints]
set out_dir [setting HOLD_OUT build/hold]
file mkdir $out_dir

set odb [need_file $layout_dir/belukha_ec.odb]
set spef_ss [need_file $layout_dir/belukha_ec_ss.spef]
set spef_ff [need_file $layout_dir/belukha_ec_ff.spef]
set sdc [need_file $sdc_dir/[expr {$mode eq "shift" ? "shift" : "func"}].sdc]
foreach variable {LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
    if {[setting $variable ""] eq ""} {
        error "hold_buffer_classes: $variable is not set"
    }
}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    need_file $lib
}

# Design and timing
read_db $odb
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}
source [need_file $::env(PLATFORM_DIR)/setRC.tcl]

# Parasitics are extracted by default. The estimates after the tree (placement) and on global
# routes show how far the counts depend on the wires.
set parasitics [setting HOLD_PARASITICS extracted]
switch $parasitics {
    extracted {
        read_spef -corner ss $spef_ss
        read_spef -corner ff $spef_ff
    }
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        error "hold_buffer_classes: HOLD_PARASITICS is $parasitics, not extracted, placement or global_routing"
    }
}

# The port budgets count from the register nearest each clock's mean arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# As in the flow, the scan controls are freed and scan_in gets a min delay on its chain's clock.
if {$mode eq "func_free"} {
    unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
    set chain_clocks {rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 apb_clk}
    foreach port [get_ports {scan_in[*]}] {
        regexp {\[(\d+)\]} [get_name $port] -> chain
        set clock [lindex $chain_clocks $chain]
        if {$clock eq ""} {
            set clock core_clk
        }
        set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
    }
}

set table [open $out_dir/hold_$mode.tsv w]
proc emit {args} {
    puts $::table [join $args \t]
}
emit mode $mode
emit parasitics $parasitics

# Hold buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold(_macro)?\d+$} [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
set buffers [lsort -dictionary $buffers]
if {![llength $buffers]} {
    error "hold_buffer_classes: no instance named hold<N> or hold_macro<N> in $odb"
}

# Each buffer's ends are found through the timing graph, so that logic between a buffer and
# its registers (a macro's write data gated by an AND, say) is crossed as well. Every arc is
# followed, constants or not, so that all three modes see the same ends.
set ends {}
foreach name $buffers {
    set master [[$block findInst $name] getMaster]
    if {![regexp {^(BUFx[24]|HB[1-4]xp67)_ASAP7_75t_} [$master getName]]} {
        error "hold_buffer_classes: $name is a [$master getName], not BUFx2, BUFx4 or a delay cell HB1xp67 to HB4xp67"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"] 0]
    set driver_name [expr {$driver eq "" ? "-" : [get_full_name $driver]}]
    set reached {}
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -trace_arcs all] {
        set pin_name [get_full_name $pin]
        lappend reached $pin_name
        dict set ends $pin_name $pin
    }
    if {![llength $reached]} {
        error "hold_buffer_classes: $name reaches no timing end"
    }
    emit buffer $name [$master getName] [format %.5f $area] $driver_name {*}[lsort $reached]
}

# End kinds
dict for {pin_name pin} $ends {
    if {[get_property $pin is_port]} {
        emit end $pin_name port $pin_name
    } else {
        set inst [get_property $pin instance]
        set master [[$block findInst [get_full_name $inst]] getMaster]
        emit end $pin_name [$master getName] [get_name $pin]
    }
}

# Clock arrival at a register's clock pin, early for launch and late for capture
proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    foreach other [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

proc latency {pin clock corner side} {
    set key [list [get_full_name $pin] $clock $corner $side]
    if {[info exists ::latency_cache($key)]} {
        return $::latency_cache($key)
    }
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    set value -
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set value [expr {$side eq "early" ? $early : $late}]
    }
    set ::latency_cache($key) $value
    return $value
}

proc name_or_dash {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    return [get_name $object]
}

# Worst hold path to every end at both corners. Clock latencies come from the tree, which the
# hold buffers never touch, so one set serves both states.
proc slacks {state} {
    set pins [dict values $::ends]
    foreach corner {ss ff} {
        set found {}
        foreach path [find_timing_paths -to $pins -path_delay min -scenes $corner \
                          -group_path_count 10000000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            set end_name [get_full_name $end]
            if {[dict exists $found $end_name]} {
                error "hold_buffer_classes: two paths to $end_name at $corner"
            }
            dict set found $end_name 1
            set start [get_property $path startpoint]
            set start_clock [name_or_dash [get_property $path startpoint_clock]]
            set end_clock [name_or_dash [get_property $path endpoint_clock]]
            set launch_pin [clock_pin $start]
            set launch -
            set launch_net -
            if {$launch_pin ne "" && $start_clock ne "-"} {
                set launch [latency $launch_pin $start_clock $corner early]
                set launch_net [get_full_name [get_nets -of_objects $launch_pin]]
            }
            set capture_pin [get_property $path endpoint_clock_pin]
            set capture -
            set capture_net -
            if {$capture_pin ne "" && $capture_pin ne "NULL" && $end_clock ne "-"} {
                set capture [latency $capture_pin $end_clock $corner late]
                set capture_net [get_full_name [get_nets -of_objects $capture_pin]]
            }
            emit slack $state $corner $end_name [format %.3f [get_property $path slack]] \
                [get_full_name $start] $start_clock $end_clock \
                [format %.3f [get_property $path arrival]] [format %.3f [get_property $path required]] \
                $launch $capture $launch_net $capture_net
        }
        foreach end_name [dict keys $::ends] {
            if {![dict exists $found $end_name]} {
                emit slack $state $corner $end_name none
            }
        }
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
            emit worst $state $corner [format %.3f [get_property $path slack]] \
                [get_full_name [get_property $path endpoint]]
        }
    }
}

# Worst hold slack of each port group, whether padded or not
set port_groups {
    lane_inputs {from {rxl_data*[*] rxl_marker*}}
    north_inputs {from {tx_data[*] tx_valid frame_strobe}}
    apb_inputs {from {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}}
    scan_inputs {from {scan_in[*]}}
    east_outputs {to {eq_data[*] eq_valid}}
    apb_outputs {to {apb_rdata[*] apb_ready apb_slverr}}
    scan_outputs {to {scan_out[*]}}
}
proc port_slacks {state} {
    foreach {group spec} $::port_groups {
        lassign $spec side patterns
        set ports [get_ports $patterns]
        if {![llength $ports]} {
            error "hold_buffer_classes: no port matches $patterns"
        }
        foreach corner {ss ff} {
            set worst none
            set end -
            foreach path [find_timing_paths -$side $ports -path_delay min -scenes $corner -group_path_count 1] {
                if {$worst eq "none" || [get_property $path slack] < $worst} {
                    set worst [get_property $path slack]
                    set end [get_full_name [get_property $path endpoint]]
                }
            }
            if {$worst ne "none"} {
                set worst [format %.3f $worst]
            }
            emit port $state $corner $group $worst $end
        }
    }
}

slacks with
port_slacks with

# Paths through each buffer, to tell which of its ends it was put in for
foreach name $buffers {
    foreach corner {ss ff} {
        set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $corner \
                       -group_path_count 10000000 -endpoint_path_count 1]
        foreach path $paths {
            emit through $name $corner [get_full_name [get_property $path endpoint]] \
                [format %.3f [get_property $path slack]]
        }
    }
}

# Removal
# remove_buffers with no names strips every buffer, clock trees included, so the list is
# checked and the design counted on both sides.
proc census {} {
    set cells 0
    set tree 0
    foreach inst [$::block getInsts] {
        incr cells
        if {[regexp {^(clkbuf_|macro_clock_)} [$inst getName]]} {
            incr tree
        }
    }
    return [list $cells $tree]
}
lassign [census] cells_before tree_before
remove_buffers $buffers
lassign [census] cells_after tree_after
set left [llength [lmap name $buffers { if {[$block findInst $name] eq "NULL"} continue; set name }]]
if {$left || $cells_before - $cells_after != [llength $buffers] || $tree_before != $tree_after} {
    error "hold_buffer_classes: removal left $left hold buffers, took [expr {$cells_before - $cells_after}] cells for [llength $buffers], clock tree cells $tree_before to $tree_after"
}
emit removed [llength $buffers] $cells_before $cells_after $tree_before $tree_after

# Nets that the removal joined lose their extracted wires and are estimated again by the timer.
# Every other net keeps what it had.
slacks without
port_slacks without

foreach corner {ss ff} {
    report_checks -to [dict values $ends] -path_delay min -scenes $corner -group_path_count 3 \
        -endpoint_path_count 1 -format full_clock_expanded -digits 2 > $out_dir/paths_${mode}_$corner.txt
}

emit done
close $table
