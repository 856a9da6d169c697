{
  "top": "rob_slice",
  "files": [
    "rtl/common/rob_clock_gate.sv",
    "rtl/common/rob_march.sv",
    "rtl/common/rob_sram_128x64.sv",
    "rtl/common/rob_sram_256x34.sv",
    "rtl/slice/rob_alloc.sv",
    "rtl/slice/rob_head.sv",
    "rtl/slice/rob_issue.sv",
    "rtl/slice/rob_lowest_set.sv",
    "rtl/slice/rob_mbist.sv",
    "rtl/slice/rob_return.sv",
    "rtl/slice/rob_scoreboard.sv",
    "rtl/slice/rob_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_top_tb",
    "files": [
      "rtl/common/rob_sram_256x64.sv",
      "tb/models/fakeram_256x64.sv",
      "rtl/top/rob_alloc_in.sv",
      "rtl/top/rob_attr.sv",
      "rtl/top/rob_blend_xbar.sv",
      "rtl/top/rob_cmpl.sv",
      "rtl/top/rob_mbist_seq.sv",
      "rtl/top/rob_regs.sv",
      "rtl/top/rob_return_xbar.sv",
      "rtl/top/rob_tap.sv",
      "rtl/top/rob_top.sv",
      "tb/rob_ref_model.sv",
      "tb/rob_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=full_store",
      "+test=errors",
      "+test=regs",
      "+test=blend_order",
      "+test=bank",
      "+test=tap_mbist",
      "+test=mbist_fault +stuck_macro=u_slice0.g_bank[0].u_sram.u_macro,u_slice2.g_bank[3].u_sram.u_macro,u_attr.g_view[1].u_table.u_macro +coupled_macro=u_slice0.g_field[0].u_sram.u_macro +aggressor_row=200 +victim_row=40",
      "+test=resets",
      "+test=crossings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rob_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_slice/config.mk",
    "sdc": [
      "constraints/rob_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
