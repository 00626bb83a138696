# Placement: global, scan chains, repair, detailed

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*}
set stage_dir $::env(STAGE_DIR)

# Global placement
# The target density leaves the columns between the macros room for the buffers that their pins
# will need for hold.
global_placement -timing_driven -density 0.65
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
