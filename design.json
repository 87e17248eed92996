{
  "top": "dcu",
  "files": [
    "rtl/dcu_sync.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_sram_256x64.sv",
    "rtl/dcu_sram_256x128.sv",
    "rtl/dcu_ingress.sv",
    "rtl/dcu_req_xbar.sv",
    "rtl/dcu_map_bank.sv",
    "rtl/dcu_tag_bank.sv",
    "rtl/dcu_rsp_xbar.sv",
    "rtl/dcu_release_seq.sv",
    "rtl/dcu_zero_engine.sv",
    "rtl/dcu_apb_regs.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/dcu_ref_model.sv",
      "tb/dcu_tb_checker.sv",
      "tb/dcu_tb_media.sv",
      "tb/dcu_tb_zero.sv",
      "tb/dcu_tb_apb.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=denial",
      "+test=order",
      "+test=release",
      "+test=starve",
      "+test=miss",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=zeroing",
      "+test=counts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dcu_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dcu_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
