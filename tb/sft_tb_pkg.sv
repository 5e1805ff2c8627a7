// ============================================================================
// sft_tb_pkg.sv : register map and failure reporting of the testbench
// ============================================================================

package sft_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_THRESHOLD    = 12'h008;
  localparam logic [11:0] REG_GAIN         = 12'h00C;
  localparam logic [11:0] REG_TPL_ADDR     = 12'h010;
  localparam logic [11:0] REG_TPL_DATA0    = 12'h014;
  localparam logic [11:0] REG_TPL_DATA1    = 12'h018;
  localparam logic [11:0] REG_TPL_CMD      = 12'h01C;
  localparam logic [11:0] REG_PLANES       = 12'h020;
  localparam logic [11:0] REG_WINDOWS      = 12'h024;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h028;

  // Field bits
  localparam logic [31:0] STATUS_ACTIVE    = 32'h0000_0001;
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0002;
  localparam logic [31:0] STATUS_FIT_RESET = 32'h0000_0004;
  localparam logic [31:0] CMD_WRITE        = 32'h0000_0001;
  localparam logic [31:0] CMD_READ         = 32'h0000_0002;
  localparam logic [31:0] CMD_NEXT         = 32'h0000_0004;
  localparam logic [31:0] TPL_ALL          = 32'h0001_0000;

  // Bits 11:1 of CTRL, 11:3 of STATUS and 11 of TPL_ADDR are not specified,
  // so read-back compares the listed fields and bits 31:12 only.
  localparam logic [31:0] CTRL_MASK        = 32'hFFFF_F001;
  localparam logic [31:0] STATUS_MASK      = 32'hFFFF_F007;
  localparam logic [31:0] TPL_ADDR_MASK    = 32'hFFFF_F7FF;

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_CTRL:         return "CTRL";
      REG_STATUS:       return "STATUS";
      REG_THRESHOLD:    return "THRESHOLD";
      REG_GAIN:         return "GAIN";
      REG_TPL_ADDR:     return "TPL_ADDR";
      REG_TPL_DATA0:    return "TPL_DATA0";
      REG_TPL_DATA1:    return "TPL_DATA1";
      REG_TPL_CMD:      return "TPL_CMD";
      REG_PLANES:       return "PLANES";
      REG_WINDOWS:      return "WINDOWS";
      REG_FRAME_ERRORS: return "FRAME_ERRORS";
      default:          return $sformatf("address 0x%03h", address);
    endcase
  endfunction

  // Accesses that the register file must end in the first access cycle
  function automatic bit answers_at_once(logic write, logic [11:0] address);
    case (address)
      REG_TPL_CMD:                               return !write;
      REG_PLANES, REG_WINDOWS, REG_FRAME_ERRORS: return 1'b0;
      default:                                   return 1'b1;
    endcase
  endfunction

  typedef enum int {
    APB_DONE,
    APB_REFUSED,
    APB_ABANDONED,
    APB_TIMEOUT
  } apb_outcome_t;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  localparam int FAILURE_LIMIT = 10;

  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %t  %s", $realtime, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $error("testbench stopped after %0d failures", failures);
      $finish;
    end
  endfunction

endpackage
