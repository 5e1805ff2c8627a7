// ============================================================================
// sft_tile_lanes.sv : per-strip prediction, residual and products
// ============================================================================

module sft_tile_lanes
  import sft_pkg::*;
(
  input  logic                          clk,

  input  logic [WIN_STRIPS-1:0][15:0]   profile,
  input  logic [2:0]                    base_strip,
  input  logic [2:0]                    shower_strip,

  input  logic [15:0]                   amp,
  input  logic [LANES-1:0][15:0]        strips,
  input  logic [LANES-1:0][15:0]        partner,

  output logic [LANES-1:0][15:0]        prediction,
  output logic [LANES-1:0][24:0]        profile_products,
  output logic [LANES-1:0][24:0]        derivative_products
);

  // ==========================================================================
  // Select stage
  // ==========================================================================

  logic [LANES-1:0][7:0]         lane_profile;
  logic [LANES-1:0][7:0]         lane_derivative;

  logic [LANES-1:0][7:0]         select_profile_q;
  logic [LANES-1:0][7:0]         select_derivative_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0]  entry_index;
      logic [15:0] entry;

      // Profile entry j holds r = j - 3, and a negative index wraps past 7
      entry_index = 5'(base_strip) + 5'(lane) + 5'd3 - 5'(shower_strip);
      if (entry_index < 5'(WIN_STRIPS)) begin
        entry = profile[entry_index[2:0]];
      end else begin
        entry = '0;
      end
      lane_profile[lane]    = entry[7:0];
      lane_derivative[lane] = entry[15:8];
    end
  end

  always_ff @(posedge clk) begin
    select_profile_q    <= lane_profile;
    select_derivative_q <= lane_derivative;
  end

  // ==========================================================================
  // Predict stage
  // ==========================================================================

  logic [LANES-1:0][15:0]        lane_prediction;
  logic [LANES-1:0][17:0]        lane_remainder;

  logic [LANES-1:0][15:0]        prediction_q;
  logic [LANES-1:0][17:0]        remainder_q;
  logic [LANES-1:0][7:0]         predict_profile_q;
  logic [LANES-1:0][7:0]         predict_derivative_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [23:0] scaled;

      // Prediction, rounded to nearest
      scaled                = amp * select_profile_q[lane] + 24'd128;
      lane_prediction[lane] = scaled[23:8];

      // Strip less the partner prediction
      lane_remainder[lane]  = 18'(signed'(strips[lane])) - 18'(signed'({1'b0, partner[lane]}));
    end
  end

  always_ff @(posedge clk) begin
    prediction_q         <= lane_prediction;
    remainder_q          <= lane_remainder;
    predict_profile_q    <= select_profile_q;
    predict_derivative_q <= select_derivative_q;
  end

  assign prediction = prediction_q;

  // ==========================================================================
  // Residual stage
  // ==========================================================================

  logic [LANES-1:0][15:0]        lane_residual;

  logic [LANES-1:0][15:0]        residual_q;
  logic [LANES-1:0][7:0]         residual_profile_q;
  logic [LANES-1:0][7:0]         residual_derivative_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [18:0] difference;

      difference = 19'(signed'(remainder_q[lane])) - 19'(signed'({1'b0, prediction_q[lane]}));
      if (difference > 19'sd32767) begin
        lane_residual[lane] = 16'sh7fff;
      end else if (difference < -19'sd32768) begin
        lane_residual[lane] = 16'sh8000;
      end else begin
        lane_residual[lane] = difference[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    residual_q            <= lane_residual;
    residual_profile_q    <= predict_profile_q;
    residual_derivative_q <= predict_derivative_q;
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic [LANES-1:0][24:0]        profile_products_q;
  logic [LANES-1:0][24:0]        derivative_products_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      profile_products_q[lane]    <= 25'(signed'(residual_q[lane])) * 25'(signed'({1'b0, residual_profile_q[lane]}));
      derivative_products_q[lane] <= 25'(signed'(residual_q[lane])) * 25'(signed'(residual_derivative_q[lane]));
    end
  end

  assign profile_products    = profile_products_q;
  assign derivative_products = derivative_products_q;

endmodule
