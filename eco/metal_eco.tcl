# Metal-only ECO on the filled, routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 6_1_fill.sdc
source $::env(FLOW_DIR)/corner_repair.tcl

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_nets [expr {$::env(ECO_ROUTE) eq "1"}]
set log [open $::env(ECO_LOG) w]
proc note {message} {
    puts "eco: $message"
    puts $::log $message
}

source $::env(ECO_EDITS)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is missing"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

proc um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record every cell's master, place and status, the fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
note "start: [dict size $start_cells] cells"

# Every spare taken must be free, with no output in use. Spares are dont_touch until taken.
foreach name $eco_spares {
    [find_inst $name] setDoNotTouch 0
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
            error "eco: spare $name drives [[$iterm getNet] getName] already"
        }
    }
}

if {$route_nets} {
    global_route -start_incremental
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Move a pin to a net, creating the net where the edits name a new one
proc connect_pin {inst_name pin net_name} {
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old

        # A spare's tie net is dont_touch, so lift that for the disconnect only
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    if {$net_name eq "-"} {
        return
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {[lsearch -exact $::eco_new_nets $net_name] < 0} {
            error "eco: net $net_name is missing and not listed as new"
        }
        set net [odb::dbNet_create $::block $net_name]
        note "new net $net_name"
    }
    $iterm connect $net
    touch $net
}

# Close each spare flop's old scan chain around it: its successors' SI pins take the net on its own SI
foreach name $eco_chain_leave {
    set scan_in [[find_iterm $name SI] getNet]
    set scan_out [[find_iterm $name QN] getNet]
    set moved 0
    foreach iterm [$scan_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] getName] ne $name} {
            set successor [[$iterm getInst] getName]
            connect_pin $successor SI [$scan_in getName]
            note "chain: $name left, $successor/SI now on [$scan_in getName]"
            incr moved
        }
    }
    if {$moved != 1} {
        error "eco: $name feeds $moved scan inputs, not one"
    }
    [find_inst $name] setDoNotTouch 0
}

# Make the edits
foreach edit $eco_connections {
    lassign $edit inst_name pin net_name
    connect_pin $inst_name $pin $net_name
}
note "[llength $eco_connections] pins connected"
foreach name $eco_spares {
    note "spare $name ([[[find_inst $name] getMaster] getName])"
}
foreach name $eco_dead_gates {
    note "rewired $name ([[[find_inst $name] getMaster] getName])"
}

# Drop the nets left with no pins
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
        note "removed empty net $name"
    }
}

# Every cell keeps its master, place and status, and none is added or removed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        note "added: $name"
        incr changed
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \
        ne [dict get $start_cells $name]} {
        note "changed: $name"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco: $changed cells changed, [llength [$block getInsts]] cells against [dict size $start_cells]"
}

# Each touched net with its driver, sinks and span
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
note "[dict size $touched] nets touched"

if {!$route_nets} {
    # Judge the edits on placement estimates at the slow corner, before any wire changes
    set parasitics [list estimate_parasitics -placement]
    read_corner_constraints slow $parasitics func
} else {
    # Route the touched nets again from scratch
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -or_seed 1 -verbose 0
    check_antennas
    set parasitics [list extract_parasitics -for_timing -ext_model_file $rules]
    read_corner_constraints slow $parasitics func
}

# Report each touched net at the slow corner: span, load, driver transition against its limit
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set driver "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set sta_net [get_nets $name]
    set wire_length [expr {[$net getWire] ne "NULL" ? [um [[$net getWire] getLength]] : "-"}]
    set worst_slew 0
    foreach sta_pin [get_pins -of_objects $sta_net] {
        set slew [get_property $sta_pin slew_max]
        if {$slew ne "" && $slew > $worst_slew} {
            set worst_slew $slew
        }
    }
    note [format "net %-40s span %6s um, wire %6s um, load %5.1f fF, worst transition %5.0f ps, %2d sinks, driver %s" \
        $name [um [net_span $net]] $wire_length [get_property $sta_net capacitance] \
        $worst_slew [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] $driver]
}

# Limits and timing on these estimates
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners eco $parasitics func
close $log
if {$route_nets} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
