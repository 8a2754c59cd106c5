# Misplaced floorplan
# A bad input for scripts/check_floorplan.tcl, which must fail on each of these faults.

set block [ord::get_db_block]

# Turn the first bank from MY to R0, so that its pins face away from the channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        puts "fault: [$inst getName] turned to R0"
        break
    }
}

# Move a port-controller pin to the west edge
set bterm [$block findBTerm pc0_valid]
foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M4]
set y [ord::microns_to_dbu 60.0]
odb::dbBox_create $pin $layer 0 $y [ord::microns_to_dbu 0.2] [expr {$y + [ord::microns_to_dbu 0.024]}]
$pin setPlacementStatus FIRM
puts "fault: pc0_valid moved to the west edge"

# Cut the chain behind the flop that drives scan_out[3]
set net [[$block findBTerm "scan_out\[3\]"] getNet]
set cut 0
for {set step 0} {!$cut && $net ne "NULL" && $step < 16} {incr step} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
            puts "fault: chain 3 cut at [$inst getName]"
            set cut 1
        } else {
            set net [[$inst findITerm A] getNet]
        }
        break
    }
}
