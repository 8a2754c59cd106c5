{
  "top": "didim_pbr",
  "files": [
    "build/eco2/src/rtl/didim_pbr.v",
    "build/eco2/src/rtl/pbr_bank_arbiter.v",
    "build/eco2/src/rtl/pbr_clock_gate.v",
    "build/eco2/src/rtl/pbr_core_regs.v",
    "build/eco2/src/rtl/pbr_credit_counters.v",
    "build/eco2/src/rtl/pbr_drt_writer.v",
    "build/eco2/src/rtl/pbr_hdr_queue.v",
    "build/eco2/src/rtl/pbr_ingress.v",
    "build/eco2/src/rtl/pbr_lookup_lane.v",
    "build/eco2/src/rtl/pbr_lookup_skid.v",
    "build/eco2/src/rtl/pbr_mgmt_port.v",
    "build/eco2/src/rtl/pbr_reservations.v",
    "build/eco2/src/rtl/pbr_reset_sync.v",
    "build/eco2/src/rtl/pbr_route_group.v",
    "build/eco2/src/rtl/pbr_route_lookup.v",
    "build/eco2/src/rtl/pbr_secded_decode.v",
    "build/eco2/src/rtl/pbr_secded_encode.v",
    "build/eco2/src/rtl/pbr_sram_1p.v",
    "build/eco2/src/rtl/pbr_sram_2c.v",
    "build/eco2/src/rtl/pbr_sync.v",
    "build/eco2/src/rtl/pbr_vc_credit.v",
    "build/eco2/src/rtl/pbr_vc_lane.v",
    "build/eco2/src/rtl/pbr_xbar_if.v"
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
      "build/eco2/src/model/pbr_model_pkg.sv",
      "build/eco2/src/tb/pbr_tb_pkg.sv",
      "build/eco2/src/tb/didim_pbr_tb.sv"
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
  "model": "build/eco2/src/model/pbr_model_pkg.sv",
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
