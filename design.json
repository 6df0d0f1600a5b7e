{
  "top": "sawfly_met",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/link_rx.sv",
    "rtl/ingest.sv",
    "rtl/event_control.sv",
    "rtl/neighbor_gather.sv",
    "rtl/broadcast.sv",
    "rtl/alpha_lane.sv",
    "rtl/alpha_collect.sv",
    "rtl/region_stats.sv",
    "rtl/weight_table.sv",
    "rtl/weight.sv",
    "rtl/cordic.sv",
    "rtl/met_sum.sv",
    "rtl/config_shadow.sv",
    "rtl/ring_node.sv",
    "rtl/sawfly_met.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sawfly_met_tb",
    "files": [
      "tb/sawfly_met_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=system_rate +seed=1",
      "+test=system_rate +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config_traffic",
      "+test=edges",
      "+test=saturation",
      "+test=framing",
      "+test=stalls",
      "+test=slots",
      "+test=ring_protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sawfly_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
