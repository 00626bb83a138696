# Threshold voltages on the routed database: SLVT logic with slack to spare goes back to LVT
#
# Setup repair moves cells to SLVT wherever that gains time, and keeps them there once the path
# has slack to spare. An LVT cell and its SLVT twin have the same size and pins and differ only
# in the implant layer, so a swap keeps every wire and needs no routing. Logic cells alone are
# swapped: registers and the clock trees keep their cells, so that no clock arrival and no
# register's setup or hold time changes. A slower data path gains hold, but an LVT cell's smaller
# input pins also speed up the net that drives it, which can take hold from another path there.
#
# The swaps go in rounds, from the cells of most slack down. Each round swaps every SLVT logic
# cell whose worst setup slack at SS is above the round's bound, times the design again, and
# then swaps back, path by path, the cells of this stage on every path that ended under the
# margin. Hold and setup repairs then take turns: hold paths at FF that end under the slack they
# had before the stage get back the swapped cells on their nets, and setup paths under the margin
# (or under the slack before the stage, where the routed database came in below the margin) get
# back their own. The stage fails if setup ends more than 0.1 ps under that bound, or hold under
# what it was.

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_timing
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

stage_report $stage_dir
file rename -force $stage_dir/timing.txt $stage_dir/timing_routed.txt
file rename -force $stage_dir/cells.txt $stage_dir/cells_routed.txt

# Setup margin at SS in ps, on the ECO's extraction, which is sign-off's (extract_wires). It is
# kept for the top, whose flat timing reads a block's paths somewhat otherwise than the block's.
set margin 10.0
set bounds {60.0 40.0 25.0 18.0}

proc worst_slack {corner delay} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1]
    set worst inf
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set setup_before [worst_slack ss max]
set hold_before [worst_slack ff min]

# Candidates: SLVT cells that are neither registers, clock gates nor clock tree cells
proc candidates {} {
    set found {}
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
        set master [get_property $cell ref_name]
        if {[string match FILLER* $master] || [string match ICG* $master] ||
            [string match *DF* $master] || [string match SDF* $master]} {
            continue
        }
        set name [get_full_name $cell]
        if {[string match clkbuf_* $name] || [string match macro_clock_* $name]} {
            continue
        }
        lappend found $cell
    }
    return $found
}

proc cell_slack {cell} {
    set worst inf
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

set swapped [dict create]

# Cells of this stage on paths at SS under the limit go back to SLVT, the worst paths first, and
# so do those that drive the other inputs of the paths' cells. The timer gives a cell's output the
# worst slew over all its input arcs, so a slower side input can slow the path: in trial t32 the
# worst path lost 0.24 ps through the output slew of an XOR whose other input a swapped cell
# drove, with no swapped cell on the path.
proc setup_back {limit} {
    global swapped
    set back 0
    for {set pass 0} {$pass < 50} {incr pass} {
        set paths [find_timing_paths -scenes ss -path_delay max -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $limit]
        set changed 0
        foreach path $paths {
            if {[get_property $path slack] >= $limit} {
                continue
            }
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [$pin instance]
                set names [list [get_full_name $inst]]
                foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                    set net [get_nets -of_objects $input]
                    if {$net eq ""} {
                        continue
                    }
                    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                        lappend names [get_full_name [$driver instance]]
                    }
                }
                foreach name $names {
                    if {[dict exists $swapped $name]} {
                        replace_cell [get_cells $name] [dict get $swapped $name]
                        dict unset swapped $name
                        incr changed
                    }
                }
            }
        }
        incr back $changed
        if {!$changed} {
            break
        }
    }
    return $back
}

# Hold at FF: an LVT cell has smaller input pins than its SLVT twin, so a swapped cell that hangs
# on a net of a hold path speeds that path up. Paths at FF under the limit get back the swapped
# cells on their nets, the worst paths first.
proc hold_back {limit} {
    global swapped
    set back 0
    for {set pass 0} {$pass < 50} {incr pass} {
        set paths [find_timing_paths -scenes ff -path_delay min -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $limit]
        set changed 0
        foreach path $paths {
            if {[get_property $path slack] >= $limit} {
                continue
            }
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set net [get_nets -of_objects $pin]
                if {$net eq ""} {
                    continue
                }
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    set name [get_full_name [$load instance]]
                    if {[dict exists $swapped $name]} {
                        replace_cell [get_cells $name] [dict get $swapped $name]
                        dict unset swapped $name
                        incr changed
                    }
                }
            }
        }
        incr back $changed
        if {!$changed} {
            break
        }
    }
    return $back
}

set report [open $stage_dir/vt.txt w]
puts $report [format "%-8s %9s %9s %9s %10s" bound swapped back total wns_ps]
foreach bound $bounds {
    set round {}
    foreach cell [candidates] {
        if {[cell_slack $cell] > $bound} {
            lappend round $cell
        }
    }
    foreach cell $round {
        set master [get_property $cell ref_name]
        replace_cell $cell [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
        dict set swapped [get_full_name $cell] $master
    }
    set back [setup_back $margin]
    puts $report [format "%-8.1f %9d %9d %9d %10.1f" $bound [llength $round] $back [dict size $swapped] \
        [worst_slack ss max]]
    flush $report
}

# Setup is held to the margin, or to what the database came in with where that was less, and
# hold to what it came in with. Cells that go back for hold load their drivers more, which can
# slow a setup path, so both repairs take turns until neither changes a cell.
set setup_floor [expr {min($margin, $setup_before)}]
for {set turn 1} {$turn <= 10} {incr turn} {
    set hold_cells_back [hold_back $hold_before]
    set setup_cells_back [setup_back $setup_floor]
    puts $report [format "%-8s %9s %9d %9d %10.1f" "hold $turn" - [expr {$hold_cells_back + $setup_cells_back}] \
        [dict size $swapped] [worst_slack ss max]]
    if {$hold_cells_back + $setup_cells_back == 0} {
        break
    }
}
close $report

set wns [worst_slack ss max]
set hold [worst_slack ff min]
puts "vt: [dict size $swapped] cells from SLVT to LVT, setup at SS $wns ps, hold at FF $hold ps"
# A path that the turns above cannot mend is one that a cell of hold paths slows from beside it;
# the stage allows that 0.1 ps.
if {$wns < $setup_floor - 0.1} {
    error "vt: setup at SS is $wns ps after the swaps, under $setup_floor ps (the margin of $margin ps,\
        or the slack before the swaps where that was less)"
}
# Hold may move by the timer's rounding: 0.9 fs in trial t44.
if {$hold < $hold_before - 0.01} {
    error "vt: hold at FF fell from $hold_before to $hold ps"
}
set list [open $stage_dir/swapped.txt w]
dict for {name master} $swapped {
    puts $list "$name $master"
}
close $list

# Fillers again, as each threshold voltage has its own implant
remove_fillers
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def
stage_report $stage_dir

# The final database leaves no pin over its slew or load limit, which sign-off checks on its own
# extraction.
set file [open $stage_dir/electrical.txt]
set electrical [read $file]
close $file
if {[regexp {VIOLATED} $electrical]} {
    error "vt: pins over their slew or load limits, see $stage_dir/electrical.txt"
}
