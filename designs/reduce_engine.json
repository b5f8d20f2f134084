{
  "top": "reduce_engine",
  "files": [
    "rtl/pkg/reduce_pkg.sv",
    "rtl/lib/ram_64x64.sv",
    "rtl/lib/ram_128x64.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/slice/accum_buffer.sv",
    "rtl/slice/combine_align.sv",
    "rtl/slice/combine_compare.sv",
    "rtl/slice/combine_key.sv",
    "rtl/slice/combine_lane.sv",
    "rtl/slice/combine_round.sv",
    "rtl/slice/completion_unit.sv",
    "rtl/slice/match_unit.sv",
    "rtl/slice/reduce_slice.sv",
    "rtl/slice/slice_feedthrough.sv",
    "rtl/slice/slice_input_buffer.sv",
    "rtl/top/dispatch_arbiter.sv",
    "rtl/top/egress_port.sv",
    "rtl/top/egress_table.sv",
    "rtl/top/engine_regs.sv",
    "rtl/top/ingress_channel.sv",
    "rtl/top/ingress_table.sv",
    "rtl/top/multicast_alloc.sv",
    "rtl/top/reduce_engine.sv",
    "rtl/top/regs_apb.sv",
    "rtl/top/regs_command.sv",
    "rtl/top/regs_event.sv",
    "rtl/top/reset_tree.sv",
    "rtl/top/slot_map.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/reduce_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "reduce_slice"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reduce_engine_tb",
    "files": [
      "tb/reduce_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=apb",
      "+test=ops",
      "+test=traffic",
      "+test=traffic +seed=2",
      "+test=errors",
      "+test=resets",
      "+test=resets +seed=6",
      "+test=reset_sweep +seed=3",
      "+test=scan +seed=4 +verilator+rand+reset+2",
      "+test=workload",
      "+test=multicast",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/reduce_engine.mk",
    "sdc": [
      "constraints/reduce_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  }
}
