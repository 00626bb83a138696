# Clock trees, then timing repair on the built trees

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/timing.tcl
read_timing
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_DIR)/cells.tcl
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Every port that switches in some mode meets a buffer and nothing else.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Slew and load
# With scan_en free, its tree is repaired here as well.
estimate_parasitics -placement
repair_design
detailed_placement

# Clock wires
# The platform prices clock wires at M3's 51 ohm/um. The trees route on M4 to M7, and M5
# (19 ohm/um) stands for them far better.
set_wire_rc -clock -layer M5

# Macro clock pins
# Left on core_clk, the macros get a tree of their own and are clocked well ahead of the
# registers at their pins. They come off the net here and hang on the register tree below. A
# macro whose clock comes through a gate of its own comes off with its gate: the gate's clock
# pin is taken off in place of the macro's.
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
set macro_gates [dict create]
foreach macro $macros {
    set pin [[$block findInst [get_full_name $macro]] findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict set macro_gates [get_full_name $macro] [$driver getInst]
        set pin [[$driver getInst] findITerm CLK]
    }
    $pin disconnect
}
puts "cts: [llength $macros] macro clock pins taken off, [dict size $macro_gates] of them with their gates"

# Trees
# LVT buffers only, so that the trees add nothing to the SLVT share. Every clock gets a tree of
# its own from its port: core_clk from the north edge, each lane clock over its own lane at the
# west edge, apb_clk in the south.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$::env(TREE_OPTIONS)

# Macros on the register tree
# Each macro takes a leaf buffer of its own near the nearest leaf of core_clk (one level of the
# tree earlier than that leaf's registers, below). The leaves are found by walking the buffers
# down from the port, so that no gated branch is taken.
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match SDFH* [$master getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
}

# A macro's own gate takes the drive of the leaf buffers: the RTL's ICGx1 took 77 ps at FF to the
# macro's clock pin, against 26 ps for the leaf buffer that it stands in for, and the macro's
# inputs then missed hold by up to 68 ps at FF.
set macro_gate_cell ICGx4_ASAP7_75t_L
set index 0
foreach macro $macros {
    set pin [[$block findInst [get_full_name $macro]] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set distance inf
    foreach net $leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set nearest $net
        }
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]

    # The buffer, or the macro's own gate, stands outside the macro's halo, level with the pin,
    # and takes the clock from the net that feeds the leaf, as the leaf buffer does.
    set box [[$pin getInst] getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set y [expr {$pin_y - $dbu}]
    # Each macro, or its gate, is clocked one level of the tree earlier than the registers beside
    # it: it takes the clock from the net that feeds the leaf's driver. Its inputs met hold only
    # with 1,025 hold cells on 622 ends in trial t33, where the macros' clocks came 35 ps after
    # those of the registers that feed them, and those registers store the polarity that the
    # pins need, with no inverter between; writes into the histogram macros had over 200 ps of
    # setup slack and reads from all macros over 500. In trial t34, with the histogram macros
    # alone one level earlier, those took 57 hold cells and the profile macros behind their gates
    # still 891.
    set feed [[$leaf_buffer findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    # A profile macro's gate, ICGx4, takes twice the delay of a leaf buffer (60 against about
    # 30 ps at SS), and its macro still took 330 hold cells with the gate one level up (trial
    # t35), where writes kept 83 ps of setup and the gate's enable 92 ps: the gate goes one
    # level further up.
    if {[dict exists $macro_gates [get_full_name $macro]]} {
        set gate [dict get $macro_gates [get_full_name $macro]]
        set parent [$feed getFirstOutput]
        if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
            set feed [[[$parent getInst] findITerm A] getNet]
        }
        replace_cell [get_cells [$gate getName]] $macro_gate_cell
        [$gate findITerm CLK] connect $feed
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
        continue
    }
    $pin connect $feed
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins [get_pins -of_objects $macro -filter "name == clk"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_clock_$index -net_name macro_clock_$index
    incr index
}

# Scan chains by clock leaf
set scan_step order
source $::env(FLOW_DIR)/scan.tcl
detailed_placement

# Port budgets against the built trees
# The constraints are read again, so that the port delays count from the register nearest each
# clock's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency > $stage_dir/clock_latency.txt
stage_report $stage_dir
file rename -force $stage_dir/timing.txt $stage_dir/timing_tree.txt

# Repair
# Setup at SS, hold at both corners. Hold is repaired here only where an end misses by more than
# 10 ps, and only up to -10 ps: on placement estimates this stage padded hundreds of macro inputs
# and scan links that met hold by some picoseconds on the extracted wires (the release 1.1 record
# of hold buffers, and the trials of 1.3). Routing repairs hold the same way on global routes,
# and the ECO to 6 ps on the extracted wires.
repair_setup
repair_hold -10
detailed_placement
check_placement

estimate_parasitics -placement
stage_report $stage_dir
report_cts -out_file $stage_dir/cts.txt

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def
