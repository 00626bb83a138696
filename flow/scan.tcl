# Scan: flops swapped as a stage of their own, chains stitched from place.tcl after global placement

if {![info exists scan_step]} {
    set scan_step $::env(SCAN_STEP)
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

if {$scan_step eq "swap"} {
    read_db $::env(INPUT_DB)
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Scan twins
    # Every flop becomes the scan flop of the same drive and threshold, under its own name, with
    # SE on scan_en. The database swaps no masters of unlike pin counts, so each flop is made anew.
    # SI stays open until the chains are stitched.
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFF* $master]} {
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
            error "scan: $master ([$inst getName]) has no scan twin"
        }
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_en
        incr swapped
    }

    # Clock gates
    # Synthesis ties SE low on the gates that it infers. In shift every register takes the clock,
    # so SE goes to scan_en, as on the RTL's own gates, and a tie cell left without loads goes.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set se [$inst findITerm SE]
        set net [$se getNet]
        if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} {
            continue
        }
        $se disconnect
        $se connect $scan_en
        incr gates
        if {$net eq "NULL"} {
            continue
        }
        set readers 0
        set tie ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {!$readers && [llength [$net getBTerms]] == 0} {
            if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $net
        }
    }
    puts "scan: SE of $gates clock gates put on scan_en"

    # Supplies of the new cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    puts "scan: $swapped flops swapped to scan flops"

    write_db $::env(STAGE_DIR)/belukha_ec.odb
    write_def $::env(STAGE_DIR)/belukha_ec.def
}

# Removes a net that nothing reads any more, with the cells that drove only it
proc remove_unread {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set read [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set read 1
            }
        }
        if {$read} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# A synchronizer's second stage follows its first in the chain, so that the first stage feeds
# nothing but the second and no chain ends on it. Synchronizers are instances named u_*_sync and
# reset synchronizers u_*_rst, with flops stage1 and stage2.
proc chain_order {insts} {
    set seconds [dict create]
    set rest {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*_(?:sync|rst))\.stage2\$} $name -> synchronizer]} {
            dict set seconds $synchronizer $inst
        } else {
            lappend rest $inst
        }
    }

    # Up the west half and down the east half, so both ends lie near the south edge
    set places {}
    foreach inst $rest {
        lappend places [list $inst {*}[$inst getLocation]]
    }
    set places [lsort -integer -index 1 $places]
    set half [expr {[llength $places] / 2}]
    set order [lsort -integer -index 2 [lrange $places 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -integer -decreasing -index 2 [lrange $places $half end]]

    set chain {}
    foreach place $order {
        set inst [lindex $place 0]
        lappend chain $inst
        if {[regexp {^(.*_(?:sync|rst))\.stage1\$} [$inst getName] -> synchronizer] &&
            [dict exists $seconds $synchronizer]} {
            lappend chain [dict get $seconds $synchronizer]
            dict unset seconds $synchronizer
        }
    }
    set chain [concat $chain [dict values $seconds]]

    # The chain ends on a register that stores its RTL value and is no synchronizer stage. The
    # last flop's QN net takes the port's name, and sign-off's RTL check knows a register that
    # stores the complement (named $not by synthesis) by the name of its QN net alone. The
    # nearest such flop from the end moves there.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        set name [[lindex $chain $last] getName]
        if {![string match {*$not*} $name] && ![regexp {_(sync|rst)\.stage[12]\$} $name]} {
            break
        }
    }
    if {$last < 0} {
        error "scan: a chain of [llength $chain] flops has no flop that may end it"
    }
    return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# Leaf buffers serve the scan enables in 12 um squares, and a second level gathers the leaves in
