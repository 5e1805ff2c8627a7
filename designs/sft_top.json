{
  "top": "sft_top",
  "files": [
    "rtl/sft_pkg.sv",
    "rtl/sft_clock_gate.sv",
    "rtl/sft_check_arm.sv",
    "rtl/sft_tile_fifo.sv",
    "rtl/sft_tile_context.sv",
    "rtl/sft_tile_lanes.sv",
    "rtl/sft_tile_update.sv",
    "rtl/sft_tile.sv",
    "rtl/sft_sync.sv",
    "rtl/sft_reset_sync.sv",
    "rtl/sft_sram_256x64.sv",
    "rtl/sft_sram_256x128.sv",
    "rtl/sft_peak_receive.sv",
    "rtl/sft_peak_scan.sv",
    "rtl/sft_peak_finder.sv",
    "rtl/sft_dispatcher.sv",
    "rtl/sft_collect_bank.sv",
    "rtl/sft_collector.sv",
    "rtl/sft_apb_regs.sv",
    "rtl/sft_fit_ctrl.sv",
    "rtl/sft_template_store.sv",
    "rtl/sft_top.sv"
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
