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

extract_wires $stage_dir routed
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
# Hold to 6 ps at FF, on wires extracted as sign-off extracts them (extract_wires), so that the
# margin is sign-off's too. Flat timing at a top has read a block's inner hold 4 to 6 ps worse
# than the block alone, and the block keeps that for the top: with a margin of 4 ps and the
# router's own extraction, sign-off read 1.9 ps in r28.
set hold_margin 6.0
global_route -start_incremental
repair_setup
# Slew and load are repaired after hold, as on the routing stage (route.tcl).
repair_hold $hold_margin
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
    extract_wires $stage_dir round
    set hold [worst_hold]
    puts "eco: hold at FF [format %.1f $hold] ps on the wires of round [expr {$round - 1}]"
    if {$hold >= $hold_margin - 0.5} {
        break
    }
    set routed [cell_places]
    global_route -start_incremental
    repair_hold $hold_margin
    repair_design
    detailed_placement
    check_placement
    set overflow [expr {max($overflow, [route_changes $stage_dir $routed])}]
}
file delete -force $stage_dir/round.spef $stage_dir/extract_round.log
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

extract_wires $stage_dir belukha_ec
stage_report $stage_dir