# 48 um squares, so the port drives only a handful of buffers.
proc buffer_by_area {net size name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bins [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set key [expr {int($x / ($size * $dbu))}],[expr {int($y / ($size * $dbu))}]
        dict lappend bins $key [list $iterm $x $y]
    }
    set count 0
    dict for {key members} $bins {
        set pins {}
        set x 0.0
        set y 0.0
        foreach member $members {
            lassign $member iterm pin_x pin_y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set x [expr {$x + $pin_x / double($dbu) / [llength $members]}]
            set y [expr {$y + $pin_y / double($dbu) / [llength $members]}]
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name ${name}_$count -net_name ${name}_$count
        incr count
    }
    return $count
}

if {$scan_step eq "stitch"} {
    set block [ord::get_db_block]

    # Chains by clock
    # Chains 0 to 3 take the lanes, 4 the APB bridge and 5 to 19 the core, as the shift constraints
    # say. A chain never leaves its clock, so no lockup latch is needed.
    set chain_clocks {rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 apb_clk}
    set core_chains 15

    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops [clock_root [$inst findITerm CLK]] $inst
        }
    }
    foreach clock [dict keys $flops] {
        if {$clock ni [concat $chain_clocks core_clk]} {
            error "scan: [llength [dict get $flops $clock]] flops on '$clock', which has no chain"
        }
    }

    set chains {}
    foreach clock $chain_clocks {
        lappend chains [chain_order [dict get $flops $clock]]
    }

    # The core's flops go to its chains in slices of equal count from west to east.
    set core [lsort -integer -index 1 [lmap inst [dict get $flops core_clk] {
        list $inst {*}[$inst getLocation]
    }]]
    set slice [expr {int(ceil([llength $core] / double($core_chains)))}]
    for {set first 0} {$first < [llength $core]} {incr first $slice} {
        set insts [lmap place [lrange $core $first [expr {$first + $slice - 1}]] {lindex $place 0}]
        lappend chains [chain_order $insts]
    }
    if {[llength $chains] != [llength [get_ports {scan_in[*]}]]} {
        error "scan: [llength $chains] chains for [llength [get_ports {scan_in[*]}]] scan inputs"
    }

    # Stitching
    # Each chain joins scan_in to scan_out, and the constant that synthesis gave scan_out goes with
    # its buffers. A chain ends on QN of its last flop, whose net takes the port's name.
    set report [open $::env(STAGE_DIR)/scan_chains.txt w]
    puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first .. last"]
    set index 0
    foreach chain $chains {
        set input [$block findBTerm "scan_in\[$index\]"]
        set output [$block findBTerm "scan_out\[$index\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $input connect $previous
        }
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $qn connect $previous
            }
        }
        set tied [$output getNet]
        $output disconnect
        if {$tied ne "NULL"} {
            remove_unread $tied
        }
        $output connect $previous
        $previous rename "scan_out\[$index\]"
        set clock [clock_root [[lindex $chain 0] findITerm CLK]]
        puts $report [format "%-6d %-9s %6d  %s .. %s" $index $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $report

    # Scan pins
    # The scan pins keep the places of release 1.2, which the floorplan gives them; the core's
    # chains, sliced from west to east, end near them.

    # scan_en tree
    # Timing-driven placement may have buffered scan_en already. Those buffers go, and the tree is
    # built anew by location. An empty list would remove every buffer of the design.
    set scan_en [[$block findBTerm scan_en] getNet]
    set buffers {}
    set nets [list $scan_en]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers [get_cells $buffers]
    }
    set leaves [buffer_by_area $scan_en 12.0 scan_en_leaf]
    set branches [buffer_by_area $scan_en 48.0 scan_en_branch]
    puts "scan: scan_en tree of $branches branch and $leaves leaf buffers"
}

