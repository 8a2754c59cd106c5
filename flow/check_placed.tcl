# Endpoint check

# Stop at any unconstrained endpoint, now that the scan chains are stitched
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set text [string trim [read [set channel [open $report]]]]
close $channel
if {$text ne ""} {
    puts $text
    error "constraints: check_setup found unconstrained endpoints, unclocked registers or loops ($report)"
}
puts "constraints: no unconstrained endpoint"
