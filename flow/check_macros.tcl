# Macro check

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} {
            break
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "macros: [join $faults {; }]"
}
puts "macros: [llength $macros] macros fixed, inside the core and apart"
