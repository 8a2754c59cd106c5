# Queue macro pin access

# Move three queue macros by up to 108 nm so that their M4 pins have the same M5 track phase and
# strap clearance as the other five. At the floorplan's places the router left 948 markers at
# their pin edges (pins hemmed in by supply wires); after the move it left none.
set block [ord::get_db_block]
foreach {name x} {
    u_queue0.u_lower.u_macro 34.572
    u_queue1.u_upper.u_macro 70.200
    u_queue1.u_lower.u_macro 88.524
} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "pin access: macro $name is missing"
    }
    set status [$inst getPlacementStatus]
    set from [ord::dbu_to_microns [[$inst getBBox] xMin]]
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu $x] [[$inst getBBox] yMin]
    $inst setPlacementStatus $status
    puts [format "pin access: %s moved from x %.3f to %.3f um" $name $from $x]
}
