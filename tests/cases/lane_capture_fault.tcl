# Fault for the lane figures: rxl_data1[5] captured by capture_valid instead of capture_data[5]

set block [ord::get_db_block]
set capture [[$block findInst {g_lane[1].u_lane.capture_data[5]$_DFF_P_}] findITerm D]
set valid [[$block findInst {g_lane[1].u_lane.capture_valid$_DFF_P_}] findITerm D]
set net [$capture getNet]
$capture disconnect
$valid disconnect
$valid connect $net
