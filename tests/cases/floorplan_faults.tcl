# Faults for the floorplan check: a turned macro, a pin on the wrong edge, an open chain, a wide die

set block [ord::get_db_block]

# prof0 with its pins away from its column
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_profile_store\..*\[0\]} $name] && [[$inst getMaster] isBlock]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

# eq_valid on the west edge
set port [$block findBTerm eq_valid]
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] 0 100000 48 100024
$pin setPlacementStatus PLACED

# Chain 5 without its scan output
[$block findBTerm {scan_out[5]}] disconnect

# A die one micron wider than the outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 1000}] [$die yMax]]
