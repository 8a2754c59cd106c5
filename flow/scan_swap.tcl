# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer instances, as synthesis listed them
set synchronizers {}
set listing [open $::env(SYNTH_INSTANCES)]
foreach line [split [read $listing] \n] {
    lassign [split $line \t] path module
    if {$module in {pbr_sync pbr_reset_sync}} {
        lappend synchronizers "$path."
    }
}
close $listing

# Instance names carry escaped brackets, the listing plain ones
proc in_synchronizer {name prefixes} {
    set name [string map {\\ {}} $name]
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Move a pin to another net, and drop a tie cell that it leaves without loads
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
            set driver [[lindex [$old getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            }
        }
    }
    $iterm connect $net
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Swap the flops, DFFHQNxN for SDFHxN of the same threshold voltage
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[in_synchronizer [$inst getName] $synchronizers]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master"
    }

    # The twin has more pins, so the flop is made anew under its name, on the same nets
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Tie every clock gate's test enable to scan_en
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        join_pin $inst SE $scan_enable
        incr gates
    }
}

# Flops that no scan twin can take stay out, and are told
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]
        && ![in_synchronizer [$inst getName] $synchronizers]} {
        lappend others "[$inst getName] ([$master getName])"
    }
}
puts "scan: $swapped flops swapped, $kept synchronizer cells left alone, $gates clock gates on scan_en"
if {[llength $others]} {
    error "scan: flops without a scan twin: [lrange $others 0 9]"
}
