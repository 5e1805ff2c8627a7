// ============================================================================
// sft_check_arm.sv : assertion enable after a held reset
// ============================================================================

module sft_check_arm #(
  parameter int EDGES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // A random start state holds no invariant, and the synchronizers can start
  // in a state that gives a reset of a few edges, shorter than the minimum
  // reset. A unit's assertions are therefore armed only once it has been held
  // in reset for EDGES edges. Nothing but assertions reads the output, so
  // synthesis keeps none of this.
  int unsigned reset_edges = 0;
  bit          armed_q     = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end else if (!armed_q) begin
      reset_edges <= 0;
    end
    if (!rst_n && reset_edges >= EDGES - 1) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
