# Floorplan and scan targets on the placed design; exits non-zero on any miss

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses {}
set checked 0

proc miss {kind text} {
    global misses
    lappend misses "MISS $kind: $text"
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Die and utilization
# The outline is fixed from RTL freeze on: a die of 263.358 x 166.320 um around a core of
# 259.038 x 162.000 um, 1.6:1 and lying west to east. A new netlist may move the starting
# utilization, with the macros counted, by up to two points from 54%. Scan flops, taps and
# repair add to it, up to 70% at placement.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 263.358) > 0.0005 || abs($die_height - 166.320) > 0.0005} {
    miss utilization [format "die %.3f x %.3f um, not the outline of 263.358 x 166.320 um" $die_width $die_height]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} {
    miss utilization [format "core %.2f x %.2f um is %.3f:1, not 1.6:1" $core_width $core_height $aspect]
}
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
    miss utilization "the floorplan left no starting utilization"
} elseif {abs([$start getValue] - 0.54) > 0.02} {
    miss utilization [format "starting utilization %.1f%%, not within two points of 54%%" \
        [expr {100 * [$start getValue]}]]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$used / ($core_width * $core_height)}]
if {$placed_utilization > 0.70} {
    miss utilization [format "placed utilization %.1f%% over 70%%" [expr {100 * $placed_utilization}]]
}
incr checked

# Macros
# West to east with the pins of each pair facing the column between them (MY puts them east, R0
# west), every macro flush with the core's north edge, and nothing placed within 2 um of one.
set row {prof0 MY prof1 R0 prof2 MY hist4 R0 hist0 MY hist1 R0 hist2 MY hist3 R0}
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_hist\[(\d+)\]\.} $name -> index]} {
        dict set macros hist$index $inst
    } elseif {[regexp {^u_profile_store\..*\[(\d+)\]} $name -> index]} {
        dict set macros prof$index $inst
    } else {
        miss macro "$name is not one of the row's macros"
    }
}
set west [$core xMin]
foreach {key orientation} $row {
    if {![dict exists $macros $key]} {
        miss macro "$key is missing"
        continue
    }
    set inst [dict get $macros $key]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        miss macro "$key is [$inst getOrient], its pins must face its column ($orientation)"
    }
    if {[$box yMax] != [$core yMax]} {
        miss macro [format "%s top at %.3f um, the core's north edge at %.3f um" $key [um [$box yMax]] [um [$core yMax]]]
    }
    if {[$box xMin] < $west} {
        miss macro "$key is out of the west-to-east order"
    }
    set west [$box xMax]
    if {![$inst isFixed]} {
        miss macro "$key is not fixed"
    }
}
set halo [expr {int(1.9 * $dbu)}]
set intruders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict for {key macro} $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            dict lappend intruders $key [$inst getName]
        }
    }
}
dict for {key names} $intruders {
    miss keepout "[llength $names] cells lie within 2 um of $key, such as [lindex $names 0]"
}
incr checked

# Pins by edge
# Lanes west, lane 0 northmost, each lane clock among its own pins. North: transmit tap, frame
# strobe, core clock and reset. East: equalizer. South: APB and scan.
proc edge_of {port} {
    global block die
    set bterm [$block findBTerm $port]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return [list none 0]
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
        [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    return [list $edge [expr {$edge in {left right} ? $y : $x}] [[$box getTechLayer] getName]]
}

set wanted [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -regexp -- $port {
        {^rxl_} { set edge left }
        {^(tx_|frame_strobe|core_clk|core_rst_n)} { set edge top }
        {^eq_} { set edge right }
        {^(apb_|scan_)} { set edge bottom }
        default { set edge unknown }
    }
    lassign [edge_of $port] found place layer
    if {$found ne $edge} {
        miss pins "$port is on the $found edge, not $edge"
    } elseif {[[$tech findLayer $layer] getRoutingLevel] > 7} {
        miss pins "$port is on $layer, above M7"
    }
    dict set wanted $port $place
}
set lane_top [$die yMax]
foreach lane {0 1 2 3} {
    set pattern [format {^rxl_(data|marker)%d(\[|$)} $lane]
    set places {}
    dict for {port place} $wanted {
        if {[regexp $pattern $port]} {
            lappend places $place
        }
    }
    set low [tcl::mathfunc::min {*}$places]
    set high [tcl::mathfunc::max {*}$places]
    set clock [dict get $wanted rxl_clk$lane]
    if {[llength $places] != 49} {
        miss pins "lane $lane has [llength $places] data and marker pins, not 49"
    }
    if {$clock < $low || $clock > $high} {
        miss pins "rxl_clk$lane lies outside its lane's pins"
    }
    if {$high > $lane_top} {
        miss pins "lane $lane is not south of lane [expr {$lane - 1}]"
    }
    set lane_top $low
}
incr checked

# Scan chains
# Chains 0 to 3 on the lane clocks, 4 on apb_clk, 5 to 19 on core_clk. Each runs from scan_in to
# scan_out through SI and QN (buffers between allowed), stays on its clock, does not end on a
# synchronizer's first stage, and every scan flop is on exactly one chain with SE on scan_en.
# The pins and output ports that a net reaches through buffers and inverters, each with the number
# of inversions on the way
proc next_pins {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet] $inversions
            } elseif {[string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            } else {
                lappend found $iterm $inversions
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm $inversions
            }
        }
    }
    return $found
}

