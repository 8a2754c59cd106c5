# ECO 1 on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/corner_repair.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extract [list extract_parasitics -for_timing -ext_model_file $rules]
set spare_radius [ord::microns_to_dbu $::env(ECO_SPARE_RADIUS)]
set fanout_limit 20

source $::env(ECO_EDITS)
set log [open $::env(ECO_LOG) w]
proc note {message} {
    puts "eco: $message"
    puts $::log $message
}

# Find an instance or net, or stop
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is missing"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is missing"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record every cell's place and status before the change
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "start: [dict size $start_places] cells"

global_route -start_incremental

# Create the new nets
set touched [dict create]
foreach name [dict get $edits nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
}

# The new registers join the register port's leaf of the clk_mgmt tree
set clock_net [[[find_inst $::env(ECO_CLOCK_NEIGHBOUR)] findITerm CLK] getNet]
note "clock: new registers join [$clock_net getName]"

proc net_of {name} {
    if {[string match "@clock:*" $name]} {
        return $::clock_net
    }
    return [find_net $name]
}

# Place a cell at the middle of the cells on its nets, leaving out clocks and wide nets
proc target_place {pins} {
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {pin name} $pins {
        if {[string match "@clock:*" $name]} {
            continue
        }
        set net [find_net $name]
        set iterms [$net getITerms]
        if {[llength $iterms] > $::fanout_limit} {
            continue
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[$inst isPlaced]} {
                lassign [centre $inst] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Connect a cell's pins as the patch gives them
proc connect_pins {inst pins} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set ::touched [$net getName] 1

            # A spare's tie net is dont_touch, so lift that for the disconnect only
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $held
        }
    }
    dict for {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        set net [net_of $name]
        $iterm connect $net
        dict set ::touched [$net getName] 1
    }
}

# Spare cells by name, each free until taken
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
note "[llength $spares] spare cells"

# Rewire the dead gates that serve again, then take spares or new cells for the rest
set new_cells {}
set spares_used {}
set placed_later {}
foreach cell [dict get $edits cells] {
    set pins [dict get $cell pins]
    set master_name [dict get $cell master]
    if {[dict exists $cell reuse]} {
        set inst [find_inst [dict get $cell reuse]]
        if {[[$inst getMaster] getName] ne $master_name} {
            error "eco: [dict get $cell reuse] is not a $master_name"
        }
        connect_pins $inst $pins
        note "rewired [$inst getName] ($master_name) as [dict get $cell from]"
        continue
    }
    lappend placed_later $cell
}

# Place new cells in two passes, so that a cell driven only by new cells finds them placed
set pending $placed_later
for {set pass 0} {$pass < 3 && [llength $pending]} {incr pass} {
    set later {}
    foreach cell $pending {
        set pins [dict get $cell pins]
        set master_name [dict get $cell master]
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no cell $master_name"
        }
        set place {}
        if {[dict size $pins]} {
            set place [target_place $pins]
        }
        if {![llength $place] && $pass < 2} {
            lappend later $cell
            continue
        }
        lassign $place x y

        # Take the nearest free spare of the same cell within the radius, on the cones that allow one
        set spare NULL
        set best $spare_radius
        set allowed 0
        foreach pattern $::env(ECO_SPARE_TARGETS) {
            if {[string match $pattern [dict get $cell target]]} {
                set allowed 1
            }
        }
        foreach inst [expr {$allowed ? $spares : {}}] {
            if {[[$inst getMaster] getName] ne $master_name} {
                continue
            }
            if {[lsearch -exact $::spares_used [$inst getName]] >= 0} {
                continue
            }
            set output_used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set output_used 1
                }
            }
            if {$output_used} {
                continue
            }
            lassign [centre $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set spare $inst
            }
        }
        if {$spare ne "NULL"} {
            $spare setDoNotTouch 0
            connect_pins $spare $pins
            lappend spares_used [$spare getName]
            note "spare [$spare getName] ($master_name) as [dict get $cell from], [format %.1f [ord::dbu_to_microns $best]] um away"
            continue
        }

        set inst [odb::dbInst_create $block $master [dict get $cell name]]
        connect_pins $inst $pins
        set width [$master getWidth]
        set height [$master getHeight]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        note "new [$inst getName] ($master_name) at [format "%.1f %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]"
    }
    set pending $later
}
if {[llength $pending]} {
    error "eco: [llength $pending] new cells have no place"
}

# Move the changed pins to their new cones
foreach move [dict get $edits connect] {
    set inst [find_inst [dict get $move inst]]
    set iterm [$inst findITerm [dict get $move pin]]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [dict get $move old]} {
        error "eco: [dict get $move inst]/[dict get $move pin] is not on [dict get $move old]"
    }
    dict set touched [$old getName] 1
    $iterm disconnect
    set net [net_of [dict get $move net]]
    $iterm connect $net
    dict set touched [$net getName] 1
}
note "moved [llength [dict get $edits connect]] pins"

# Remove the gates that the change leaves dead
foreach name [dict get $edits remove] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    note "removed $name"
}

# Drop the nets left with no pins
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr destroyed
    }
}
note "[dict size $touched] nets touched, $destroyed emptied and removed"

# Legalize the new cells with every other cell locked
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $start_places $name] 3]
    }
}
check_placement
global_connect

# Every start cell keeps its place
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        lassign [dict get $start_places $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            note "moved: $name"
            incr moved
        }
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}
foreach inst $new_cells {
    note "placed [$inst getName] at [format "%.2f %.2f" {*}[lmap v [$inst getLocation] {ord::dbu_to_microns $v}]]"
}

# Route the touched nets again from scratch
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 0
note "routed: [dict size $touched] nets"

# Report both corners on extracted wires
{*}$extract
report_corners eco_layout $extract func
note "cells: [llength $new_cells] new, [llength $spares_used] spares, [llength [dict get $edits remove]] removed"
close $log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
