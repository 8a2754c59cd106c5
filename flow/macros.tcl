# Macro placement

source $::env(FLOW_DIR)/geometry.tcl

# Find the macros by master and hierarchy
set queues {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            if {![regexp {(\d+)\D*(upper|lower)} $name -> port half]} {
                error "macros: no port and half in queue macro $name"
            }
            dict set queues $port $half $inst
        }
        fakeram_256x64 {
            if {![regexp {bank\D*(\d+)} $name -> bank]} {
                error "macros: no bank number in table macro $name"
            }
            dict set banks $bank $inst
        }
    }
}
if {[dict size $queues] != 4 || [dict size $banks] != 8} {
    error "macros: expected 4 queue pairs and 8 banks, found [dict size $queues] ports and [dict size $banks] banks"
}

# Face both pin edges into the pair's channel
proc place_pair {left right position} {
    lassign $position left_x right_x y
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
}

# Place the queue pairs, upper half of the header on the left
foreach port {0 1 2 3} {
    set position [floorplan::queue_pair $port]
    lassign [dict get $floorplan::pin_moves $port] left_move right_move
    puts [format "macros: port %d queue pair at x %.3f and %.3f um, moved %+.3f and %+.3f um to clear the pins of the M5 tracks and straps" \
        $port {*}[lrange $position 0 1] $left_move $right_move]
    place_pair [dict get $queues $port upper] [dict get $queues $port lower] $position
}

# Place the banks, pair P holding banks 2P and 2P+1
foreach pair {0 1 2 3} {
    puts "macros: bank pair $pair"
    place_pair [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]] [floorplan::bank_pair $pair]
}
