# ECO on the routed database: repair on extracted wires, then incremental routing

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_timing
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_DIR)/cells.tcl
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
stage_report $stage_dir
file rename -force $stage_dir/timing.txt $stage_dir/timing_routed.txt

# Cells as routed: name, master, place and orientation of each cell
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        dict set places [$inst getName] $place
    }
    return $places
}

# Nets of new, moved or resized cells since ROUTED lose their wires and are routed again; returns
# the incremental global route's overflow and leaves the detailed router's markers in drc.rpt.
proc route_changes {stage_dir routed} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    set overflow [global_route_overflow $stage_dir congestion -end_incremental]
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
    return $overflow
}

proc worst_hold {} {
    set worst inf
    foreach path [find_timing_paths -scenes ff -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

remove_fillers
set routed [cell_places]

# Repair
# Hold to 4 ps: sign-off read a macro input 1.9 ps below this stage's timing at FF, and one end
# missed by 0.1 ps with a margin of 2 ps.
#
# Macro inputs first. Sign-off's delays at FF differ from this stage's by a few percent, stage by
# stage, and on the long clock and data paths into the macros, whose hold time is 50 ps, that
# adds up: in r24 a histogram macro's data input met hold by 4.2 ps here and missed by 0.4 ps in
# sign-off, the only end that missed. Each macro input under 8 ps at FF takes a delay cell in
# front of its pin. A cell in front of one pin takes that pin's load off a net that feeds other
# macros too, whose inputs then come earlier, so the ends are timed again, for up to four rounds.
# Hold repair to the margin follows for all ends.
global_route -start_incremental
repair_setup
unset_dont_use $::hold_cells
set macro_cells 0
for {set round 1} {$round <= 4} {incr round} {
    set macro_ends {}
    foreach path [find_timing_paths -scenes ff -path_delay min -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max 8] {
        set pin [get_property $path endpoint]
        if {[get_property $path slack] < 8 && ![$pin is_top_level_port] &&
            [get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
            lappend macro_ends $pin
        }
    }
    if {![llength $macro_ends]} {
        break
    }
    foreach pin $macro_ends {
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_macro \
            -net_name hold_macro
    }
    incr macro_cells [llength $macro_ends]
    puts "eco: round $round, [llength $macro_ends] macro inputs under 8 ps at FF took a delay cell"
}
set_dont_use $::hold_cells
puts "eco: $macro_cells delay cells at macro inputs"
# Slew and load are repaired after hold, as on the routing stage (route.tcl).
repair_hold 4
repair_design
detailed_placement
check_placement
# The incremental global routes are held to no overflow, as the routing stage's are: the worst of
# the rounds goes to route.txt.
set overflow [route_changes $stage_dir $routed]

# Hold again on the new wires
# The nets routed again, and their neighbours, take other wires than the repair foresaw: in trial
# t32 hold at FF came out at 2.7 ps on a port path after the route, under the margin. The wires
# are extracted and the repair and route go again, up to two more rounds, while hold at FF is
# more than 0.5 ps under the margin.
for {set round 2} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $rules
    write_spef $stage_dir/round.spef
    read_spef $stage_dir/round.spef
    set hold [worst_hold]
    puts "eco: hold at FF [format %.1f $hold] ps on the wires of round [expr {$round - 1}]"
    if {$hold >= 3.5} {
        break
    }
    set routed [cell_places]
    global_route -start_incremental
    repair_hold 4
    repair_design
    detailed_placement
    check_placement
    set overflow [expr {max($overflow, [route_changes $stage_dir $routed])}]
}
file delete -force $stage_dir/round.spef
route_report $stage_dir congestion_overflow $overflow
route_report $stage_dir drc_violations $stage_dir/drc.rpt

# Fillers
# Each threshold voltage has its own implant, so rows beside SLVT cells take SLVT fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
route_report $stage_dir antenna_violations [check_antennas -report_file $stage_dir/antenna.txt]

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def

extract_parasitics -ext_model_file $rules
write_spef $stage_dir/belukha_ec.spef
read_spef $stage_dir/belukha_ec.spef
stage_report $stage_dir
