// ============================================================================
// sft_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module sft_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Asserted at once, released after two edges of the own clock
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the tester drives the reset directly
  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
