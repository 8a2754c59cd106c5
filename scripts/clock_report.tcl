# Clock tree report

set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_DIR)

# Targets in ps
set max_insertion 350.0
set max_skew 80.0
set max_gate_spread 20.0
set min_enable_slack 0.0
if {[info exists ::env(CLOCK_LIMITS)]} {
    puts "clock: limits from $::env(CLOCK_LIMITS)"
    source $::env(CLOCK_LIMITS)
}

# Read the routed layout with this corner's libraries
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)

# Extract the wires and time the functional mode with the tree in place
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "clock: $::env(ROUTED_DEF) extracted, $corner corner"

set misses {}
proc miss {text} {
    upvar #0 misses misses
    lappend misses $text
    puts "clock: MISS $text"
}

# Clock arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
    set head "(clk_core ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Insertion delay and skew over every register and macro clock pin of clk_core
set sinks 0
set total 0.0
set latest ""
set earliest ""
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
        miss "no clk_core arrival at [get_full_name $pin]"
        continue
    }
    incr sinks
    set total [expr {$total + $time}]
    if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
    }
}
if {!$sinks} {
    miss "clk_core reaches no register"
    set latest {0 none}
    set earliest {0 none}
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock: %-4s %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $corner $sinks \
    [lindex $earliest 0] $insertion $skew]
puts "clock: $corner latest [lindex $latest 1], earliest [lindex $earliest 1]"
if {$insertion > $max_insertion} {
    miss [format "insertion delay %.1f ps at %s is over the limit of %.1f ps" $insertion [lindex $latest 1] $max_insertion]
}
if {$skew > $max_skew} {
    miss [format "skew %.1f ps is over the limit of %.1f ps" $skew $max_skew]
}

# Arrival and enable slack at each regional gate
set rows {}
set arrivals {}
foreach region {port0 port1 port2 port3 table vc} {
    set gate u_gate_$region.u_icg
    set time [arrival [get_pins $gate/CLK]]
    set paths [find_timing_paths -path_delay max -to [get_pins $gate/ENA]]
    if {$time eq "" || ![llength $paths]} {
        miss "$gate has no clock arrival or no timed enable"
        continue
    }
    set slack [expr {[sta::time_sta_ui [[lindex $paths 0] slack]]}]
    lappend arrivals $time
    lappend rows [list $region $gate $time $slack]
    puts [format "clock: %-4s %-6s arrival %6.1f ps, enable setup slack %6.1f ps" $corner $region $time $slack]
    if {$slack < $min_enable_slack} {
        miss [format "the enable of %s misses setup by %.1f ps" $gate [expr {$min_enable_slack - $slack}]]
    }
}
if {[llength $arrivals]} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "clock: %-4s regional gates within %.1f ps" $corner $spread]
    if {$spread > $max_gate_spread} {
        miss [format "the regional gates' arrivals spread over %.1f ps, over the limit of %.1f ps" $spread $max_gate_spread]
    }
}

# Arrival at the registers behind each port group against the mean
set mean [expr {$sinks ? $total / $sinks : 0.0}]
puts [format "clock: %-4s mean arrival %.1f ps" $corner $mean]
set port_rows {}
foreach {group pattern} {pc0 pc0_* pc1 pc1_* pc2 pc2_* pc3 pc3_* xb xb_* mgmt mgmt_*} {
    set clock_pins {}
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set cells [get_cells -quiet -of_objects [get_fanout -from $inputs -endpoints_only] -filter "ref_name !~ ICG*"]
        lappend clock_pins {*}[get_pins -quiet -of_objects $cells -filter "is_clock"]
    }
    if {[llength $outputs]} {
        lappend clock_pins {*}[get_pins -quiet [get_fanin -to $outputs -startpoints_only] -filter "is_clock"]
    }
    set times {}
    foreach pin [lsort -unique $clock_pins] {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        continue
    }
    set low [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
    lappend port_rows [list $group $low $high]
    puts [format "clock: %-4s %-4s port registers %4d, %+6.1f to %+6.1f ps from the mean" $corner $group \
        [llength $times] $low $high]
}

# Write the latency table
file mkdir $out
set table [open $out/clock_latency_$corner.csv w]
puts $table "corner,region,gate,arrival_ps,enable_setup_slack_ps"
foreach row $rows {
    lassign $row region gate time slack
    puts $table [format "%s,%s,%s,%.1f,%.1f" $corner $region $gate $time $slack]
}
puts $table [format "%s,all,insertion,%.1f," $corner $insertion]
puts $table [format "%s,all,skew,%.1f," $corner $skew]
puts $table [format "%s,all,mean,%.1f," $corner $mean]
foreach row $port_rows {
    lassign $row group low high
    puts $table [format "%s,%s,earliest port register,%.1f," $corner $group [expr {$mean + $low}]]
    puts $table [format "%s,%s,latest port register,%.1f," $corner $group [expr {$mean + $high}]]
}
close $table

if {[llength $misses]} {
    puts "clock: FAIL, [llength $misses] target(s) missed at the $corner corner"
    exit 1
}
puts "clock: PASS at the $corner corner"
