// ============================================================================
// sft_tile_scan_tb.sv : scan shift test of the tile netlist
// ============================================================================

`timescale 1ns/10ps

module sft_tile_scan_tb;
  import sft_pkg::*;

  logic                     clk;
  logic [3:0]               scan_in;
  logic [3:0]               scan_out;

  logic                     win_credit;
  logic                     tpl_rd;
  logic [7:0]               tpl_addr;
  logic                     chain_out_valid;
  logic [CLUSTER_BITS-1:0]  chain_out_data;

  // Reset held inactive and shift enabled. Functional inputs are held low,
  // since shifting ignores them.
  sft_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .win_valid       (1'b0),
    .win_data        ('0),
    .win_credit      (win_credit),
    .tpl_rd          (tpl_rd),
    .tpl_addr        (tpl_addr),
    .tpl_data        ('0),
    .cfg_amp_gain    ('0),
    .cfg_pos_gain    ('0),
    .chain_in_valid  (1'b0),
    .chain_in_data   ('0),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  sft_scan_shift #(
    .WIDTH        (4),
    .CHECKED_BITS (256)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
