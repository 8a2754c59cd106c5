# SLVT share of the standard cells

set limit_pct 32.0
set layout $::env(SLVT_LAYOUT)

# Read the layout
puts "slvt: reading $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
if {[info exists ::env(SLVT_FAULT)]} {
    puts "slvt: applying $::env(SLVT_FAULT)"
    source $::env(SLVT_FAULT)
}

# Count the cells by threshold voltage
# Taps, fillers and decaps switch nothing, so they are left out of both counts.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set macros 0
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
}

# Report and judge
set unknown [lsort -unique $unknown]
if {[llength $unknown] > 0} {
    puts "slvt: FAIL no threshold voltage in the names [join [lrange $unknown 0 9] {, }]"
    exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts "slvt: FAIL no standard cells found"
    exit 1
}
puts [format "slvt: %d standard cells, %d macros and %d taps, fillers and decaps left out" $cells $macros $physical]
foreach {flavour name} {R RVT L LVT SL SLVT SRAM SRAM} {
    set count [dict get $counts $flavour]
    puts [format "slvt: %-4s %7d %5.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit_pct} {
    puts [format "slvt: FAIL SLVT share %.1f%% is over the specification's %.0f%%" $share $limit_pct]
    exit 1
}
puts [format "slvt: SLVT share %.1f%%, at most %.0f%%" $share $limit_pct]
puts "slvt: PASS"
