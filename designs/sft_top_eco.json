{
  "top": "sft_top",
  "files": [
    "build/sft_top_eco/rtl/sft_pkg.sv",
    "build/sft_top_eco/rtl/sft_clock_gate.sv",
    "build/sft_top_eco/rtl/sft_check_arm.sv",
    "build/sft_top_eco/rtl/sft_tile_fifo.sv",
    "build/sft_top_eco/rtl/sft_tile_context.sv",
    "build/sft_top_eco/rtl/sft_tile_lanes.sv",
    "build/sft_top_eco/rtl/sft_tile_update.sv",
    "build/sft_top_eco/rtl/sft_tile.sv",
    "build/sft_top_eco/rtl/sft_sync.sv",
    "build/sft_top_eco/rtl/sft_reset_sync.sv",
    "build/sft_top_eco/rtl/sft_sram_256x64.sv",
    "build/sft_top_eco/rtl/sft_sram_256x128.sv",
    "build/sft_top_eco/rtl/sft_peak_receive.sv",
    "build/sft_top_eco/rtl/sft_peak_scan.sv",
    "build/sft_top_eco/rtl/sft_peak_finder.sv",
    "build/sft_top_eco/rtl/sft_dispatcher.sv",
    "build/sft_top_eco/rtl/sft_collect_bank.sv",
    "build/sft_top_eco/rtl/sft_collector.sv",
    "build/sft_top_eco/rtl/sft_apb_regs.sv",
    "build/sft_top_eco/rtl/sft_fit_ctrl.sv",
    "build/sft_top_eco/rtl/sft_template_store.sv",
    "build/sft_top_eco/rtl/sft_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
    "top": "sft_tb",
    "files": [
      "tb/sft_tb_pkg.sv",
      "tb/sft_tb_apb_check.sv",
      "tb/sft_tb_reset_check.sv",
      "tb/sft_tb_stream_check.sv",
      "tb/sft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=stalls",
      "+test=framing",
      "+test=empty",
      "+test=lanes",
      "+test=burst",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=run_toggle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sft_model.py",
  "macros": [
    "sft_tile",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/sft_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fits_per_kcycle",
    "claimed": 500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
