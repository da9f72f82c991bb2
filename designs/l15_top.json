{
  "top": "l15_top",
  "files": [
    "rtl/common/l15_clock_gate.v",
    "rtl/common/l15_clock_mux.v",
    "rtl/common/l15_sync2.v",
    "rtl/bank/l15_age_order.v",
    "rtl/bank/l15_bank.v",
    "rtl/bank/l15_bank_boundary.v",
    "rtl/bank/l15_command_control.v",
    "rtl/bank/l15_data_ram.v",
    "rtl/bank/l15_data_return.v",
    "rtl/bank/l15_fill_buffer.v",
    "rtl/bank/l15_miss_requester.v",
    "rtl/bank/l15_request_queue.v",
    "rtl/bank/l15_secded_correct.v",
    "rtl/bank/l15_secded_decode.v",
    "rtl/bank/l15_secded_encode.v",
    "rtl/bank/l15_sharer_ram.v",
    "rtl/bank/l15_sharer_tracker.v",
    "rtl/bank/l15_tag_pipeline.v",
    "rtl/bank/l15_tag_ram.v",
    "rtl/top/clkgen.v",
    "rtl/top/l15_bank_hash.v",
    "rtl/top/l15_clock_interface.v",
    "rtl/top/l15_command_decoder.v",
    "rtl/top/l15_invalidate_fanout.v",
    "rtl/top/l15_l2_interface.v",
    "rtl/top/l15_miss_buffer.v",
    "rtl/top/l15_relay_register.v",
    "rtl/top/l15_reset_sync2.v",
    "rtl/top/l15_request_column.v",
    "rtl/top/l15_request_crossbar.v",
    "rtl/top/l15_return_arbiter.v",
    "rtl/top/l15_return_column.v",
    "rtl/top/l15_return_crossbar.v",
    "rtl/top/l15_round_robin.v",
    "rtl/top/l15_texture_port.v",
    "rtl/top/l15_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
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
      "port": "cg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l15_tb",
    "files": [
      "macros/l15_fault_pkg.sv",
      "macros/clkgen/l15_clkgen_pkg.sv",
      "tb/l15_tb_pkg.sv",
      "model/l15_model_pkg.sv",
      "model/l15_model.sv",
      "tb/l15_tu_model.sv",
      "tb/l15_l2_model.sv",
      "tb/l15_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=droop",
      "+test=resets",
      "+test=races",
      "+test=conflicts",
      "+test=config",
      "+test=ecc",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l15_model.sv",
  "macros": [
    "l15_bank",
    "clkgen",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/l15_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
