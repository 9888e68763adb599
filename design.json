{
  "top": "dirc_pid",
  "files": [
    "rtl/dirc_clock_gate.sv",
    "rtl/dirc_sync.sv",
    "rtl/dirc_reset_sync.sv",
    "rtl/dirc_table_ram.sv",
    "rtl/dirc_hist_ram.sv",
    "rtl/dirc_queue.sv",
    "rtl/dirc_bank_update.sv",
    "rtl/dirc_bank.sv",
    "rtl/dirc_input.sv",
    "rtl/dirc_lane.sv",
    "rtl/dirc_router.sv",
    "rtl/dirc_readout.sv",
    "rtl/dirc_reg_port.sv",
    "rtl/dirc_fast_add.sv",
    "rtl/dirc_config.sv",
    "rtl/dirc_pid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dirc_pid_tb",
    "files": [
      "build/bench/dirc_pid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=bins",
      "+test=queue",
      "+test=slots",
      "+test=regs",
      "+test=resets",
      "+test=random",
      "+test=overload",
      "+test=counters",
      "+test=drop_loop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dirc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
