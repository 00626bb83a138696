# Routing: global routes, repair on them, detailed routes, fillers

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_timing
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/cells.tcl
source $::env(LAYER_HOOK)
set stage_dir $::env(STAGE_DIR)

# Layers
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 stay free for the top's grid. The global
# router keeps the platform's 25% of each layer for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Clock trunks
# The tree nets that drive only buffers route on M5 to M7, and M4 keeps its tracks for the
# signals and the leaf nets. M4 is the fullest layer (42% in trial t47), and its rows under the
# M6 straps lose tracks to the via pads. In t47 every edge left over capacity was such an M4
# edge, along a branch of core_clk that ran 17 um on M4 at y = 13 um. OpenROAD sets layers for
# all clock nets alike, so the tools' own command sets them net by net (LAYER_HOOK).
set block [ord::get_db_block]
set clock_trunks {}
foreach clock [all_clocks] {
    set nets [list [[$block findBTerm [get_name [get_property $clock sources]]] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set buffers {}
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [[[$iterm getInst] findITerm Y] getNet]
            } else {
                incr others
            }
        }
        if {[llength $buffers] && !$others} {
            lappend clock_trunks [$net getName]
        }
        lappend nets {*}$buffers
    }
}
puts "route: [llength $clock_trunks] clock trunk nets on M5 to M7"
trunk_layers $clock_trunks M5 M7

# Global routes
# Routed for capacity, without weights from slack: the south band's horizontal tracks are nearly
# full, and timing-driven routing, which gives the nets of least slack their direct routes first,
# left two to three times the edges over capacity (seven placements compared, runs/r10). The
# repair below and detailed routing take timing up again on these routes. The setting holds for
# the incremental route after repair as well.
# Where the route leaves a gcell edge over capacity, the cells within 5 um of it keep two free
# sites on each side, are legalized again and routed anew, at most three rounds, as after repair
# below; the last route counts. In trial t45, with the clock trunks still on M4, this took the
# first route from five tracks over to two.
for {set round 1} {$round <= 3} {incr round} {
    set overflow [global_route_overflow $stage_dir congestion -critical_nets_percentage 0]
    if {$overflow == 0 || $round == 3} {
        break
    }
    set padded [pad_near_edges $stage_dir/congestion.rpt 5 2]
    puts "route: $overflow tracks over capacity, $padded cells padded"
    detailed_placement
    check_placement
}
route_report $stage_dir congestion_rounds $round
route_report $stage_dir congestion_overflow $overflow
estimate_parasitics -global_routing
stage_report $stage_dir
file rename -force $stage_dir/timing.txt $stage_dir/timing_global.txt

# Repair on global routes
# Setup, then hold, then setup again, since hold repair sizes cells and took up to 38 ps of
# setup back in trials. Hold is repaired here, as on the tree stage, only where an end misses by
# more than 10 ps, and only up to -10 ps. Repaired to 0 on these routes, 479 of the 1,027 ends
# that t41's hold cells padded met the ECO's margin on the extracted wires without them; the
# ECO repairs hold on those wires. Slew and load are repaired again after hold: in trial t33 a delay cell
# that hold repair put before the write data pins of two profile macros drove them at 324 ps
# against the limit of 320 ps at SS, and sign-off failed it. The repaired design is routed
# globally anew, for the check and the guides of detailed routing.
global_route -start_incremental
repair_design
repair_setup
repair_hold -10
repair_design
repair_setup
detailed_placement
check_placement
global_route -end_incremental

# Rows that repair filled
# Repair puts several hundred cells into rows that placement had left just clear of congestion,
# and one or two gcell edges could then end over capacity (four of five trial layouts of this
# release). The cells within 5 um of such an edge keep two free sites on each side, are
# legalized again, and the design is routed anew, at most three rounds; the last route counts.
for {set round 1} {$round <= 3} {incr round} {
    set overflow [global_route_overflow $stage_dir congestion_repaired]
    if {$overflow == 0 || $round == 3} {
        break
    }
    set padded [pad_near_edges $stage_dir/congestion_repaired.rpt 5 2]
    puts "route: $overflow tracks over capacity after repair, $padded cells padded"
    detailed_placement
    check_placement
}
route_report $stage_dir congestion_repaired_rounds $round
route_report $stage_dir congestion_repaired_overflow $overflow
estimate_parasitics -global_routing
stage_report $stage_dir
file rename -force $stage_dir/timing.txt $stage_dir/timing_repaired.txt

# Detailed routes
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
route_report $stage_dir drc_violations $stage_dir/drc.rpt

# Fillers
# Each threshold voltage has its own implant, so rows beside SLVT cells take SLVT fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Antennas
route_report $stage_dir antenna_violations [check_antennas -report_file $stage_dir/antenna.txt]

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def

# Timing on extracted wires
extract_wires $stage_dir belukha_ec
stage_report $stage_dir
