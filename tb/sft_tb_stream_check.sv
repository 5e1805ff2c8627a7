// ============================================================================
// sft_tb_stream_check.sv : valid/ready rule check of one stream
// ============================================================================

module sft_tb_stream_check #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "stream"
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              valid,
  input  logic              ready,
  input  logic [WIDTH-1:0]  payload
);

  timeunit 1ns;
  timeprecision 1ps;

  import sft_tb_pkg::*;

  logic              waiting      = 1'b0;
  logic [WIDTH-1:0]  held_payload = '0;

  always @(posedge clk) begin
    if (!enable) begin
      waiting <= 1'b0;
    end else begin

      // Known handshake
      if ($isunknown(valid) || $isunknown(ready)) begin
        fail($sformatf("%s: valid %b ready %b unknown", NAME, valid, ready));
      end
      if (valid === 1'b1 && $isunknown(payload)) begin
        fail($sformatf("%s: unknown data while valid", NAME));
      end

      // Held word
      if (waiting) begin
        if (valid !== 1'b1) begin
          fail($sformatf("%s: valid fell before the word moved", NAME));
        end else if (payload !== held_payload) begin
          fail($sformatf("%s: data changed from %h to %h before the word moved",
                         NAME, held_payload, payload));
        end
      end

      waiting      <= (valid === 1'b1) && (ready !== 1'b1);
      held_payload <= payload;
    end
  end

endmodule
