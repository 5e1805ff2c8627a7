// ============================================================================
// sft_collect_bank.sv : sorted list of the largest keys
// ============================================================================

module sft_collect_bank
  import sft_pkg::*;
#(
  parameter int WIDTH = 42
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,
  input  logic                             upper_valid,
  input  logic [WIDTH-1:0]                 upper_key,
  input  logic                             lower_valid,
  input  logic [WIDTH-1:0]                 lower_key,
  output logic [BANK_DEPTH-1:0][WIDTH-1:0] key,
  output logic [BANK_DEPTH-1:0]            held
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // Keys are held largest first. The lower key must be smaller than the
  // upper one and comes only with it.

  logic [BANK_DEPTH-1:0] upper_ahead;
  logic [BANK_DEPTH-1:0] lower_ahead;
  logic [BANK_DEPTH-1:0] upper_here;
  logic [BANK_DEPTH-1:0] lower_here;
  logic [BANK_DEPTH-1:0] shift_one;
  logic [BANK_DEPTH-1:0] shift_two;

  logic [BANK_DEPTH-1:0][WIDTH-1:0] key_down_one;
  logic [BANK_DEPTH-1:0][WIDTH-1:0] key_down_two;

  // Compare with every entry
  always_comb begin
    for (int i = 0; i < BANK_DEPTH; i++) begin
      upper_ahead[i] = upper_valid & (~held[i] | (upper_key > key[i]));
      lower_ahead[i] = lower_valid & (~held[i] | (lower_key > key[i]));
    end
  end

  // Source of each entry
  assign upper_here = upper_ahead & ~(upper_ahead << 1);
  assign shift_one  = (upper_ahead << 1) & ~(lower_ahead << 1);
  assign lower_here = (lower_ahead << 1) & ~(lower_ahead << 2);
  assign shift_two  = lower_ahead << 2;

  assign key_down_one = {key[BANK_DEPTH-2:0], {WIDTH{1'b0}}};
  assign key_down_two = {key[BANK_DEPTH-3:0], {2*WIDTH{1'b0}}};

  // Shift-insert
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_DEPTH; i++) begin
      if (upper_here[i]) begin
        key[i] <= upper_key;
      end else if (lower_here[i]) begin
        key[i] <= lower_key;
      end else if (shift_one[i]) begin
        key[i] <= key_down_one[i];
      end else if (shift_two[i]) begin
        key[i] <= key_down_two[i];
      end
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held <= '0;
    end else begin
      held <= (held & ~upper_ahead)
            | upper_here
            | lower_here
            | (shift_one & (held << 1))
            | (shift_two & (held << 2));
    end
  end

  // Insertion checks
  a_lower_with_upper: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !lower_valid || (upper_valid && lower_key < upper_key)
  );

  a_held_packed: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ((held >> 1) & ~held) == '0
  );

endmodule
