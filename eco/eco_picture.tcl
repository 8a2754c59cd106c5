# ECO picture

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Cells of the patch by kind, from the layout script's log
set kinds {new rewired spare}
array set group {new 1 rewired 0 spare 3 nets 2}
array set shade {new #ffff00 rewired #00ff00 spare #ff00ff nets #00ffff}
foreach kind $kinds {
    set cells($kind) {}
}
set channel [open $::env(ECO_LOG)]
while {[gets $channel line] >= 0} {
    if {[regexp {^new (\S+) \(} $line -> name]} {
        lappend cells(new) $name
    } elseif {[regexp {^rewired (\S+) \(} $line -> name]} {
        lappend cells(rewired) $name
    } elseif {[regexp {^spare (\S+) \(} $line -> name]} {
        lappend cells(spare) $name
    }
}
close $channel
set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] \n]
close $channel

# Draw cells and the rerouted nets, and frame the patch
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
set markers {}
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach kind $kinds {
    foreach name $cells($kind) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: $name is not in the layout"
        }
        gui::highlight_inst $name $group($kind)
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend markers [list $x $y $shade($kind)]
        set x_min [expr {min($x_min, [ord::dbu_to_microns [$box xMin]])}]
        set y_min [expr {min($y_min, [ord::dbu_to_microns [$box yMin]])}]
        set x_max [expr {max($x_max, [ord::dbu_to_microns [$box xMax]])}]
        set y_max [expr {max($y_max, [ord::dbu_to_microns [$box yMax]])}]
    }
    puts "picture: [llength $cells($kind)] $kind cells"
}
# A net left with only its driver has no wire to draw
foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        gui::highlight_net $name $group(nets)
    }
}

# Mark each cell of the patch over the nets
foreach marker $markers {
    lassign $marker x y colour
    gui::add_label $x $y "\u25cf" center $colour 9
}

# Legend below the frame
set x_min [expr {$x_min - 8}]
set y_min [expr {$y_min - 8}]
set x_max [expr {$x_max + 8}]
set y_max [expr {$y_max + 8}]
foreach kind {new rewired spare nets} text {"new cell" "rewired dead gate" "spare taken" "rerouted net"} \
    share {0 0.2 0.5 0.75} {
    set x [expr {$x_min + $share * ($x_max - $x_min)}]
    gui::add_label $x [expr {$y_min - 3}] "\u25a0" "left center" $shade($kind) 14
    gui::add_label [expr {$x + 2}] [expr {$y_min - 3}] $text "left center" white 12
}
save_image -area [list $x_min [expr {$y_min - 6}] $x_max $y_max] -width 720 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
