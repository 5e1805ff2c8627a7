// ============================================================================
// sft_clock_gate.sv : clock gate wrapper with reset enable
// ============================================================================

module sft_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // A gated register must see its synchronous reset, so the gate stays
  // open while the unit is in reset.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
