// ============================================================================
// sft_tile_update.sv : pass sums and shower parameter update
// ============================================================================

module sft_tile_update
  import sft_pkg::*;
(
  input  logic                          clk,
  input  logic [7:0]                    amp_gain,
  input  logic [7:0]                    pos_gain,

  input  logic                          first_group,
  input  logic [LANES-1:0][24:0]        profile_products,
  input  logic [LANES-1:0][24:0]        derivative_products,
  input  logic [15:0]                   amp,
  input  logic [6:0]                    pos,

  output logic [15:0]                   new_amp,
  output logic [6:0]                    new_pos
);

  // Reciprocal of 1 + m/8, in 1/256
  localparam logic [7:0] RECIPROCAL [8] = '{
    8'd255, 8'd228, 8'd205, 8'd186, 8'd171, 8'd158, 8'd146, 8'd137
  };

  // ==========================================================================
  // Sum stage
  // ==========================================================================

  logic signed [27:0] lane_sum_profile;
  logic signed [27:0] lane_sum_derivative;
  logic [3:0]         lead;
  logic [18:0]        amp_aligned;

  logic signed [27:0] sum_profile_q;
  logic signed [27:0] sum_derivative_q;
  logic [7:0]         reciprocal_q [2];
  logic [3:0]         lead_q [3];
  logic [15:0]        amp_q [4];
  logic [6:0]         pos_q [4];

  // Lane adder trees
  always_comb begin
    lane_sum_profile    = '0;
    lane_sum_derivative = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_profile    = lane_sum_profile + 28'(signed'(profile_products[lane]));
      lane_sum_derivative = lane_sum_derivative + 28'(signed'(derivative_products[lane]));
    end
  end

  // Leading one and the three bits below it
  always_comb begin
    lead = '0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (amp[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
    amp_aligned = {amp, 3'b000} >> lead;
  end

  // Accumulate over the groups of the pass
  always_ff @(posedge clk) begin
    if (first_group) begin
      sum_profile_q    <= lane_sum_profile;
      sum_derivative_q <= lane_sum_derivative;
    end else begin
      sum_profile_q    <= sum_profile_q + lane_sum_profile;
      sum_derivative_q <= sum_derivative_q + lane_sum_derivative;
    end
  end

  always_ff @(posedge clk) begin
    reciprocal_q[0] <= RECIPROCAL[amp_aligned[2:0]];
    lead_q[0]       <= lead;
    amp_q[0]        <= amp;
    pos_q[0]        <= pos;
  end

  // ==========================================================================
  // Gain stage
  // ==========================================================================

  logic signed [36:0] amp_step_q;
  logic signed [36:0] pos_gained_q;

  always_ff @(posedge clk) begin
    amp_step_q      <= 37'(sum_profile_q) * 37'(signed'({1'b0, amp_gain}));
    pos_gained_q    <= 37'(sum_derivative_q) * 37'(signed'({1'b0, pos_gain}));
    reciprocal_q[1] <= reciprocal_q[0];
    lead_q[1]       <= lead_q[0];
    amp_q[1]        <= amp_q[0];
    pos_q[1]        <= pos_q[0];
  end

  // ==========================================================================
  // Reciprocal stage
  // ==========================================================================

  logic signed [36:0] amp_bias;
  logic signed [36:0] amp_rounded;
  logic signed [15:0] amp_delta;

  logic signed [15:0] amp_delta_q [2];
  logic signed [44:0] pos_step_q;

  // Amplitude step, rounded and limited to 16 bits
  always_comb begin
    amp_bias    = amp_step_q < 0 ? 37'((1 << (AMP_SHIFT - 1)) - 1) : 37'(1 << (AMP_SHIFT - 1));
    amp_rounded = (amp_step_q + amp_bias) >>> AMP_SHIFT;
    if (amp_rounded > 37'sd32767) begin
      amp_delta = 16'sh7fff;
    end else if (amp_rounded < -37'sd32768) begin
      amp_delta = 16'sh8000;
    end else begin
      amp_delta = amp_rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    amp_delta_q[0] <= amp_delta;
    pos_step_q     <= 45'(pos_gained_q) * 45'(signed'({1'b0, reciprocal_q[1]}));
    lead_q[2]      <= lead_q[1];
    amp_q[2]       <= amp_q[1];
    pos_q[2]       <= pos_q[1];
  end

  // ==========================================================================
  // Round stage
  // ==========================================================================

  logic signed [44:0] pos_shifted;
  logic [44:0]        pos_fraction;
  logic signed [7:0]  pos_coarse;
  logic               pos_round_up;

  logic signed [7:0]  pos_coarse_q;
  logic               pos_round_up_q;

  // Position step, rounded by a shift one short of POS_SHIFT + lead and a
  // final halving. The coarse value is limited to 8 bits, which keeps every
  // result beyond the step limit on the limited side.
  always_comb begin
    pos_shifted  = pos_step_q >>> (lead_q[2] + 5'(POS_SHIFT - 1));
    pos_fraction = pos_step_q & ((45'd1 << (lead_q[2] + 5'(POS_SHIFT - 1))) - 45'd1);
    pos_round_up = !pos_step_q[44] || pos_fraction != '0;
    if (pos_shifted > 45'sd127) begin
      pos_coarse = 8'sd127;
    end else if (pos_shifted < -45'sd128) begin
      pos_coarse = -8'sd128;
    end else begin
      pos_coarse = pos_shifted[7:0];
    end
  end

  always_ff @(posedge clk) begin
    pos_coarse_q   <= pos_coarse;
    pos_round_up_q <= pos_round_up;
    amp_delta_q[1] <= amp_delta_q[0];
    amp_q[3]       <= amp_q[2];
    pos_q[3]       <= pos_q[2];
  end

  // ==========================================================================
  // Limit stage
  // ==========================================================================

  logic signed [17:0] amp_sum;
  logic signed [8:0]  pos_halved;
  logic signed [8:0]  pos_delta;
  logic signed [8:0]  pos_sum;
  logic [15:0]        amp_limited;
  logic [6:0]         pos_limited;

  logic [15:0]        new_amp_q;
  logic [6:0]         new_pos_q;

  always_comb begin
    amp_sum = 18'(signed'({1'b0, amp_q[3]})) + 18'(amp_delta_q[1]);
    if (amp_sum < 0) begin
      amp_limited = '0;
    end else if (amp_sum > 18'sd65535) begin
      amp_limited = 16'hffff;
    end else begin
      amp_limited = amp_sum[15:0];
    end
  end

  // No position step without an amplitude to scale it
  always_comb begin
    pos_halved = (9'(pos_coarse_q) + 9'(signed'({1'b0, pos_round_up_q}))) >>> 1;
    if (amp_q[3] == '0) begin
      pos_delta = '0;
    end else if (pos_halved > 9'(POS_STEP_MAX)) begin
      pos_delta = 9'(POS_STEP_MAX);
    end else if (pos_halved < -9'(POS_STEP_MAX)) begin
      pos_delta = -9'(POS_STEP_MAX);
    end else begin
      pos_delta = pos_halved;
    end
    pos_sum = 9'(signed'({2'b00, pos_q[3]})) + pos_delta;
    if (pos_sum < 0) begin
      pos_limited = '0;
    end else if (pos_sum > 9'(POS_MAX)) begin
      pos_limited = 7'(POS_MAX);
    end else begin
      pos_limited = pos_sum[6:0];
    end
  end

  always_ff @(posedge clk) begin
    new_amp_q <= amp_limited;
    new_pos_q <= pos_limited;
  end

  assign new_amp = new_amp_q;
  assign new_pos = new_pos_q;

endmodule
