# Scan hop reorder after the clock tree

global scan_block
set scan_block [ord::get_db_block]
set bound $::env(SCAN_HOP_BOUND)
set cap [ord::microns_to_dbu $::env(SCAN_HOP_CAP)]

# Clock arrival at a flop at the fast corner, midway between early and late, in ps
proc scan_arrival {inst} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins [$inst getName]/CLK]]
    foreach clock {clk_core clk_mgmt} {
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2}]
        }
    }
    error "scan: no clock arrival at [$inst getName]/CLK"
}

# The pin that a net's scan hop reaches: the next flop's SI, or the scan-out buffer, through the
# buffers and inverters that repair put on the way
proc scan_next {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return END
        }
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) || \
                ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
            return $iterm
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    if {$depth < 16} {
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [scan_next $output [expr {$depth + 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

# A hop that runs straight from one flop's output to the next flop's input
proc scan_direct {from iterm} {
    return [expr {[[$from findITerm QN] getNet] eq [$iterm getNet]}]
}

proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Follow each chain from its scan input
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
    set flops {}
    set net [$scan_block findNet "scan_in\[$chain\]"]
    while {1} {
        set iterm [scan_next $net]
        if {$iterm eq "NULL"} {
            error "scan: chain $chain breaks after [llength $flops] flops"
        }
        if {$iterm eq "END" || [[$iterm getMTerm] getName] eq "A"} {
            break
        }
        lappend flops [$iterm getInst]
        set net [[[$iterm getInst] findITerm QN] getNet]
    }
    lappend chains $flops
}

# Swap two neighbours b and c of a chain: ... a b c d ... becomes ... a c b d ...
proc scan_swap {b c} {
    set into_b [[$b findITerm SI] getNet]
    set after_c [scan_next [[$c findITerm QN] getNet]]
    [$b findITerm SI] disconnect
    [$c findITerm SI] disconnect
    $after_c disconnect
    [$c findITerm SI] connect $into_b
    [$b findITerm SI] connect [[$c findITerm QN] getNet]
    $after_c connect [[$b findITerm QN] getNet]
}

# Reorder only the hops whose capture clock arrives later than the launch by more than the bound, by
# swapping the late flop with the next one, where every new hop keeps the bound and the length cap
set over 0
set reordered 0
set worst -1e9
set arrival [dict create]
foreach flops $chains {
    foreach inst $flops {
        dict set arrival $inst [scan_arrival $inst]
    }
}
for {set chain 0} {$chain < 9} {incr chain} {
    set flops [lindex $chains $chain]
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set a [lindex $flops [expr {$index - 1}]]
        set b [lindex $flops $index]
        set skew [expr {[dict get $arrival $b] - [dict get $arrival $a]}]
        set worst [expr {max($worst, $skew)}]
        if {$skew <= $bound} {
            continue
        }
        incr over
        if {$index + 2 >= [llength $flops]} {
            continue
        }
        set c [lindex $flops [expr {$index + 1}]]
        set d [lindex $flops [expr {$index + 2}]]
        set hops [list [list $a $c] [list $c $b] [list $b $d]]
        set fits [expr {[scan_direct $a [$b findITerm SI]] && [scan_direct $b [$c findITerm SI]] && \
            [scan_direct $c [$d findITerm SI]]}]
        foreach hop $hops {
            lassign $hop from to
            if {[dict get $arrival $to] - [dict get $arrival $from] > $bound || [scan_distance $from $to] > $cap} {
                set fits 0
            }
        }
        if {$fits} {
            scan_swap $b $c
            set flops [lreplace $flops $index [expr {$index + 1}] $c $b]
            incr reordered
        }
    }
    lset chains $chain $flops
}
puts [format "scan: %d hops, %d over the bound of %.1f ps at FF, %d reordered, worst capture after launch %.1f ps" \
    [expr {[tcl::mathop::+ {*}[lmap flops $chains {llength $flops}]] - 9}] $over $bound $reordered $worst]
