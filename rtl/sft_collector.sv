// ============================================================================
// sft_collector.sv : plane result banks and result link
// ============================================================================

module sft_collector
  import sft_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_valid,
  input  cluster_t    west_cluster,
  input  logic        east_valid,
  input  cluster_t    east_cluster,

  input  logic        plane_end_valid,
  input  plane_end_t  plane_end,

  input  logic        scan_start,
  input  logic        scan_tag,
  output logic [1:0]  bank_free,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  output logic        idle
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  localparam int KEY_BITS  = 42;
  localparam int WORD_BITS = 43;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_OPEN,
    BANK_COUNTED,
    BANK_CLOSED,
    BANK_SENDING
  } bank_state_t;

  // Larger keys sort ahead. Position, window number and shower are stored
  // inverted because they order lowest first.
  function automatic logic [KEY_BITS-1:0] key_of(cluster_t cluster);
    return {cluster.amp, ~cluster.position, ~cluster.number, ~cluster.shower};
  endfunction

  function automatic logic [WORD_BITS-1:0] word_of(logic [KEY_BITS-1:0] key);
    return {~key[0], ~key[10:1], 1'b0, ~key[25:11], key[41:26]};
  endfunction

  function automatic logic [4:0] held_count(logic [BANK_DEPTH-1:0] held);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < BANK_DEPTH; i++) begin
      if (held[i]) begin
        count = 5'(i + 1);
      end
    end
    return count;
  endfunction

  // Bank view
  bank_state_t [1:0]                               bank_state;
  logic        [1:0][BANK_DEPTH-1:0][KEY_BITS-1:0] bank_key;
  logic        [1:0][BANK_DEPTH-1:0]               bank_held;
  logic        [1:0][10:0]                         bank_windows;
  logic        [1:0]                               bank_frame_error;

  // Send control
  logic [15:0] send_sequence;
  logic        send_tag;
  logic        take;
  logic        plane_sent;

  // ==========================================================================
  // Chain inputs
  // ==========================================================================

  logic     west_valid_q;
  logic     east_valid_q;
  cluster_t west_q;
  cluster_t east_q;
  logic     east_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid;
      east_valid_q <= east_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_q <= west_cluster;
    east_q <= east_cluster;
  end

  // Pair order
  assign east_ahead = key_of(east_q) > key_of(west_q);

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_bank

    logic                west_here;
    logic                east_here;
    logic                claim;
    logic                end_here;
    logic                upper_valid;
    logic                lower_valid;
    logic                upper_last;
    logic                lower_last;
    logic [KEY_BITS-1:0] upper_key;
    logic [KEY_BITS-1:0] lower_key;
    logic [10:0]         returned;
    logic [10:0]         windows;
    logic                frame_error;
    bank_state_t         state;

    assign west_here = west_valid_q & (west_q.tag == 1'(b));
    assign east_here = east_valid_q & (east_q.tag == 1'(b));
    assign claim     = scan_start & (scan_tag == 1'(b));
    assign end_here  = plane_end_valid & (plane_end.tag == 1'(b));

    // Insertion slots, larger key first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_valid <= 1'b0;
        lower_valid <= 1'b0;
      end else begin
        upper_valid <= west_here | east_here;
        lower_valid <= west_here & east_here;
      end
    end

    always_ff @(posedge clk) begin
      if (west_here && !(east_here && east_ahead)) begin
        upper_key  <= key_of(west_q);
        upper_last <= west_q.last;
        lower_key  <= key_of(east_q);
        lower_last <= east_q.last;
      end else begin
        upper_key  <= key_of(east_q);
        upper_last <= east_q.last;
        lower_key  <= key_of(west_q);
        lower_last <= west_q.last;
      end
    end

    sft_collect_bank #(
      .WIDTH (KEY_BITS)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (claim),
      .upper_valid (upper_valid),
      .upper_key   (upper_key),
      .lower_valid (lower_valid),
      .lower_key   (lower_key),
      .key         (bank_key[b]),
      .held        (bank_held[b])
    );

    // Returned windows
    always_ff @(posedge clk) begin
      if (!rst_n || claim) begin
        returned <= '0;
      end else begin
        returned <= returned
                  + 11'(upper_valid & upper_last)
                  + 11'(lower_valid & lower_last);
      end
    end

    // Plane end record
    always_ff @(posedge clk) begin
      if (end_here) begin
        windows     <= plane_end.windows;
        frame_error <= plane_end.frame_error;
      end
    end

    // Bank state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= BANK_FREE;
      end else begin
        unique case (state)
          BANK_FREE: begin
            if (claim) begin
              state <= BANK_OPEN;
            end
          end
          BANK_OPEN: begin
            if (end_here) begin
              state <= BANK_COUNTED;
            end
          end
          BANK_COUNTED: begin
            if (returned == windows) begin
              state <= BANK_CLOSED;
            end
          end
          BANK_CLOSED: begin
            if (take && send_tag == 1'(b)) begin
              state <= plane_sent ? BANK_FREE : BANK_SENDING;
            end
          end
          BANK_SENDING: begin
            if (plane_sent && send_tag == 1'(b)) begin
              state <= BANK_FREE;
            end
          end
          default: begin
            state <= BANK_FREE;
          end
        endcase
      end
    end

    assign bank_state[b]       = state;
    assign bank_windows[b]     = windows;
    assign bank_frame_error[b] = frame_error;
    assign bank_free[b]        = (state == BANK_FREE);

    // Bank life checks
    a_claim_free: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !claim || state == BANK_FREE
    );

    a_end_open: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !end_here || state == BANK_OPEN
    );

    a_returned_within_count: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      state inside {BANK_FREE, BANK_OPEN} || returned <= windows
    );

  end

  assign idle = bank_free[0] & bank_free[1] & ~res_valid;

  // ==========================================================================
  // Result link
  // ==========================================================================

  logic [3:0]            read_index;
  logic [BANK_DEPTH-1:0] send_held;
  logic                  send_header;
  logic                  send_cluster;
  logic                  final_cluster;
  logic                  load;
  logic [WORD_BITS-1:0]  next_word;
  logic                  next_last;
  logic [WORD_BITS-1:0]  res_word;

  // The sequence number is counted here instead of taken from the end
  // item. Planes leave in order from 0 after reset, so the two agree, and
  // bit 0 names the bank to send.
  assign send_tag = send_sequence[0];

  assign send_held     = bank_held[send_tag];
  assign send_header   = (bank_state[send_tag] == BANK_CLOSED);
  assign send_cluster  = (bank_state[send_tag] == BANK_SENDING);
  assign final_cluster = (read_index == 4'(BANK_DEPTH - 1))
                       | ~send_held[read_index + 4'd1];

  // Header or cluster word
  always_comb begin
    if (send_header) begin
      next_word = {10'd0,
                   bank_frame_error[send_tag],
                   held_count(send_held),
                   bank_windows[send_tag],
                   send_sequence};
      next_last = ~send_held[0];
    end else begin
      next_word = word_of(bank_key[send_tag][read_index]);
      next_last = final_cluster;
    end
  end

  assign load       = ~res_valid | res_ready;
  assign take       = load & (send_header | send_cluster);
  assign plane_sent = take & next_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_sequence <= '0;
    end else if (plane_sent) begin
      send_sequence <= send_sequence + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_index <= send_header ? 4'd0 : read_index + 4'd1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= send_header | send_cluster;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      res_word <= next_word;
    end
  end

  // The last flag is reset as well, so the link shows no unknown control bit
  // before its first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else if (take) begin
      res_last <= next_last;
    end
  end

  assign res_data = {{(64 - WORD_BITS){1'b0}}, res_word};

  // ==========================================================================
  // Interface checks
  // ==========================================================================

  // Clusters only for a bank that is claimed and not yet closed
  a_west_bank_filling: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !west_valid || bank_state[west_cluster.tag] inside {BANK_OPEN, BANK_COUNTED}
  );

  a_east_bank_filling: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !east_valid || bank_state[east_cluster.tag] inside {BANK_OPEN, BANK_COUNTED}
  );

  a_result_held: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !$past(res_valid && !res_ready)
      || (res_valid && res_data == $past(res_data) && res_last == $past(res_last))
  );

endmodule
