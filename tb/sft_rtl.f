// ============================================================================
// sft_rtl.f : RTL and kit cell models for the simulator
// ============================================================================
rtl/sft_pkg.sv
rtl/sft_clock_gate.sv
rtl/sft_check_arm.sv
rtl/sft_tile_fifo.sv
rtl/sft_tile_context.sv
rtl/sft_tile_lanes.sv
rtl/sft_tile_update.sv
rtl/sft_tile.sv
rtl/sft_sync.sv
rtl/sft_reset_sync.sv
rtl/sft_sram_256x64.sv
rtl/sft_sram_256x128.sv
rtl/sft_peak_receive.sv
rtl/sft_peak_scan.sv
rtl/sft_peak_finder.sv
rtl/sft_dispatcher.sv
rtl/sft_collect_bank.sv
rtl/sft_collector.sv
rtl/sft_apb_regs.sv
rtl/sft_fit_ctrl.sv
rtl/sft_template_store.sv
rtl/sft_top.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