proc clock_of {inst} {
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    return [lsort [lmap clock $clocks {get_name $clock}]]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
        miss chains "[$inst getName] ($master) is not a scan flop of the chains"
    }
}
set chain_clocks {rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 apb_clk}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$chains != 20} {
    miss chains "$chains scan inputs, not 20"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set wanted_clock [lindex $chain_clocks $chain]
    if {$wanted_clock eq ""} {
        set wanted_clock core_clk
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set loads {}
        foreach {load inversions} [next_pins $net] {
            if {[string match *dbBTerm* $load] ? [string match scan_out* [$load getName]] :
                [[$load getMTerm] getName] eq "SI"} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} {
            miss chains "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                miss chains "chain $chain ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {![dict exists $scan_flops [$inst getName]]} {
            miss chains "chain $chain enters [$inst getName], which is no scan flop"
            break
        }
        if {[dict get $scan_flops [$inst getName]]} {
            miss chains "chain $chain runs through [$inst getName] a second time"
            break
        }
        dict set scan_flops [$inst getName] 1
        set clocks [clock_of $inst]
        if {$clocks ne $wanted_clock} {
            miss chains "chain $chain ($wanted_clock) takes [$inst getName] on '$clocks'"
        }
        incr length
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    if {[regexp {_(sync|rst)\.stage1\$} $last]} {
        miss chains "chain $chain ends on the synchronizer's first stage $last"
    }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    miss chains "$unchained scan flops are on no chain"
}
set scan_en [[$block findBTerm scan_en] getNet]
set enabled 0
foreach {iterm inversions} [next_pins $scan_en] {
    if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SE"} {
        if {$inversions % 2} {
            miss chains "scan_en reaches [[$iterm getInst] getName] inverted"
        }
        incr enabled
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
if {$enabled != [dict size $scan_flops] + $gates} {
    miss chains "scan_en reaches $enabled SE pins, the design has [dict size $scan_flops] scan flops and $gates clock gates"
}
incr checked

# Routing layers
# Signals stay on M2 to M7, the supply pins are M7 straps, and nothing lies on M8 or M9.
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
    miss layers "signal routing goes up to level [$block getMaxRoutingLayer], above M7"
}
foreach net {VDD VSS} {
    set layers [lsort -unique [lmap pin [[$block findBTerm $net] getBPins] {
        [[lindex [$pin getBoxes] 0] getTechLayer] getName
    }]]
    if {$layers ne "M7"} {
        miss layers "$net pins are on $layers, not M7"
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                miss layers "$net has a strap on [$layer getName]"
                break
            }
        }
    }
}
incr checked

set report [list [format "utilization: start %.1f%%, placed %.1f%%, core %.2f x %.2f um, die %.3f x %.3f um" \
    [expr {$start eq "NULL" ? 0 : 100 * [$start getValue]}] [expr {100 * $placed_utilization}] $core_width $core_height \
    $die_width $die_height]]
lappend report {*}$misses
lappend report "$checked groups checked, [llength $misses] misses"
puts [join $report \n]
if {[info exists ::env(CHECK_REPORT)]} {
    set file [open $::env(CHECK_REPORT) w]
    puts $file [join $report \n]
    close $file
}
exit [expr {[llength $misses] ? 1 : 0}]
