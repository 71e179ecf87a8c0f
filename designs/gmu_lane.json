{
  "top": "gmu_lane",
  "files": [
    "rtl/gmu_lane_buffer.sv",
    "rtl/gmu_lane_fifo.sv",
    "rtl/gmu_lane_fp32_add.sv",
    "rtl/gmu_lane_input.sv",
    "rtl/gmu_lane_leaf.sv",
    "rtl/gmu_lane_node.sv",
    "rtl/gmu_lane_output.sv",
    "rtl/gmu_sram_128x64.sv",
    "rtl/gmu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gmu_tb",
    "files": [
      "rtl/gmu_pkg.sv",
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
      "rtl/gmu.sv",
      "tb/macro/fakeram7_128x64.sv",
      "tb/macro/fakeram_256x128.sv",
      "tb/gmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gmu_lane/config.mk",
    "sdc": [
      "constraints/gmu_lane/func.sdc"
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
