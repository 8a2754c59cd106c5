# Placed view of a routed layout

# Read the routed layout and take out what placement has not yet: fill, decap and signal wires
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
set wires 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "placed-view: removed $fill fill and decap cells and the wires of $wires nets"
write_def $::env(PLACED_VIEW)
puts "placed-view: wrote $::env(PLACED_VIEW)"
