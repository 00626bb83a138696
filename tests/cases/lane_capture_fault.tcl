# Fault for the lane figures: rxl_data1[5] captured by capture_valid instead of capture_data[5]

# A register that stores the complement of its RTL variable carries $not before its cell tag.
proc lane_register {block name} {
    foreach instance [list "$name\$_DFF_P_" "$name\$not\$_DFF_P_"] {
        set inst [$block findInst $instance]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "lane_capture_fault: no register $name"
}

set block [ord::get_db_block]
set capture [[lane_register $block {g_lane[1].u_lane.capture_data[5]}] findITerm D]
set valid [[lane_register $block {g_lane[1].u_lane.capture_valid}] findITerm D]
set net [$capture getNet]
$capture disconnect
$valid disconnect
$valid connect $net
