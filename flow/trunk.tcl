# Clock trunk

set block [ord::get_db_block]
set trunk_gates {}
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend trunk_gates [[$iterm getInst] getName]
    }
}
puts "trunk: [llength $trunk_gates] gates on clk_core"

# Build the trunk to the gates' clock pins alone, balanced at those pins
clock_tree_synthesis -clk_nets clk_core -no_insertion_delay -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) -no_inverters -max_skew $::env(TRUNK_MAX_SKEW) -apply_ndr none

# Collect the trunk's cells and nets from the pin down to the gates
proc trunk_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[trunk_cells [$output getNet]]
            }
        }
    }
    return $cells
}
set ::trunk_cells [trunk_cells [$block findNet clk_core]]
foreach inst $::trunk_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "trunk: [llength $::trunk_cells] buffers kept"

# Arrival at each gate's clock pin, midway between early and late, in ps
proc clock_arrival {pin corner clock} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc report_trunk {gates} {
    estimate_parasitics -placement
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set arrivals {}
        foreach gate $gates {
            set arrival [clock_arrival [get_pins $gate/CLK] $corner clk_core]
            if {$arrival ne ""} {
                lappend arrivals $arrival
                puts [format "trunk: %-6s %-36s %7.1f ps" $corner $gate $arrival]
            }
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "trunk: %-6s arrival at the gates %7.1f to %7.1f ps, spread %5.1f ps" $corner \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]
    }
}
report_trunk $trunk_gates
