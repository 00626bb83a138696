# Synthesis of belukha_ec: gatesyn tools/synth.tcl OUT_DIR [FILES..]

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 8

# Libraries at SS, LVT first, then SLVT, then the macro
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# Cells
# DFFHQx4 has no scan twin, and the asynchronous flop and the latches none that scan can take.
# The fractional drives crowd the pins, as in the platform's own list.
set_dont_use {DFFHQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Design
# Registers
# The kit's scan flops give QN alone. A register that stores its RTL value hands its readers the
# complement, and an inverter follows wherever they need the value itself: 6,234 inverters stood
# behind flops in r25, and 3,219 more behind the full adders, whose outputs are inverted. Free to
# store either polarity, synthesis picks for each register the one that its readers and its data
# pin need least logic for, and drops registers that are constant from reset on or unread, and
# joins equal ones (a synthesis alone: 3,413 cells and 330 um2 less). Sign-off's RTL check pairs
# registers by name, so each register that stores the complement is named for it below.
read_rtl -top belukha_ec {*}$rtl_files
set_register_policy free

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Room for what placement loses: a late derate 5% over the layout's, which the tool's
# notes give as the better trade for layouts that must meet a given clock.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Clock gates
# Registers that hold their value under an enable take the clock through a gate of the kit in
# place of the multiplexer that feeds their value back, so that they take no clock while they
# hold. The RTL's own gates stay as written. The inferred gates come with SE tied low; the scan
# stage puts SE on scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Effort max searches longer on the sized cells and keeps the better of its build and those at
# high and medium. Over seeds 0 to 2 it gave 22 um2 and 270 cells less than high on the mean (at
# seed 1 it kept the build at high; runs/r24_release13.rst).
synthesize -effort max -stages $out_dir/stages
report_results
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/written.v
write_register_record $out_dir/registers.tsv

# Registers that store the complement
# Each register whose cell stores the complement of its RTL variable takes "$not" in its name,
# in front of the cell's tag, as in u.q[3]$not$_DFF_P_. Its QN net keeps the variable's name, and
# by that name sign-off's RTL check pairs the register with the RTL's and takes its polarity.
# Under the variable's own name the check would pair it as storing the variable, and fail it.
set complemented [dict create]
set record [open $out_dir/registers.tsv]
while {[gets $record line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    # The record gives the polarity of the output pin against the RTL variable: QN that gives the
    # variable itself, or Q that gives its complement, stands on a cell that stores the complement.
    lassign [split $line \t] source fate instance pin polarity
    set complement [expr {($pin eq "QN" && $polarity eq "same") ||
        ($pin eq "Q" && $polarity eq "inverted")}]
    if {$fate eq "kept" && $complement} {
        set index [string first {$_} $instance]
        if {$index < 0} {
            dict set complemented $instance "$instance\$not"
        } else {
            set head [string range $instance 0 [expr {$index - 1}]]
            dict set complemented $instance "$head\$not[string range $instance $index end]"
        }
    }
}
close $record
set written [open $out_dir/written.v]
set netlist [open $out_dir/belukha_ec.v w]
set renamed 0
while {[gets $written line] >= 0} {
    if {[regexp {^(\s*\S+\s+)\\(\S+)( .*)$} $line -> head name tail] &&
        [dict exists $complemented $name]} {
        set line "$head\\[dict get $complemented $name]$tail"
        incr renamed
    }
    puts $netlist $line
}
close $written
close $netlist
file delete $out_dir/written.v
if {$renamed != [dict size $complemented]} {
    error "synthesis: $renamed of [dict size $complemented] registers that store the complement renamed"
}
puts "synthesis: $renamed registers store the complement and carry \$not in their names"

# Cells by unit
# A register belongs to the unit in front of its name, such as g_slot[2].u_slot, and a gate to the
# first unit in name order whose registers or macros it feeds.
report_cell_usage -flat > $out_dir/cells.txt
set unit_of [dict create]
foreach sink [lsort -dictionary [lmap cell [all_registers -cells] {get_full_name $cell}]] {
    set unit top
    regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)\.} $sink -> unit
    set inputs [get_pins -of_objects [get_cells $sink] -filter "direction == input"]
    foreach cell [concat [get_cells $sink] [get_fanin -to $inputs -only_cells]] {
        set name [get_full_name $cell]
        if {![dict exists $unit_of $name]} {
            dict set unit_of $name $unit
        }
    }
}
set counts [dict create]
set areas [dict create]
set total_cells 0
set total_area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "top"}]
    set area [get_property $cell area]
    dict incr counts $unit
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
    incr total_cells
    set total_area [expr {$total_area + $area}]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-20s %8s %10s" unit cells area_um2]
foreach unit [lsort -dictionary [dict keys $counts]] {
    puts $report [format "%-20s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts $report [format "%-20s %8d %10.1f" total $total_cells $total_area]
close $report

# Threshold voltages
set flavours [dict create]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    }
}
set report [open $out_dir/vt.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%-4s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total_cells}]]
}
close $report
