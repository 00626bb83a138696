# Release 1.2: symmetric saturation of eq_data, as an ECO on release 1.1's final database
#
# In 1.1 each sample's word into the east row is -128 (1000_0000) exactly when the difference
# is -128 or below. 1.2 sends -127 (1000_0001) there, so only bit 0 of each sample changes, and
# it becomes d0 | (d7 & !d6 & ... & !d1) of the word that 1.1's logic already puts on the eight
# D pins. The word is zero while samples_valid is low and in reset, so the term is zero there.
# Each sample gets two NOR3 and one AO31 beside its bit-0 register, and no other cell changes.

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_timing
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# East row
set samples 24
set sample_bits 8
set registers [get_cells {u_output_row.eq_data[*]$_SDFF_PP0_}]
if {[llength $registers] != $samples * $sample_bits} {
    error "eco: found [llength $registers] east row registers, not [expr {$samples * $sample_bits}]"
}
proc register {bit} {
    return [[ord::get_db_block] findInst "u_output_row.eq_data\[$bit\]\$_SDFF_PP0_"]
}
proc d_net {bit} {
    return [[[register $bit] findITerm D] getNet]
}

# Changed endpoints, as 1.1 left them: setup at SS, hold at FF, on 1.1's own parasitics
proc endpoint_report {file_name} {
    set report [open $file_name w]
    puts $report [format "%-40s %10s %10s" endpoint setup_ss hold_ff]
    set worst_setup inf
    set worst_hold inf
    for {set bit 0} {$bit < $::samples * $::sample_bits} {incr bit} {
        set pin [get_pins "u_output_row.eq_data\[$bit\]\$_SDFF_PP0_/D"]
        set setup [get_property [find_timing_paths -to $pin -scenes ss -path_delay max] slack]
        set hold [get_property [find_timing_paths -to $pin -scenes ff -path_delay min] slack]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        puts $report [format "%-40s %10.1f %10.1f" [get_full_name $pin] $setup $hold]
    }
    puts $report [format "%-40s %10.1f %10.1f" worst $worst_setup $worst_hold]
    close $report
    return [list $worst_setup $worst_hold]
}
read_spef $::env(SPEF_FILE)
lassign [endpoint_report $stage_dir/endpoints_before.txt] setup_before hold_before
puts [format "eco: changed endpoints before, setup %.1f ps at SS, hold %.1f ps at FF" \
    $setup_before $hold_before]

# Start layout
# Every cell but the fillers is recorded and locked, so that legalization moves only new cells.
set start [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Fillers come out here and go back after routing. filler_placement names each filler after its
# row and first site, so all but those where new cells stand return as they were.
set start_fill [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict set start_fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
remove_fillers
global_route -start_incremental

# New logic
set db [ord::get_db]
set nor3 [$db findMaster NOR3x1_ASAP7_75t_SL]
set ao31 [$db findMaster AO31x2_ASAP7_75t_SL]
set added {}
set touched [dict create]
for {set sample 0} {$sample < $samples} {incr sample} {
    set base [expr {$sample * $sample_bits}]
    set anchor [register $base]
    set bits {}
    for {set bit 0} {$bit < $sample_bits} {incr bit} {
        lappend bits [d_net [expr {$base + $bit}]]
    }

    set low [odb::dbInst_create $block $nor3 sat${sample}_nor_low]
    set high [odb::dbInst_create $block $nor3 sat${sample}_nor_high]
    set limit [odb::dbInst_create $block $ao31 sat${sample}_ao_bit0]
    set low_net [odb::dbNet_create $block sat${sample}_low]
    set high_net [odb::dbNet_create $block sat${sample}_high]
    set bit0_net [odb::dbNet_create $block sat${sample}_bit0]

    foreach pin {A B C} net [lrange $bits 1 3] {
        [$low findITerm $pin] connect $net
    }
    foreach pin {A B C} net [lrange $bits 4 6] {
        [$high findITerm $pin] connect $net
    }
    [$low findITerm Y] connect $low_net
    [$high findITerm Y] connect $high_net
    [$limit findITerm A1] connect $low_net
    [$limit findITerm A2] connect $high_net
    [$limit findITerm A3] connect [lindex $bits 7]
    [$limit findITerm B] connect [lindex $bits 0]
    [$anchor findITerm D] disconnect
    [$anchor findITerm D] connect $bit0_net
    [$limit findITerm Y] connect $bit0_net

    # Placed on the register, for legalization to find the nearest free sites
    lassign [$anchor getLocation] x y
    foreach inst [list $low $high $limit] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    foreach net [concat $bits [list $low_net $high_net $bit0_net]] {
        dict set touched [$net getName] 1
    }
}
puts "eco: [llength $added] cells added"

# Legalization of the new cells alone
dict for {name place} $start {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name place} $start {
    [$block findInst $name] setPlacementStatus [lindex $place 4]
}
check_placement

# Nothing of the start layout may have moved.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    if {$now ne [dict get $start $name]} {
        error "eco: start cell $name changed from [dict get $start $name] to $now"
    }
}
# New cells, with their distance from the register that they feed (um, x plus y)
set report [open $stage_dir/cells_added.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    regexp {^sat(\d+)_} [$inst getName] -> sample
    lassign [[register [expr {$sample * $sample_bits}]] getLocation] register_x register_y
    set distance [expr {double(abs($x - $register_x) + abs($y - $register_y)) / $dbu}]
    puts $report [format "%-20s %-22s %9.3f %9.3f %6.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
}
close $report

# Routing
# Nets that gained or lost a pin lose their wires and are routed again. The global route of the
# changed nets is held to no overflow, as every global route of the flow.
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set report [open $stage_dir/nets_rerouted.txt w]
puts $report [join [lsort -dictionary [dict keys $touched]] \n]
close $report
puts "eco: [dict size $touched] nets routed again"
global_route_counted $stage_dir congestion -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
route_report $stage_dir drc_violations $stage_dir/drc.rpt

# Fillers back
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Fillers as they came back: the same name, cell and place, or not
set kept 0
set added_fill 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $start_fill [$inst getName]] && [dict get $start_fill [$inst getName]] eq $now} {
        incr kept
    } else {
        incr added_fill
    }
}
set report [open $stage_dir/fill.txt w]
puts $report [format "fillers_start %d" [dict size $start_fill]]
puts $report [format "fillers_kept %d" $kept]
puts $report [format "fillers_gone %d" [expr {[dict size $start_fill] - $kept}]]
puts $report [format "fillers_new %d" $added_fill]
close $report
route_report $stage_dir antenna_violations [check_antennas -report_file $stage_dir/antenna.txt]

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def

# Changed endpoints after the ECO, on its own extraction. The stage fails on a negative slack
# there, which repair would then have to mend.
extract_parasitics -ext_model_file $rules
write_spef $stage_dir/belukha_ec.spef
read_spef $stage_dir/belukha_ec.spef
lassign [endpoint_report $stage_dir/endpoints_after.txt] setup_after hold_after
puts [format "eco: changed endpoints after, setup %.1f ps at SS, hold %.1f ps at FF" \
    $setup_after $hold_after]
stage_report $stage_dir
if {$setup_after < 0 || $hold_after < 0} {
    error "eco: a changed endpoint misses timing"
}
