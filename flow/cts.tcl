# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Give the queue macros' pins room before anything is placed against them
source $::env(FLOW_DIR)/pin_access.tcl

# Follow a clock net down through clock gates to its register and macro pins
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend sinks {*}[clock_sinks $gated]
            }
            continue
        }
        lappend sinks $iterm
    }
    return $sinks
}

# Place each regional gate between the trunk's centre and the centroid of its region's sinks. The
# trunk's centre lies under the clock pin at the core's mid-height.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set pull $::env(GATE_PULL)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach region {port0 port1 port2 port3 table vc} {
    set gate [$block findInst u_gate_$region.u_icg]
    if {$gate eq "NULL"} {
        error "cts: clock gate u_gate_$region.u_icg is missing"
    }
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    set x [expr {$centre_x + $pull * ($sum_x / $count - $centre_x)}]
    set y [expr {$centre_y + $pull * ($sum_y / $count - $centre_y)}]
    set x [expr {int($x) / $site_width * $site_width}]
    set y [expr {int($y) / $row_height * $row_height}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: u_gate_%-6s %5d sinks, centroid %6.1f %6.1f um, placed at %6.1f %6.1f um" $region $count \
        [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement

# Hold the gates where they are, since the tree builder would otherwise move them to their subtrees
foreach region {port0 port1 port2 port3 table vc} {
    [$block findInst u_gate_$region.u_icg] setPlacementStatus FIRM
}

# Take the SRAM clock pins off the tree, which would otherwise clock them on a macro tree of their own
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ::sram_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Hand the tree builder its cells and skew limit
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -no_inverters \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none]
