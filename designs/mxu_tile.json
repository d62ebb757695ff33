{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_clock_gate.v",
    "rtl/mxu_lane.v",
    "rtl/mxu_sum_tree.v",
    "rtl/mxu_accumulator.v",
    "rtl/mxu_weight_regs.v",
    "rtl/mxu_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "galloon_mxu_tb",
    "files": [
      "rtl/mxu_sram_256x128.v",
      "rtl/mxu_sram_256x64.v",
      "rtl/mxu_act_queue.v",
      "rtl/mxu_config_decoder.v",
      "rtl/mxu_sequencer.v",
      "rtl/mxu_broadcast.v",
      "rtl/mxu_weight_loader.v",
      "rtl/mxu_weight_reader.v",
      "rtl/mxu_result_collector.v",
      "rtl/galloon_mxu.v",
      "tb/galloon_mxu_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=formats",
      "+test=config",
      "+test=sets",
      "+test=gaps",
      "+test=backpressure",
      "+test=withheld_load",
      "+test=reset",
      "+test=latency",
      "+test=idle",
      "+test=workload",
      "+test=rates",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mxu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
