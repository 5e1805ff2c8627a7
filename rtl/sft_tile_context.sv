// ============================================================================
// sft_tile_context.sv : state store of one fit context
// ============================================================================

module sft_tile_context
  import sft_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   load,
  input  window_t                                load_window,
  input  logic [2:0]                             load_angle,
  input  logic [1:0][15:0]                       load_amp,
  input  logic [1:0][6:0]                        load_pos,

  input  logic [1:0]                             update,
  input  logic [15:0]                            update_amp,
  input  logic [6:0]                             update_pos,

  input  logic [WIN_STRIPS/LANES-1:0]            pred_write,
  input  logic [LANES-1:0][15:0]                 pred_data,

  output logic [WIN_STRIPS-1:0][15:0]            strips,
  output logic [10:0]                            start,
  output logic [9:0]                             number,
  output logic                                   tag,
  output logic                                   pair,
  output logic [2:0]                             angle,
  output logic [1:0][15:0]                       amp,
  output logic [1:0][6:0]                        pos,
  output logic [WIN_STRIPS-1:0][15:0]            pred
);

  localparam int GROUPS = WIN_STRIPS / LANES;

  // ==========================================================================
  // Window, written once at load
  // ==========================================================================

  logic window_clk;

  sft_clock_gate u_window_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    strips <= load_window.strips;
    start  <= load_window.start;
    number <= load_window.number;
    tag    <= load_window.tag;
    pair   <= load_window.pair;
    angle  <= load_angle;
  end

  // ==========================================================================
  // Shower state
  // ==========================================================================

  for (genvar shower = 0; shower < 2; shower++) begin : g_shower
    logic        state_clk;
    logic [15:0] amp_q;
    logic [6:0]  pos_q;

    sft_clock_gate u_state_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load || update[shower]),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (load) begin
        amp_q <= load_amp[shower];
        pos_q <= load_pos[shower];
      end else begin
        amp_q <= update_amp;
        pos_q <= update_pos;
      end
    end

    assign amp[shower] = amp_q;
    assign pos[shower] = pos_q;
  end

  // ==========================================================================
  // Prediction
  // ==========================================================================

  // One prediction serves both showers. Passes alternate between the
  // showers, so the partner prediction that a pass reads is always the one
  // stored by the pass before, and the pass then replaces it with its own.
  // A new window needs no clear, because a pass reads the partner prediction
  // as zero until the partner has stored one.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                   pred_clk;
    logic [LANES-1:0][15:0] pred_q;

    sft_clock_gate u_pred_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (pred_write[group]),
      .scan_en (scan_en),
      .gclk    (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      pred_q <= pred_data;
    end

    assign pred[group*LANES +: LANES] = pred_q;
  end

endmodule
