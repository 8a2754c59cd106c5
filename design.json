{
  "top": "didim_pbr",
  "files": [
    "rtl/didim_pbr.v",
    "rtl/pbr_bank_arbiter.v",
    "rtl/pbr_clock_gate.v",
    "rtl/pbr_core_regs.v",
    "rtl/pbr_credit_counters.v",
    "rtl/pbr_drt_writer.v",
    "rtl/pbr_hdr_queue.v",
    "rtl/pbr_ingress.v",
    "rtl/pbr_lookup_lane.v",
    "rtl/pbr_lookup_skid.v",
    "rtl/pbr_mgmt_port.v",
    "rtl/pbr_reservations.v",
    "rtl/pbr_reset_sync.v",
    "rtl/pbr_route_group.v",
    "rtl/pbr_route_lookup.v",
    "rtl/pbr_secded_decode.v",
    "rtl/pbr_secded_encode.v",
    "rtl/pbr_sram_1p.v",
    "rtl/pbr_sram_2c.v",
    "rtl/pbr_sync.v",
    "rtl/pbr_vc_credit.v",
    "rtl/pbr_vc_lane.v",
    "rtl/pbr_xbar_if.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_mgmt",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "didim_pbr_tb",
    "files": [
      "model/pbr_model_pkg.sv",
      "tb/pbr_tb_pkg.sv",
      "tb/didim_pbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_conflict",
      "+test=starve",
      "+test=single_subqueue",
      "+test=route_group",
      "+test=table_write",
      "+test=ecc",
      "+test=hbr",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=link",
      "+test=shared_counter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
