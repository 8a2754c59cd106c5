# ECO 2 on release 1.2's layout: the register port after its own reset, from spares and dead gates
#
# Signals of the register port on release 1.2's netlist (each flop has only QN):
#   u_mgmt._017_              request_q inverted
#   _0002_                    mgmt_reset
#   u_mgmt._090_              request_q
#   u_mgmt.u_echo_sync._01_   echo_sync inverted
#   u_mgmt.u_done_sync._01_   done_sync inverted
#   net5086                   the core's reset, a buffer of the core reset synchronizer's register
#   net5418                   mgmt_rdata[2] inverted, buffered, the scan input of mgmt_ack on chain 8
#   clknet_0_clk_mgmt         the clk_mgmt root net, which also clocks the register port's four gates

# Spare cells taken: the port3 group for the request logic and the abandoned flag, the port2 group for
# the synchronizer of the core's reset, the abandoned logic, the request pin's buffer and the scan return
set eco_spares {
    spare_port3_1 spare_port3_2 spare_port3_3 spare_port3_4 spare_port3_5 spare_port3_6
    spare_port3_7 spare_port3_8 spare_port3_9 spare_port3_11 spare_port3_12 spare_port3_13
    spare_port2_1 spare_port2_3 spare_port2_5 spare_port2_6 spare_port2_11 spare_port2_12
    spare_port2_13 spare_port2_14
}

# Gates of the changed cones that the change leaves dead, rewired
set eco_dead_gates {u_mgmt._229_ u_mgmt._209_}

# Spare flops that leave their clk_core scan chains
set eco_chain_leave {spare_port3_13 spare_port2_13 spare_port2_14}

set eco_new_nets {
    eco2_request_pin eco2_idle eco2_request_n eco2_reset_meta_n eco2_reset_meta eco2_core_running
    eco2_abandoned_d eco2_abandoned_n eco2_scan_return eco2_reset_n eco2_reset_or_abandoned
    eco2_request_lowered eco2_hold eco2_hold_n eco2_hold_buf
    eco2_request eco2_echo_or_reset eco2_request_held eco2_request_taken eco2_request_next
    eco2_request_d eco2_abandon_kept_n
}

set eco_connections {
    {u_mgmt._229_ A1 u_mgmt._017_}
    {u_mgmt._229_ A2 u_mgmt._017_}
    {u_mgmt._229_ B u_mgmt.u_echo_sync._01_}
    {u_mgmt._229_ C u_mgmt.u_done_sync._01_}
    {u_mgmt._229_ Y eco2_idle}
    {u_mgmt.clockgate$_1 ENA eco2_idle}
    {u_mgmt.clockgate$_2 ENA eco2_idle}
    {u_mgmt._209_ A u_mgmt._090_}
    {u_mgmt._209_ Y eco2_request_n}

    {spare_port2_12 A mgmt_req}
    {spare_port2_12 Y eco2_request_pin}

    {spare_port2_13 CLK clknet_0_clk_mgmt}
    {spare_port2_13 D net5086}
    {spare_port2_13 SI net5418}
    {spare_port2_13 QN eco2_reset_meta_n}
    {spare_port2_5 A eco2_reset_meta_n}
    {spare_port2_5 Y eco2_reset_meta}
    {spare_port2_14 CLK clknet_0_clk_mgmt}
    {spare_port2_14 D eco2_reset_meta}
    {spare_port2_14 SI eco2_reset_meta_n}
    {spare_port2_14 QN eco2_core_running}

    {spare_port3_13 CLK clknet_0_clk_mgmt}
    {spare_port3_13 D eco2_abandoned_d}
    {spare_port3_13 SI eco2_core_running}
    {spare_port3_13 QN eco2_abandoned_n}
    {spare_port2_11 A eco2_abandoned_n}
    {spare_port2_11 Y eco2_scan_return}
    {u_mgmt.mgmt_ack$_DFF_P_ SI eco2_scan_return}

    {spare_port3_5 A _0002_}
    {spare_port3_5 Y eco2_reset_n}
    {spare_port3_1 A eco2_reset_n}
    {spare_port3_1 B eco2_abandoned_n}
    {spare_port3_1 Y eco2_reset_or_abandoned}
    {spare_port3_4 A eco2_request_n}
    {spare_port3_4 B eco2_request_pin}
    {spare_port3_4 Y eco2_request_lowered}
    {spare_port3_7 A1 eco2_reset_or_abandoned}
    {spare_port3_7 A2 eco2_reset_or_abandoned}
    {spare_port3_7 B eco2_request_lowered}
    {spare_port3_7 Y eco2_hold}
    {spare_port2_6 A eco2_hold}
    {spare_port2_6 Y eco2_hold_n}
    {spare_port3_12 A eco2_hold}
    {spare_port3_12 Y eco2_hold_buf}
    {u_mgmt._224_ C eco2_hold_buf}

    {spare_port3_6 A eco2_request_n}
    {spare_port3_6 Y eco2_request}
    {spare_port3_2 A u_mgmt.u_echo_sync._01_}
    {spare_port3_2 B eco2_core_running}
    {spare_port3_2 Y eco2_echo_or_reset}
    {spare_port3_3 A eco2_request_n}
    {spare_port3_3 B eco2_echo_or_reset}
    {spare_port3_3 Y eco2_request_held}
    {spare_port3_8 A1 eco2_request}
    {spare_port3_8 A2 eco2_idle}
    {spare_port3_8 B eco2_request_pin}
    {spare_port3_8 Y eco2_request_taken}
    {spare_port3_9 A1 eco2_hold_n}
    {spare_port3_9 A2 eco2_request_taken}
    {spare_port3_9 B1 eco2_hold}
    {spare_port3_9 B2 eco2_request_held}
    {spare_port3_9 Y eco2_request_next}
    {spare_port3_11 A eco2_request_next}
    {spare_port3_11 Y eco2_request_d}
    {u_mgmt.request_q$_DFF_P_ D eco2_request_d}

    {spare_port2_1 A eco2_reset_or_abandoned}
    {spare_port2_1 B eco2_core_running}
    {spare_port2_1 Y eco2_abandon_kept_n}
    {spare_port2_3 A eco2_abandon_kept_n}
    {spare_port2_3 B eco2_idle}
    {spare_port2_3 Y eco2_abandoned_d}
}
