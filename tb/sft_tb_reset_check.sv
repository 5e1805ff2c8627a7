// ============================================================================
// sft_tb_reset_check.sv : ports refuse transfers while in reset
// ============================================================================

module sft_tb_reset_check (
  input  logic  clk,
  input  logic  pclk,
  input  logic  rst_n,
  input  logic  presetn,
  input  logic  armed,
  input  logic  strip_ready,
  input  logic  res_valid,
  input  logic  pready
);

  timeunit 1ns;
  timeprecision 1ps;

  import sft_tb_pkg::*;

  // Edges for an asserted rst_n to pass the two registered stages into the
  // units, and for an asserted presetn to reach a registered pready
  localparam int CLK_ENTRY_EDGES  = 3;
  localparam int PCLK_ENTRY_EDGES = 1;

  // Edges of the two-stage synchronizer that a release passes
  localparam int RELEASE_EDGES    = 2;

  int  clk_low_edges   = 0;
  int  clk_high_edges  = RELEASE_EDGES;
  int  pclk_low_edges  = 0;
  int  pclk_high_edges = RELEASE_EDGES;

  // Fit clock domain
  always @(posedge clk) begin
    if (!rst_n) begin
      if (armed && clk_low_edges >= CLK_ENTRY_EDGES) begin
        check_fit_ports("while rst_n is low");
      end
      clk_high_edges <= 0;
      if (clk_low_edges < CLK_ENTRY_EDGES) begin
        clk_low_edges <= clk_low_edges + 1;
      end
    end else begin
      if (armed && clk_high_edges < RELEASE_EDGES) begin
        check_fit_ports("while the rst_n release passes the synchronizer");
      end
      clk_low_edges <= 0;
      if (clk_high_edges < RELEASE_EDGES) begin
        clk_high_edges <= clk_high_edges + 1;
      end
    end
  end

  // APB clock domain
  always @(posedge pclk) begin
    if (!presetn) begin
      if (armed && pclk_low_edges >= PCLK_ENTRY_EDGES && pready !== 1'b0) begin
        fail($sformatf("pready %b while presetn is low", pready));
      end
      pclk_high_edges <= 0;
      if (pclk_low_edges < PCLK_ENTRY_EDGES) begin
        pclk_low_edges <= pclk_low_edges + 1;
      end
    end else begin
      if (armed && pclk_high_edges < RELEASE_EDGES && pready !== 1'b0) begin
        fail($sformatf("pready %b while the presetn release passes the synchronizer", pready));
      end
      pclk_low_edges <= 0;
      if (pclk_high_edges < RELEASE_EDGES) begin
        pclk_high_edges <= pclk_high_edges + 1;
      end
    end
  end

  function automatic void check_fit_ports(string when);
    if (strip_ready !== 1'b0) begin
      fail($sformatf("strip_ready %b %s", strip_ready, when));
    end
    if (res_valid !== 1'b0) begin
      fail($sformatf("res_valid %b %s", res_valid, when));
    end
  endfunction

endmodule