# The scan flop that a net feeds on SI, directly or through buffers
proc scan_successor {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The output port that a net reaches, directly or through buffers
proc scan_port {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

if {$scan_step eq "order"} {
    set block [ord::get_db_block]
    set chain_count [llength [get_ports {scan_in[*]}]]

    # Chains as stitched
    # A chain ends where its last flop reaches scan_out, directly or through buffers.
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain {}
        while {1} {
            set next [scan_successor $net]
            if {[llength $next] == 0 && [scan_port $net] eq "scan_out\[$index\]"} {
                break
            }
            if {[llength $next] != 1} {
                error "scan: chain $index has [llength $next] flops after [$net getName]"
            }
            lappend chain [lindex $next 0]
            set net [[[lindex $next 0] findITerm QN] getNet]
        }
        lappend chains $chain
    }

    # New order
    # Chains were stitched by place before the trees existed, and a link between flops on two
    # leaves of a tree sees the skew and the derated part of both branches, so most links needed
    # a hold buffer in shift at FF. Each chain now runs through one leaf net at a time: leaves in
    # nearest-first order from the chain's first flop, and within a leaf each flop goes to the
    # nearest one left. The first and last flops keep their places next to their scan pins, and a
    # synchronizer's second stage still follows its first.
    set report [open $::env(STAGE_DIR)/scan_chains.txt w]
    puts $report [format "%-6s %-9s %6s %6s  %s" chain clock flops leaves "first .. last"]
    set index 0
    set crossings 0
    foreach chain $chains {
        set first [lindex $chain 0]
        set last [lindex $chain end]
        set seconds [dict create]
        set leaves [dict create]
        set last_first ""
        set last_first_name ""
        if {[regexp {_(sync|rst)\.stage2\$} [$last getName]]} {
            set last_first_name [string map {.stage2$ .stage1$} [$last getName]]
        }
        foreach inst [lrange $chain 1 end-1] {
            set name [$inst getName]
            if {[regexp {_(sync|rst)\.stage2\$} $name]} {
                dict set seconds $name $inst
                continue
            }
            if {$name eq $last_first_name} {
                set last_first $inst
                continue
            }
            lassign [$inst getLocation] x y
            dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y]
        }

        set order [list $first]
        set second [string map {.stage1$ .stage2$} [$first getName]]
        if {[dict exists $seconds $second]} {
            lappend order [dict get $seconds $second]
            dict unset seconds $second
        }
        lassign [$first getLocation] at_x at_y
        set last_leaf [[$last findITerm CLK] getNet]
        while {[dict size $leaves]} {
            # Nearest leaf, the last flop's leaf kept for the end
            set best ""
            set distance inf
            dict for {leaf members} $leaves {
                if {$leaf eq $last_leaf && [dict size $leaves] > 1} {
                    continue
                }
                foreach member $members {
                    lassign $member inst x y
                    set d [expr {abs($x - $at_x) + abs($y - $at_y)}]
                    if {$d < $distance} {
                        set distance $d
                        set best $leaf
                    }
                }
            }
            set members [dict get $leaves $best]
            dict unset leaves $best
            while {[llength $members]} {
                set nearest 0
                set distance inf
                set position 0
                foreach member $members {
                    lassign $member inst x y
                    set d [expr {abs($x - $at_x) + abs($y - $at_y)}]
                    if {$d < $distance} {
                        set distance $d
                        set nearest $position
                    }
                    incr position
                }
                lassign [lindex $members $nearest] inst at_x at_y
                set members [lreplace $members $nearest $nearest]
                lappend order $inst
                set second [string map {.stage1$ .stage2$} [$inst getName]]
                if {[regexp {_(sync|rst)\.stage1\$} [$inst getName]] && [dict exists $seconds $second]} {
                    lappend order [dict get $seconds $second]
                    dict unset seconds $second
                }
            }
        }
        lappend order {*}[dict values $seconds]
        if {$last_first ne ""} {
            lappend order $last_first
        }
        lappend order $last
        if {[llength $order] != [llength $chain]} {
            error "scan: chain $index reordered to [llength $order] flops from [llength $chain]"
        }

        # Stitching
        # The first flop keeps its input from the port's buffer. Buffers that fed only scan inputs
        # go with the old links.
        set previous [[$first findITerm SI] getNet]
        set old_nets {}
        foreach inst $order {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        foreach net [lsort -unique $old_nets] {
            if {[llength [$net getBTerms]] == 0} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    remove_unread $net
                }
            }
        }

        set leaf_count 0
        set leaf ""
        foreach inst $order {
            if {[[$inst findITerm CLK] getNet] ne $leaf} {
                set leaf [[$inst findITerm CLK] getNet]
                incr leaf_count
            }
        }
        incr crossings [expr {$leaf_count - 1}]
        puts $report [format "%-6d %-9s %6d %6d  %s .. %s" $index [clock_root [[lindex $order 0] findITerm CLK]] \
            [llength $order] $leaf_count [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr index
    }
    close $report
    puts "scan: chains reordered by clock leaf, $crossings links between leaves"
}
