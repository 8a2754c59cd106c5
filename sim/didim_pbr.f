rtl/didim_pbr.v
rtl/pbr_bank_arbiter.v
rtl/pbr_clock_gate.v
rtl/pbr_core_regs.v
rtl/pbr_credit_counters.v
rtl/pbr_drt_writer.v
rtl/pbr_hdr_queue.v
rtl/pbr_ingress.v
rtl/pbr_lookup_lane.v
rtl/pbr_lookup_skid.v
rtl/pbr_mgmt_port.v
rtl/pbr_reservations.v
rtl/pbr_reset_sync.v
rtl/pbr_route_group.v
rtl/pbr_route_lookup.v
rtl/pbr_secded_decode.v
rtl/pbr_secded_encode.v
rtl/pbr_sram_1p.v
rtl/pbr_sram_2c.v
rtl/pbr_sync.v
rtl/pbr_vc_credit.v
rtl/pbr_vc_lane.v
rtl/pbr_xbar_if.v
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/fakeram_256x64.v
sim/models/fakeregfile_128x64.v
