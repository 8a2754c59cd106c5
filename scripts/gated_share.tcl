# Gated-flop share

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(GATED_DEF)
if {[info exists ::env(GATED_FAULT)]} {
    puts "gated: applying $::env(GATED_FAULT)"
    source $::env(GATED_FAULT)
}

set minimum_pct 85.0
set block [ord::get_db_block]

proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_clock_gate {master} {
    return [regexp {^ICG} [$master getName]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

# An enable can fall unless it is a constant or the kept register that reset sets
# An input pin can fall, as the header gates' own valid does.
proc enable_can_fall {gate} {
    set net [pin_net $gate ENA]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[regexp {^TIE} [$master getName]]} {
            return 0
        }
        if {[string match "*always_on_q*" [$source getName]]} {
            return 0
        }
        if {![is_buffer $master]} {
            return 1
        }
        set net [pin_net $source A]
    }
    return 1
}

# Walk up the clock from a flop through buffers and gates
proc behind_falling_gate {flop} {
    set net [pin_net $flop CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            if {[enable_can_fall $inst]} {
                return 1
            }
            set net [pin_net $inst CLK]
        } elseif {[is_buffer $master]} {
            set net [pin_net $inst A]
        } else {
            return 0
        }
    }
    return 0
}

# Count flops behind a gate whose enable can fall
set flops 0
set gated 0
set ungated_by_unit [dict create]
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
        continue
    }
    incr flops
    if {[behind_falling_gate $inst]} {
        incr gated
    } else {
        set unit [lindex [split [$inst getName] .] 0]
        dict incr ungated_by_unit $unit
    }
}

if {$flops == 0} {
    puts "gated: FAIL no flops found"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gated: %d of %d flops behind a gate whose enable can fall, %.1f%%" $gated $flops $share]
foreach unit [lsort [dict keys $ungated_by_unit]] {
    puts [format "gated: ungated in %-24s %6d" $unit [dict get $ungated_by_unit $unit]]
}
if {$share < $minimum_pct} {
    puts [format "gated: FAIL %.1f%% is below the specification's %.0f%%" $share $minimum_pct]
    exit 1
}
puts "gated: PASS"
