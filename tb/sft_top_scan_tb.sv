// ============================================================================
// sft_top_scan_tb.sv : scan shift test of the block netlist
// ============================================================================

`timescale 1ns/10ps

module sft_top_scan_tb;

  logic          clk;
  logic [12:0]   scan_in;
  logic [12:0]   scan_out;

  logic          strip_ready;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          res_last;

  // Both clocks run together, since no chain crosses between them. The
  // resets are held inactive and the functional inputs low.
  sft_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .strip_valid (1'b0),
    .strip_ready (strip_ready),
    .strip_data  ('0),
    .strip_last  (1'b0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       ('0),
    .pwdata      ('0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .res_last    (res_last),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sft_scan_shift #(
    .WIDTH        (13),
    .CHECKED_BITS (64)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
