{
  "top": "ferrite_glu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/ram_64x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/regfile_64x64.sv",
    "rtl/bank_entry_fifo.sv",
    "rtl/bank_lookup_fifo.sv",
    "rtl/bank_entry.sv",
    "rtl/bank_free_pick.sv",
    "rtl/bank_lookup.sv",
    "rtl/bank_request_queue.sv",
    "rtl/bank_waiter_queue.sv",
    "rtl/bank_fill.sv",
    "rtl/bank_drain.sv",
    "rtl/merge_bank.sv",
    "rtl/round_robin.sv",
    "rtl/reset_control.sv",
    "rtl/apb_bridge.sv",
    "rtl/window_regs.sv",
    "rtl/input_stage.sv",
    "rtl/addr_lane.sv",
    "rtl/addr_gen.sv",
    "rtl/lane_xbar.sv",
    "rtl/lookup_strip.sv",
    "rtl/drain_strip.sv",
    "rtl/drain_fifo.sv",
    "rtl/drain_xbar.sv",
    "rtl/rsp_input.sv",
    "rtl/rsp_strip.sv",
    "rtl/request_fifo.sv",
    "rtl/req_strip.sv",
    "rtl/req_arbiter.sv",
    "rtl/lane_store.sv",
    "rtl/output_sequencer.sv",
    "rtl/ferrite_glu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "ferrite_glu_tb",
    "files": [
      "tb/glu_tb_pkg.sv",
      "tb/core_model.sv",
      "tb/router_model.sv",
      "tb/apb_driver.sv",
      "tb/scoreboard.sv",
      "tb/ferrite_glu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=banks",
      "+test=merge",
      "+test=entries",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=window_rewrite",
      "+test=apb_read_core_reset",
      "+test=reset_random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/glu_model.py",
  "macros": [
    "merge_bank",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/ferrite_glu/config.mk", "sdc": ["constraints/ferrite_glu.sdc"]},
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
