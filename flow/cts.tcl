# Clock trees, then timing repair on the built trees

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/timing.tcl
read_timing
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*}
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
# registers at their pins. They come off the net here and hang on the register tree below.
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
foreach macro $macros {
    [[$block findInst [get_full_name $macro]] findITerm clk] disconnect
}

# Trees
# LVT buffers only, so that the trees add nothing to the SLVT share. Every clock gets a tree of
# its own from its port: core_clk from the north edge, each lane clock over its own lane at the
# west edge, apb_clk in the south.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$::env(TREE_OPTIONS)

# Macros on the register tree
# Each macro takes a leaf buffer of its own, fed by the net that feeds the nearest leaf of
# core_clk, so it is clocked as the registers beside it are. The leaves are found by walking the
# buffers down from the port, so that no gated branch is taken.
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
    $pin connect [[$leaf_buffer findITerm A] getNet]

    # The buffer stands outside the macro's halo, level with the pin.
    set box [[$pin getInst] getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set y [expr {$pin_y - $dbu}]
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
# Setup at SS, hold at both corners. The hold margin is small because nearly every
# scan input sits a few picoseconds from its limit at FF, where each one padded costs a buffer.
# Routing and the ECO repair hold again on real wires.
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
stage_report $stage_dir
report_cts -out_file $stage_dir/cts.txt

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def
