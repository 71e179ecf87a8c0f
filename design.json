{
  "top": "gmu",
  "files": [
    "rtl/gmu_pkg.sv",
    "rtl/gmu_lane_buffer.sv",
    "rtl/gmu_lane_fifo.sv",
    "rtl/gmu_lane_fp32_add.sv",
    "rtl/gmu_lane_input.sv",
    "rtl/gmu_lane_leaf.sv",
    "rtl/gmu_lane_node.sv",
    "rtl/gmu_lane_output.sv",
    "rtl/gmu_sram_128x64.sv",
    "rtl/gmu_lane.sv",
    "rtl/gmu_bank.sv",
    "rtl/gmu_config.sv",
    "rtl/gmu_egress.sv",
    "rtl/gmu_histogram.sv",
    "rtl/gmu_ingress.sv",
    "rtl/gmu_reset_sync.sv",
    "rtl/gmu_ring.sv",
    "rtl/gmu_sram_256x128.sv",
    "rtl/gmu_sync.sv",
    "rtl/gmu_threshold.sv",
    "rtl/gmu_writer.sv",
    "rtl/gmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmu_tb",
    "files": [
      "tb/macro/fakeram7_128x64.sv",
      "tb/macro/fakeram_256x128.sv",
      "tb/gmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_a",
      "+test=random_b +seed=2",
      "+test=lead",
      "+test=single",
      "+test=crowded",
      "+test=short",
      "+test=ring",
      "+test=parity",
      "+test=kchange",
      "+test=mask",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gmu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "gmu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gmu/config.mk",
    "sdc": [
      "constraints/gmu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
