// ============================================================================
// sft_peak_scan.sv : seed search, pairing and window stream
// ============================================================================

module sft_peak_scan
  import sft_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Configuration and collector banks
  input  logic [15:0]         threshold,
  input  logic [1:0]          bank_free,

  // Buffer state
  input  logic [1:0]          buffer_ready,
  input  logic [1:0][7:0]     buffer_last,
  input  logic [1:0]          buffer_error,

  // Buffer read port
  output logic                read_enable,
  output logic                read_buffer,
  output logic [7:0]          read_address,
  input  logic [1:0][127:0]   read_data,

  // Scan progress
  output logic                scan_start,
  output logic                scan_tag,
  output logic                scan_done,
  output logic                done_buffer,

  // Item stream
  output logic                item_valid,
  input  logic                item_ready,
  output logic                item_is_end,
  output window_t             item_window,
  output plane_end_t          item_end,

  output logic                scan_idle
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  localparam int BEAT_STRIPS = STRIPS / BEATS;
  localparam int PAIR_REACH  = 4;

  localparam logic [7:0] FINAL_WORD = 8'(BEATS - 1);

  typedef logic [BEAT_STRIPS-1:0][15:0] word_t;
  typedef logic [BEAT_STRIPS-1:0]       mask_t;

  // Placement of one window in the three-word span
  typedef struct packed {
    logic [10:0] start;
    logic [2:0]  select;     // first strip in the span, less five
    logic [2:0]  off_b;
    logic [2:0]  off_a;
    logic        pair;
  } placement_t;

  // --------------------------------------------------------------------------
  // Pairing functions
  // --------------------------------------------------------------------------

  // Greedy openers of one word when its first seed is still free. A seed
  // opens a window unless the nearest seed at most four strips to its left
  // opened one, and seeds are never adjacent.
  function automatic mask_t openers(input mask_t seeds);
    logic [BEAT_STRIPS+3:0] open;
    logic [BEAT_STRIPS+1:0] shifted;
    open    = '0;
    shifted = {seeds, 2'b00};
    for (int k = 0; k < BEAT_STRIPS; k++) begin
      open[k+4] = seeds[k] & ~(open[k+2] | open[k+1] | (open[k] & ~shifted[k]));
    end
    return open[BEAT_STRIPS+3:4];
  endfunction

  function automatic mask_t lowest(input mask_t bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic placement_t place(input mask_t opener,
                                       input logic [BEAT_STRIPS-1:0][2:0] gap,
                                       input logic [7:0] word,
                                       input logic [7:0] word_less);
    placement_t  result;
    logic [2:0]  offset;
    logic [2:0]  distance;
    logic        clipped;
    offset   = '0;
    distance = '0;
    for (int k = 0; k < BEAT_STRIPS; k++) begin
      offset   = offset | (opener[k] ? 3'(k) : 3'd0);
      distance = distance | (opener[k] ? gap[k] : 3'd0);
    end
    clipped       = (word == '0 && offset < 3'd3) || (word == FINAL_WORD && offset > 3'd3);

    // p1 - 3 without a carry chain, the low bits wrap below offset 3
    result.start  = clipped ? {word, 3'd0} : {(offset < 3'd3) ? word_less : word, offset + 3'd5};
    result.select = clipped ? 3'd3 : offset;
    result.off_a  = clipped ? offset : 3'd3;
    result.pair   = distance != '0;
    result.off_b  = result.pair ? result.off_a + distance : 3'd0;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic        advance;
  logic        pipe_active;
  logic        pipe_clk;
  logic        item_clk;

  logic        reading;
  logic        read_select;
  logic [7:0]  fetch_word;
  logic        fetch_done;
  logic        start;

  logic        slot_valid;
  logic        slot_first;
  logic        slot_tail;
  logic [7:0]  slot_word;
  logic        slot_free;
  logic        load;
  logic        load_word;
  logic        load_tail;
  logic        reread;

  logic        capture_valid;
  logic        capture_first;
  logic        capture_tail;
  logic [7:0]  capture_word;
  word_t       capture_strips;

  mask_t       higher;
  mask_t       equal;
  mask_t       lower;
  mask_t       above;
  mask_t       rise;

  logic        compare_valid;
  logic        compare_first;
  logic        compare_tail;
  logic [7:0]  compare_word;
  word_t       compare_strips;
  logic [BEAT_STRIPS-1:1] compare_lower;
  mask_t       compare_above;
  mask_t       compare_rise;

  mask_t       falls;
  logic        seed_valid;
  logic        seed_first;
  logic        seed_tail;
  logic [7:0]  seed_word;
  word_t       seed_strips;
  mask_t       seed_mask;

  logic [PAIR_REACH-1:0]           next_seeds;
  logic [BEAT_STRIPS+PAIR_REACH-1:0] ahead;
  logic [BEAT_STRIPS-1:0][2:0]     gap;
  mask_t                           crosses;
  mask_t                           open_free;
  mask_t                           open_taken;

  logic                            pair_valid;
  logic                            pair_first;
  logic                            pair_tail;
  logic [7:0]                      pair_word;
  word_t                           pair_strips;
  logic [BEAT_STRIPS-1:0][2:0]     pair_gap;
  mask_t                           pair_open_free;
  logic [BEAT_STRIPS-1:1]          pair_open_taken;
  logic                            pair_cross_free;
  logic                            pair_cross_taken;
  logic                            carry_taken;

  logic        taken;
  logic [7:0]  word_less;
  mask_t       open;
  mask_t       first_open;
  mask_t       second_open;

  logic        emit_valid;
  logic        emit_tail;
  logic        emit_has_first;
  logic        emit_has_second;
  placement_t  emit_first;
  placement_t  emit_second;
  word_t       emit_strips;
  word_t       emit_prior;

  logic        first_sent;
  logic        out_free;
  logic        none_left;
  logic        one_left;
  logic        emit;
  logic        emit_window;
  logic        emit_end;

  placement_t                         chosen;
  logic [3*BEAT_STRIPS-1:0][15:0]     span;
  word_t                              window_strips;
  window_t                            window_next;
  logic [10:0]                        window_count;
  logic [15:0]                        plane_sequence;
  logic                               emit_tag;
  logic                               end_error;
  logic [10:0]                        end_windows;
  logic [15:0]                        end_sequence;

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------

  assign start     = ~reading & buffer_ready[read_select] & bank_free[read_select];
  assign slot_free = ~slot_valid | advance;
  assign load      = slot_free & reading;
  assign load_word = load & ~fetch_done;
  assign load_tail = load & fetch_done;

  // The SRAM holds its read data for one cycle only, so a stalled word is
  // read again from the same address.
  assign reread = slot_valid & ~advance & ~slot_tail;

  assign read_enable  = load_word | reread;
  assign read_buffer  = read_select;
  assign read_address = load_word ? fetch_word : slot_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_select <= 1'b0;
      slot_valid  <= 1'b0;
      scan_start  <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (load_tail) begin
        reading <= 1'b0;
      end

      if (load_tail) begin
        read_select <= ~read_select;
      end

      if (slot_free) begin
        slot_valid <= load;
      end

      scan_start <= start;
    end
  end

  // The tail is one zero word after the last beat, for the lookahead
  always_ff @(posedge clk) begin
    if (start) begin
      fetch_word <= '0;
      fetch_done <= 1'b0;
      scan_tag   <= read_select;
    end else if (load_word) begin
      fetch_word <= fetch_word + 8'd1;
      fetch_done <= fetch_word == buffer_last[read_select];
    end

    if (slot_free) begin
      slot_first <= load_word & (fetch_word == '0);
      slot_tail  <= load_tail;
      slot_word  <= fetch_word;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------

  // Every stage from capture to emit moves together on this clock
  assign pipe_active = slot_valid | capture_valid | compare_valid | seed_valid |
                       pair_valid | emit_valid;

  sft_clock_gate u_pipe_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance & pipe_active),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      compare_valid <= 1'b0;
      seed_valid    <= 1'b0;
      pair_valid    <= 1'b0;
      emit_valid    <= 1'b0;
    end else begin
      capture_valid <= slot_valid;
      compare_valid <= capture_valid;
      seed_valid    <= compare_valid;
      pair_valid    <= seed_valid;
      emit_valid    <= pair_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Capture stage
  // --------------------------------------------------------------------------

  always_ff @(posedge pipe_clk) begin
    capture_first  <= slot_first;
    capture_tail   <= slot_tail;
    capture_word   <= slot_word;
    capture_strips <= slot_tail ? '0 : read_data[read_select];
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  // Neighbour and threshold compares
  always_comb begin
    logic [15:0] left;
    for (int k = 0; k < BEAT_STRIPS; k++) begin
      if (k == 0) begin
        left = capture_first ? '0 : compare_strips[BEAT_STRIPS-1];
      end else begin
        left = capture_strips[k-1];
      end
      higher[k] = $signed(capture_strips[k]) > $signed(left);
      equal[k]  = capture_strips[k] == left;
      lower[k]  = ~higher[k] & ~equal[k];
      above[k]  = $signed({capture_strips[k][15], capture_strips[k]}) > $signed({1'b0, threshold});
    end
  end

  // Rise flags as a parallel prefix, so the flag of the last word enters at
  // the end. A strip sets the flag when higher and passes it on when equal.
  always_comb begin
    mask_t sets;
    mask_t passes;
    logic  carry;
    sets   = higher;
    passes = equal;
    for (int step = 1; step < BEAT_STRIPS; step = step * 2) begin
      for (int k = BEAT_STRIPS - 1; k >= step; k--) begin
        sets[k]   = sets[k] | (passes[k] & sets[k-step]);
        passes[k] = passes[k] & passes[k-step];
      end
    end
    carry = capture_first ? 1'b0 : compare_rise[BEAT_STRIPS-1];
    rise  = sets | (passes & {BEAT_STRIPS{carry}});
  end

  always_ff @(posedge pipe_clk) begin
    compare_first  <= capture_first;
    compare_tail   <= capture_tail;
    compare_word   <= capture_word;
    compare_strips <= capture_strips;
    compare_lower  <= lower[BEAT_STRIPS-1:1];
    compare_above  <= above;
    compare_rise   <= rise;
  end

  // --------------------------------------------------------------------------
  // Seed stage
  // --------------------------------------------------------------------------

  // Right neighbour lower, the last one from the next word's compare
  assign falls = {lower[0], compare_lower[BEAT_STRIPS-1:1]};

  always_ff @(posedge pipe_clk) begin
    seed_first  <= compare_first;
    seed_tail   <= compare_tail;
    seed_word   <= compare_word;
    seed_strips <= compare_strips;
    seed_mask   <= compare_above & compare_rise & falls;
  end

  // --------------------------------------------------------------------------
  // Pair stage
  // --------------------------------------------------------------------------

  // First seeds of the next word, which is in the compare stage
  assign next_seeds = compare_above[PAIR_REACH-1:0] & compare_rise[PAIR_REACH-1:0] &
                      compare_lower[PAIR_REACH:1];
  assign ahead      = {next_seeds, seed_mask};

  always_comb begin
    for (int k = 0; k < BEAT_STRIPS; k++) begin
      if (ahead[k+2]) begin
        gap[k] = 3'd2;
      end else if (ahead[k+3]) begin
        gap[k] = 3'd3;
      end else if (ahead[k+4]) begin
        gap[k] = 3'd4;
      end else begin
        gap[k] = 3'd0;
      end
      crosses[k] = (gap[k] != '0) && (k + int'(gap[k]) >= BEAT_STRIPS);
    end
  end

  // Openers with the first seed free and taken, chosen in the next stage.
  // Strip 0 never opens when its seed is taken, so that bit is not stored.
  assign open_free  = openers(seed_mask);
  assign open_taken = openers(seed_mask & ~lowest(seed_mask));

  always_ff @(posedge pipe_clk) begin
    pair_first       <= seed_first;
    pair_tail        <= seed_tail;
    pair_word        <= seed_word;
    pair_strips      <= seed_strips;
    pair_gap         <= gap;
    pair_open_free   <= open_free;
    pair_open_taken  <= open_taken[BEAT_STRIPS-1:1];
    pair_cross_free  <= (open_free & crosses) != '0;
    pair_cross_taken <= (open_taken & crosses) != '0;
  end

  // --------------------------------------------------------------------------
  // Select stage
  // --------------------------------------------------------------------------

  // The last window of the previous word took the first seed of this one
  assign taken       = pair_first ? 1'b0 : carry_taken;
  assign open        = taken ? {pair_open_taken, 1'b0} : pair_open_free;
  assign first_open  = lowest(open);
  assign second_open = open & ~first_open;
  assign word_less   = pair_word - 8'd1;

  always_ff @(posedge pipe_clk) begin
    carry_taken     <= taken ? pair_cross_taken : pair_cross_free;
    emit_tail       <= pair_tail;
    emit_has_first  <= open != '0;
    emit_has_second <= second_open != '0;
    emit_first      <= place(first_open, pair_gap, pair_word, word_less);
    emit_second     <= place(second_open, pair_gap, pair_word, word_less);
    emit_strips     <= pair_strips;
    emit_prior      <= emit_strips;
  end

  // --------------------------------------------------------------------------
  // Emit stage
  // --------------------------------------------------------------------------

  // A word gives up to two windows, so the pipeline waits for the second
  assign out_free    = ~item_valid | item_ready;
  assign none_left   = ~emit_tail & ~emit_has_first;
  assign one_left    = emit_tail | (emit_has_first & ~emit_has_second) | first_sent;
  assign emit        = emit_valid & ~none_left & out_free;
  assign advance     = ~emit_valid | none_left | (one_left & out_free);
  assign emit_window = emit & ~emit_tail;
  assign emit_end    = emit & emit_tail;

  assign emit_tag = plane_sequence[0];

  // Eight strips from the previous, current and next word
  assign chosen = first_sent ? emit_second : emit_first;
  assign span   = {pair_strips, emit_strips, emit_prior};

  always_comb begin
    for (int k = 0; k < BEAT_STRIPS; k++) begin
      window_strips[k] = span[int'(chosen.select) + 5 + k];
    end
  end

  always_comb begin
    window_next.number = window_count[9:0];
    window_next.tag    = emit_tag;
    window_next.start  = chosen.start;
    window_next.off_b  = chosen.off_b;
    window_next.off_a  = chosen.off_a;
    window_next.pair   = chosen.pair;
    window_next.strips = window_strips;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_sent     <= 1'b0;
      item_valid     <= 1'b0;
      item_is_end    <= 1'b0;
      window_count   <= '0;
      plane_sequence <= '0;
    end else begin
      if (advance) begin
        first_sent <= 1'b0;
      end else if (emit_window) begin
        first_sent <= 1'b1;
      end

      if (emit) begin
        item_valid  <= 1'b1;
        item_is_end <= emit_tail;
      end else if (item_ready) begin
        item_valid <= 1'b0;
      end

      if (emit_end) begin
        window_count   <= '0;
        plane_sequence <= plane_sequence + 16'd1;
      end else if (emit_window) begin
        window_count <= window_count + 11'd1;
      end
    end
  end

  // End record, whose tag is bit 0 of its sequence number
  always_ff @(posedge clk) begin
    if (emit_end) begin
      end_error    <= buffer_error[emit_tag];
      end_windows  <= window_count;
      end_sequence <= plane_sequence;
    end
  end

  assign item_end = {end_error, end_windows, end_sequence, end_sequence[0]};

  sft_clock_gate u_item_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (emit_window),
    .scan_en (scan_en),
    .gclk    (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_window <= window_next;
  end

  assign scan_done   = emit_end;
  assign done_buffer = emit_tag;
  assign scan_idle   = ~reading & ~pipe_active & ~item_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Window starts are at least four strips apart
  two_windows_per_word : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !pair_valid || (second_open & (second_open - 1'b1)) == '0
  );

endmodule
