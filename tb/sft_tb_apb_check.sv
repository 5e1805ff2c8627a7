// ============================================================================
// sft_tb_apb_check.sv : APB completion rules of the register file
// ============================================================================

module sft_tb_apb_check (
  input  logic          pclk,
  input  logic          enable,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   prdata,
  input  logic          pready,
  input  logic          pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  import sft_tb_pkg::*;

  int  access_cycles = 0;

  always @(posedge pclk) begin
    if (!enable || !(psel && penable)) begin
      access_cycles <= 0;
    end else if ($isunknown(pready)) begin
      fail($sformatf("pready unknown in an access to %s", register_name(paddr)));
    end else if (pready) begin
      access_cycles <= 0;

      // Completion
      if ($isunknown(pslverr)) begin
        fail($sformatf("pslverr unknown at the end of an access to %s", register_name(paddr)));
      end
      if (!pwrite && $isunknown(prdata)) begin
        fail($sformatf("read of %s returned %h", register_name(paddr), prdata));
      end
      if (!pwrite && pslverr === 1'b1 && prdata !== 32'h0) begin
        fail($sformatf("refused read of %s returned 0x%08h", register_name(paddr), prdata));
      end

      // Local answer
      if (access_cycles != 0 && answers_at_once(pwrite, paddr)) begin
        fail($sformatf("%s of %s took %0d access cycles",
                       pwrite ? "write" : "read", register_name(paddr), access_cycles + 1));
      end
    end else begin
      access_cycles <= access_cycles + 1;
    end
  end

endmodule
