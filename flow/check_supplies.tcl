# Supply check

set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
}

# M8 and M9 have no resistance in the platform, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "supplies: every supply pin connected, VDD and VSS grids whole"
