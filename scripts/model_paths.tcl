# Port timing of the final layout at one corner, in the terms of the block's timing model

foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Ports by interface
set groups [dict create \
    lanes [get_ports {rxl_data*[*] rxl_marker*}] \
    north [get_ports {tx_data[*] tx_valid frame_strobe}] \
    east [get_ports {eq_data[*] eq_valid}] \
    apb_in [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}] \
    apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]]

set out [open $::env(OUTPUT_FILE) w]
puts $out "# group port clock check edge ps load_fF"

# Ports that no timed path starts or ends at, which must have no arcs in the model
foreach group [dict keys $groups] {
    foreach port [dict get $groups $group] {
        if {![llength [find_timing_paths -through $port -group_path_count 1]]} {
            puts $out [format "%s %s - none - - -" $group [get_full_name $port]]
        }
    }
}

# Input checks
# Setup is the data delay plus the flop's setup time less the capture clock's early latency, and
# hold the late latency plus the hold time less the early data delay. The data delay runs from
# the port, so the input delay and its reference pin drop out.
foreach group {lanes north apb_in} {
    foreach port [dict get $groups $group] {
        foreach {check side} {setup max hold min} {
            foreach edge {rise fall} {
                foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                    if {[$path is_path_delay] || ![$path is_check]} {
                        continue
                    }
                    set points [get_property $path points]
                    set start [expr {[get_property [lindex $points 0] arrival] * 1e-12}]
                    set delay [expr {[$path data_arrival_time] - $start}]
                    set latency [$path target_clk_delay]
                    if {$check eq "setup"} {
                        set value [expr {$delay + [$path margin] - $latency}]
                    } else {
                        set value [expr {$latency + [$path margin] - $delay}]
                    }
                    puts $out [format "%s %s %s %s %s %s -" $group [get_full_name $port] \
                        [get_name [$path target_clk]] $check $edge [ps $value]]
                }
            }
        }
    }
}

# Clock to output
# The launch clock's latency, clock to Q and the path to the port, at the load that the
# constraints give the port.
proc output_arcs {out groups derated} {
    foreach group {east apb_out} {
        foreach port [dict get $groups $group] {
            set load [format %.2f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
            foreach {check side} {late max early min} {
                foreach edge {rise fall} {
                    foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] {
                        if {[$path is_path_delay] || [$path is_unconstrained]} {
                            continue
                        }
                        puts $out [format "%s %s %s %s%s %s %s %s" $group [get_full_name $port] \
                            [get_name [$path startpoint_clock]] $check $derated $edge \
                            [ps [$path data_arrival_time]] $load]
                    }
                }
            }
        }
    }
}
output_arcs $out $groups ""

# The model gives its delays without the on-chip variation, which the top applies to the
# block as to any cell, so the arcs are taken once more with the derates at 1.
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        set_timing_derate -$side -$kind 1.0
    }
}
output_arcs $out $groups _nominal

# Clock trees
# The earliest and latest arrival at any register or macro clock pin, as in the model's clock
# tree paths.
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} edge_time [$clock waveform] {
        set edge_time [expr {$edge_time * 1e12}]
        set early {}
        set late {}
        foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
            lappend early [get_property $pin arrival_min_$edge]
            lappend late [get_property $pin arrival_max_$edge]
        }
        puts $out [format "clocks %s %s tree_min %s %.2f -" $name $name $edge \
            [expr {[tcl::mathfunc::min {*}$early] - $edge_time}]]
        puts $out [format "clocks %s %s tree_max %s %.2f -" $name $name $edge \
            [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]]
    }
}
close $out
