# Function cells removed
# A bad input for scripts/cell_breakdown.tcl, which must fail on it.

# Remove one of every twenty synthesized logic cells, 5% in all
set seen 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $synthesized [$inst getName]] || [$master isBlock]
        || [regexp {^(BUF|INV|CKINV|HB|TIE)} [$master getName]]} {
        continue
    }
    if {[incr seen] % 20 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "fault: $removed of $seen synthesized logic cells removed"
