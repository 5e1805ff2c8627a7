// ============================================================================
// sft_scan_shift.sv : scan shift driver and checker of the netlist benches
// ============================================================================

`timescale 1ns/10ps

module sft_scan_shift #(
  parameter int WIDTH        = 4,
  parameter int CHECKED_BITS = 64
) (
  output logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  // Chain lengths and inversions, written next to the netlist
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A bit leaves a chain after CHAIN_LENGTH clocks. The scan flops drive
  // QN, so the bit comes out inverted when the chain, flops included, holds
  // an odd number of inversions. Every chain is checked on at least
  // CHECKED_BITS bits after its first bit comes out.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + CHECKED_BITS;

  logic [WIDTH-1:0] sent [CYCLES];
  int               checked;
  int               errors;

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
      sent[cycle] = WIDTH'($urandom());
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
