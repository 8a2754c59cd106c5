# Register-port inputs timed with ideal edges

set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Read the functional constraints with the specification's driver on every input but the register port's,
# which then see a step, as a sharper driver at the top would give
set inputs [get_ports -filter "direction == input" mgmt_*]
set driven {}
foreach port [all_inputs] {
    if {![string match mgmt_* [get_full_name $port]]} {
        lappend driven $port
    }
}
set channel [open constraints/func.sdc]
set constraints [read $channel]
close $channel
set driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]}
if {[string first $driver_line $constraints] < 0} {
    puts "port-edges: FAIL the functional constraints no longer set the inputs' driver as expected"
    exit 1
}
set constraints [string map [list $driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven}] $constraints]
set clock_tree_built 1
eval $constraints
set_input_transition 0 $inputs
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
if {[info exists ::env(PORT_EDGES_EXTRA_HOLD)]} {
    set_clock_uncertainty -hold $::env(PORT_EDGES_EXTRA_HOLD) [get_clocks clk_mgmt]
    puts "port-edges: hold uncertainty of clk_mgmt raised to $::env(PORT_EDGES_EXTRA_HOLD) ps"
}

set failed 0
foreach delay {min max} {
    set worst ""
    set worst_port ""
    foreach port $inputs {
        foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_port [get_full_name $port]
            }
        }
    }
    if {$worst eq ""} {
        puts "port-edges: FAIL no timed path from [llength $inputs] register-port inputs ($delay)"
        exit 1
    }
    set check [expr {$delay eq "min" ? "hold" : "setup"}]
    puts [format "port-edges: %s corner, worst %s %+.1f ps from %s over %d inputs" $::env(HANDOFF_CORNER) $check \
        $worst $worst_port [llength $inputs]]
    if {$worst < 0} {
        incr failed
    }
}
if {$failed} {
    puts "port-edges: FAIL"
    exit 1
}
puts "port-edges: PASS"
