// ============================================================================
// sft_top_scan_tb.sv : scan shift test of the block netlist
// ============================================================================

`timescale 1ns/10ps

module sft_top_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic          clk = 1'b0;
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

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A bit leaves a chain after CHAIN_LENGTH clocks, inverted when the chain
  // holds an odd number of inversions. Every chain is checked on at least
  // 64 bits after its first bit comes out.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + 64;

  logic [12:0] sent [CYCLES];
  int          checked;
  int          errors;

  initial begin
    scan_in = '0;
    checked = 0;
    errors  = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
            end
          end
        end
      end
      sent[cycle] = 13'($urandom());
      scan_in     = sent[cycle];
    end

    if (errors == 0 && checked > 0) begin
      $display("scan shift passed: %0d bits checked on %0d chains", checked, CHAINS);
    end else begin
      $error("scan shift failed: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
