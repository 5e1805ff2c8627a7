// ============================================================================
// sft_tile_scan_tb.sv : scan shift test of the tile netlist
// ============================================================================

`timescale 1ns/10ps

module sft_tile_scan_tb;
  import sft_pkg::*;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     scan_en;
  logic [3:0]               scan_in;
  logic [3:0]               scan_out;

  logic                     win_credit;
  logic                     tpl_rd;
  logic [7:0]               tpl_addr;
  logic                     chain_out_valid;
  logic [CLUSTER_BITS-1:0]  chain_out_data;

  // Functional inputs are held low, since shifting ignores them
  sft_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every flop inverts (QN), so a bit leaves a chain after CHAIN_LENGTH
  // clocks, inverted when the chain holds an odd number of inversions.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + 256;

  logic [3:0] sent [CYCLES];
  int         checked;
  int         errors;

  initial begin
    rst_n   = 1'b1;
    scan_en = 1'b1;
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
      sent[cycle] = 4'($urandom());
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
