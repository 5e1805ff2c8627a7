// ============================================================================
// sft_xcheck_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module sft_xcheck_tb;

  localparam real CLK_NS       = 0.8889;
  localparam real PCLK_NS      = 10.0;
  localparam real RESET_NS     = 100.0;
  localparam int  CHECK_CYCLES = 400;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic          strip_valid;
  logic          strip_ready;
  logic [127:0]  strip_data;
  logic          strip_last;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [11:0]   paddr;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          res_valid;
  logic          res_ready;
  logic [63:0]   res_data;
  logic          res_last;
  logic          test_mode;
  logic          scan_en;
  logic [12:0]   scan_in;
  logic [12:0]   scan_out;

  sft_top dut (.*);

  // Clocks
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Quiet inputs, known from the start
  initial begin
    strip_valid = 1'b0;
    strip_data  = '0;
    strip_last  = 1'b0;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = '0;
    pwdata      = '0;
    res_ready   = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  // Reset at the minimum length
  int unknown_cycles;
  int checked_cycles;

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;
    rst_n          = 1'b0;
    presetn        = 1'b0;
    #(RESET_NS);
    rst_n          = 1'b1;
    presetn        = 1'b1;

    // Release through the synchronizers and reset stages
    repeat (8) @(posedge pclk);

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      checked_cycles++;
      if ($isunknown({strip_ready, res_valid, res_last, pready, pslverr, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("XCHECK unknown control output at %0t: strip_ready=%b res_valid=%b res_last=%b pready=%b pslverr=%b",
                   $time, strip_ready, res_valid, res_last, pready, pslverr);
        end
      end
    end

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS %0d cycles with every control output known", checked_cycles);
    end
    $finish;
  end

endmodule
