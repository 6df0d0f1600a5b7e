{
  "top": "sawfly_met",
  "files": [
    "build/eco1/tree/rtl/bit_sync.sv",
    "build/eco1/tree/rtl/reset_sync.sv",
    "build/eco1/tree/rtl/clock_gate.sv",
    "build/eco1/tree/rtl/sram_64x64_1r1w.sv",
    "build/eco1/tree/rtl/link_rx.sv",
    "build/eco1/tree/rtl/ingest.sv",
    "build/eco1/tree/rtl/event_control.sv",
    "build/eco1/tree/rtl/neighbor_gather.sv",
    "build/eco1/tree/rtl/broadcast.sv",
    "build/eco1/tree/rtl/alpha_lane.sv",
    "build/eco1/tree/rtl/alpha_collect.sv",
    "build/eco1/tree/rtl/region_stats.sv",
    "build/eco1/tree/rtl/weight_table.sv",
    "build/eco1/tree/rtl/weight.sv",
    "build/eco1/tree/rtl/cordic.sv",
    "build/eco1/tree/rtl/met_sum.sv",
    "build/eco1/tree/rtl/config_shadow.sv",
    "build/eco1/tree/rtl/ring_node.sv",
    "build/eco1/tree/rtl/sawfly_met.sv"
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
      "build/eco1/tree/tb/sawfly_met_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tree/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco1/tree/tests/cases",
      "+test=system_rate +seed=1 +cases=build/eco1/tree/tests/cases",
      "+test=system_rate +seed=2 +cases=build/eco1/tree/tests/cases",
      "+test=core_reset +cases=build/eco1/tree/tests/cases",
      "+test=ring_reset +cases=build/eco1/tree/tests/cases",
      "+test=config_traffic +cases=build/eco1/tree/tests/cases",
      "+test=edges +cases=build/eco1/tree/tests/cases",
      "+test=saturation +cases=build/eco1/tree/tests/cases",
      "+test=framing +cases=build/eco1/tree/tests/cases",
      "+test=stalls +cases=build/eco1/tree/tests/cases",
      "+test=slots +cases=build/eco1/tree/tests/cases",
      "+test=ring_protocol +cases=build/eco1/tree/tests/cases"
    ]
  },
  "spec": "build/eco1/tree/doc/specification.rst",
  "model": "build/eco1/tree/model/sawfly_model.py",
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
