{
  "top": "forktail",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/window_ram.sv",
    "rtl/target_ram.sv",
    "rtl/motion_ram.sv",
    "rtl/reg_port.sv",
    "rtl/nbr_motion.sv",
    "rtl/nbr_pred.sv",
    "rtl/target_former.sv",
    "rtl/window_store.sv",
    "rtl/cost_array.sv",
    "rtl/search_ctrl.sv",
    "rtl/forktail.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "forktail_tb",
    "files": [
      "tb/forktail_model.sv",
      "tb/forktail_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=adjacent",
      "+test=window",
      "+test=extremes",
      "+test=regs",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/forktail_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
