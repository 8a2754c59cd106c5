# Cells swapped to SLVT
# A bad input for scripts/slvt_share.tcl, which must fail on it.

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Swap two of every five logic cells to their SLVT twins, 40% in all
set db [ord::get_db]
set seen 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[incr seen] % 5 < 2} {
        set twin [$db findMaster ${stem}SL]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        incr swapped
    }
}
puts "fault: $swapped of $seen cells swapped to SLVT"
