// ============================================================================
// sft_dispatcher.sv : window dispatch to tiles on credits
// ============================================================================

module sft_dispatcher
  import sft_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Item stream from the peak finder
  input  logic                item_valid,
  output logic                item_ready,
  input  logic                item_is_end,
  input  window_t             item_window,
  input  plane_end_t          item_end,

  // Tile columns
  input  logic [TILES-1:0]    tile_credit,
  output logic [3:0]          west_valid,
  output window_t             west_window,
  output logic [3:0]          east_valid,
  output window_t             east_window,

  // Collector
  output logic                plane_end_valid,
  output plane_end_t          plane_end,

  // Counters and state
  output logic [31:0]         windows_sent,
  output logic                idle
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  localparam int CREDIT_BITS  = $clog2(TILE_CREDITS + 1);
  localparam int TILE_BITS    = $clog2(TILES);
  localparam int COLUMN_TILES = TILES / 2;

  localparam logic [CREDIT_BITS-1:0] FULL_CREDIT = CREDIT_BITS'(TILE_CREDITS);

  logic [TILES-1:0][CREDIT_BITS-1:0] credit;
  logic [TILE_BITS-1:0]              last_served;

  logic [TILES-1:0]     has_credit;
  logic [TILES-1:0]     after_last;
  logic [TILES-1:0]     candidates;
  logic [TILES-1:0]     pool;
  logic [TILES-1:0]     chosen;
  logic [TILE_BITS-1:0] chosen_index;
  logic                 any_credit;
  logic                 all_returned;
  logic                 send;
  logic                 send_west;
  logic                 send_east;
  logic                 pass_end;
  logic                 end_error;
  logic [10:0]          end_windows;
  logic [15:0]          end_sequence;

  // --------------------------------------------------------------------------
  // Round-robin choice
  // --------------------------------------------------------------------------

  // First tile with a credit after the last one served, else from tile 0
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      has_credit[tile] = credit[tile] != '0;
      after_last[tile] = TILE_BITS'(tile) > last_served;
    end
    candidates = has_credit & after_last;
    pool       = (candidates != '0) ? candidates : has_credit;
    chosen     = pool & (~pool + 1'b1);

    chosen_index = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      chosen_index = chosen_index | (chosen[tile] ? TILE_BITS'(tile) : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // Every window taken is sent at once, so an end item never waits
  assign any_credit = has_credit != '0;
  assign item_ready = item_is_end | any_credit;
  assign send       = item_valid & ~item_is_end & any_credit;
  assign send_west  = send & (chosen[COLUMN_TILES-1:0] != '0);
  assign send_east  = send & (chosen[TILES-1:COLUMN_TILES] != '0);
  assign pass_end   = item_valid & item_is_end;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A returned credit and a sent window in one cycle both count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        credit[tile] <= FULL_CREDIT;
      end
      last_served <= TILE_BITS'(TILES - 1);
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        credit[tile] <= credit[tile] + CREDIT_BITS'(tile_credit[tile])
                                     - CREDIT_BITS'(send & chosen[tile]);
      end
      if (send) begin
        last_served <= chosen_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column buses and end items
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid      <= '0;
      east_valid      <= '0;
      plane_end_valid <= 1'b0;
      windows_sent    <= '0;
    end else begin
      west_valid      <= send ? chosen[COLUMN_TILES-1:0] : '0;
      east_valid      <= send ? chosen[TILES-1:COLUMN_TILES] : '0;
      plane_end_valid <= pass_end;
      if (send) begin
        windows_sent <= windows_sent + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_west) begin
      west_window <= item_window;
    end
    if (send_east) begin
      east_window <= item_window;
    end
    if (pass_end) begin
      {end_error, end_windows, end_sequence} <= item_end[$bits(plane_end_t)-1:1];
    end
  end

  // The tag is bit 0 of the sequence number and is not stored twice
  assign plane_end = {end_error, end_windows, end_sequence, end_sequence[0]};

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_comb begin
    all_returned = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      all_returned = all_returned & (credit[tile] == FULL_CREDIT);
    end
  end

  assign idle = all_returned & (west_valid == '0) & (east_valid == '0) & ~plane_end_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  end_tag_is_sequence_bit : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !pass_end || item_end[0] == item_end[1]
  );

  // A counter below zero wraps above ten, so one bound covers both limits
  for (genvar tile = 0; tile < TILES; tile++) begin : g_credit_check
    credit_in_range : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      credit[tile] <= FULL_CREDIT
    );
  end

endmodule
