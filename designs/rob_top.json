{
  "top": "rob_top",
  "files": [
    "rtl/common/rob_clock_gate.sv",
    "rtl/common/rob_sync.sv",
    "rtl/common/rob_march.sv",
    "rtl/common/rob_sram_128x64.sv",
    "rtl/common/rob_sram_256x34.sv",
    "rtl/common/rob_sram_256x64.sv",
    "rtl/slice/rob_alloc.sv",
    "rtl/slice/rob_head.sv",
    "rtl/slice/rob_issue.sv",
    "rtl/slice/rob_lowest_set.sv",
    "rtl/slice/rob_mbist.sv",
    "rtl/slice/rob_return.sv",
    "rtl/slice/rob_scoreboard.sv",
    "rtl/slice/rob_slice.sv",
    "rtl/top/rob_alloc_in.sv",
    "rtl/top/rob_attr.sv",
    "rtl/top/rob_blend_xbar.sv",
    "rtl/top/rob_cmpl.sv",
    "rtl/top/rob_mbist_seq.sv",
    "rtl/top/rob_regs.sv",
    "rtl/top/rob_return_xbar.sv",
    "rtl/top/rob_tap.sv",
    "rtl/top/rob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rp_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_top_tb",
    "files": [
      "tb/rob_ref_model.sv",
      "tb/rob_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1519",
      "+test=crossings",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+1272"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rob_ref_model.sv",
  "macros": [
    "rob_slice",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_top/config.mk",
    "sdc": [
      "constraints/rob_top/func.sdc"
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
