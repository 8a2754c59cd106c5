# deliberate test bug: every regional gate takes the always-on enable, as if its region could never stop

set block [ord::get_db_block]
set always_net ""
foreach inst [$block getInsts] {
    if {[string match "u_gate_always*" [$inst getName]] && [regexp {^ICG} [[$inst getMaster] getName]]} {
        set always_net [[$inst findITerm ENA] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_gate_(port[0-3]|table|vc)} [$inst getName]] && [regexp {^ICG} [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm ENA]
        $iterm disconnect
        $iterm connect $always_net
    }
}
