// ============================================================================
// sft_tile.sv : fit tile with eight template fit contexts
// ============================================================================

module sft_tile
  import sft_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     win_valid,
  input  logic [WINDOW_BITS-1:0]   win_data,
  output logic                     win_credit,

  output logic                     tpl_rd,
  output logic [7:0]               tpl_addr,
  input  logic [63:0]              tpl_data,

  input  logic [7:0]               cfg_amp_gain,
  input  logic [7:0]               cfg_pos_gain,

  input  logic                     chain_in_valid,
  input  logic [CLUSTER_BITS-1:0]  chain_in_data,
  output logic                     chain_out_valid,
  output logic [CLUSTER_BITS-1:0]  chain_out_data,

  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  // ==========================================================================
  // Sizes and pipeline stages
  // ==========================================================================

  localparam int GROUPS       = WIN_STRIPS / LANES;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int SLOTS        = 8;
  localparam int BUFFER_DEPTH = TILE_CREDITS - CONTEXTS;

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // Stage 1 is the context read. Stages up to STAGE_SUM advance one group
  // a cycle, the later ones once a pass, after the last group.
  localparam int STAGE_HALF0    = 4;
  localparam int STAGE_HALF1    = 5;
  localparam int STAGE_PREDICT  = 6;
  localparam int STAGE_RESIDUAL = 7;
  localparam int STAGE_SUM      = 9;
  localparam int STAGE_GAIN     = 10;
  localparam int STAGE_LIMIT    = 13;
  localparam int STAGE_WRITE    = 14;

  // Cycles from a context read to the next read of the same context, 16 at
  // four lanes. The write-back must fall within them.
  localparam int TEMPLATE_LOOP  = CONTEXTS * GROUPS;

  typedef struct packed {
    logic [2:0]            index;
    logic                  shower;
    logic [GROUP_BITS-1:0] group;
    logic                  apply;
    logic                  zero_partner;
    logic                  last_slot;
  } pass_t;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                     rst_n_q;
  logic                     win_valid_q;
  logic [WINDOW_BITS-1:0]   win_data_q;
  logic                     win_credit_q;
  logic                     tpl_rd_q;
  logic [7:0]               tpl_addr_q;
  logic [63:0]              tpl_data_q;
  logic [7:0]               amp_gain_q;
  logic [7:0]               pos_gain_q;
  logic                     chain_in_valid_q;
  logic [CLUSTER_BITS-1:0]  chain_in_data_q;
  logic                     chain_out_valid_q;
  logic [CLUSTER_BITS-1:0]  chain_out_data_q;

  // Reset from the spine, registered here and used by every unit below
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      win_valid_q      <= 1'b0;
      chain_in_valid_q <= 1'b0;
    end else begin
      win_valid_q      <= win_valid;
      chain_in_valid_q <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_data_q      <= win_data;
    tpl_data_q      <= tpl_data;
    amp_gain_q      <= cfg_amp_gain;
    pos_gain_q      <= cfg_pos_gain;
    chain_in_data_q <= chain_in_data;
  end

  assign win_credit      = win_credit_q;
  assign tpl_rd          = tpl_rd_q;
  assign tpl_addr        = tpl_addr_q;
  assign chain_out_valid = chain_out_valid_q;
  assign chain_out_data  = chain_out_data_q;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Input buffer and context load
  // ==========================================================================

  logic [WINDOW_BITS-1:0]     buffer_head;
  logic                       buffer_empty;
  logic [1:0]                 buffer_count;
  window_t                    buffer_window;

  logic [CONTEXTS-1:0]        busy_q;
  logic                       load;
  logic [2:0]                 load_index;
  logic [10:0]                seed_strip;
  logic [2:0]                 load_angle;
  logic [1:0][15:0]           load_amp;
  logic [1:0][6:0]            load_pos;

  sft_tile_fifo #(
    .WIDTH (WINDOW_BITS),
    .DEPTH (BUFFER_DEPTH)
  ) u_window_buffer (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .push      (win_valid_q),
    .push_data (win_data_q),
    .pop       (load),
    .head      (buffer_head),
    .empty     (buffer_empty),
    .count     (buffer_count)
  );

  // Any free context takes the next window at once, so that the buffer
  // never holds a window while a context waits for its turn.
  always_comb begin
    load_index = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (!busy_q[index]) begin
        load_index = 3'(index);
      end
    end
  end

  assign load = !buffer_empty && !(&busy_q);

  // Start values of both showers
  assign buffer_window = window_t'(buffer_head);
  assign seed_strip    = buffer_window.start + 11'(buffer_window.off_a);
  assign load_angle    = seed_strip[10:8];
  assign load_amp[0]   = buffer_window.strips[buffer_window.off_a];
  assign load_amp[1]   = buffer_window.pair ? buffer_window.strips[buffer_window.off_b] : '0;
  assign load_pos[0]   = {buffer_window.off_a, 4'd8};
  assign load_pos[1]   = {buffer_window.off_b, 4'd8};

  // ==========================================================================
  // Fit contexts
  // ==========================================================================

  logic [CONTEXTS-1:0][1:0]              update_select;
  logic [CONTEXTS-1:0][GROUPS-1:0]       pred_select;
  logic [15:0]                           new_amp;
  logic [6:0]                            new_pos;
  logic [LANES-1:0][15:0]                prediction;

  logic [WIN_STRIPS-1:0][15:0]           context_strips [CONTEXTS];
  logic [10:0]                           context_start  [CONTEXTS];
  logic [9:0]                            context_number [CONTEXTS];
  logic [CONTEXTS-1:0]                   context_tag;
  logic [CONTEXTS-1:0]                   context_pair;
  logic [2:0]                            context_angle  [CONTEXTS];
  logic [1:0][15:0]                      context_amp    [CONTEXTS];
  logic [1:0][6:0]                       context_pos    [CONTEXTS];
  logic [WIN_STRIPS-1:0][15:0]           context_pred   [CONTEXTS];

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    sft_tile_context u_context (
      .clk         (clk),
      .rst_n       (rst_n_q),
      .scan_en     (scan_en),
      .load        (load && load_index == 3'(index)),
      .load_window (buffer_window),
      .load_angle  (load_angle),
      .load_amp    (load_amp),
      .load_pos    (load_pos),
      .update      (update_select[index]),
      .update_amp  (new_amp),
      .update_pos  (new_pos),
      .pred_write  (pred_select[index]),
      .pred_data   (prediction),
      .strips      (context_strips[index]),
      .start       (context_start[index]),
      .number      (context_number[index]),
      .tag         (context_tag[index]),
      .pair        (context_pair[index]),
      .angle       (context_angle[index]),
      .amp         (context_amp[index]),
      .pos         (context_pos[index]),
      .pred        (context_pred[index])
    );
  end

  // ==========================================================================
  // Turns and pass issue
  // ==========================================================================

  logic [GROUP_BITS+2:0]  turn_q;
  logic [2:0]             turn_context;
  logic [GROUP_BITS-1:0]  turn_group;
  logic                   turn_busy_q;
  logic [2:0]             slot_q [CONTEXTS];

  logic                   issue_valid;
  logic [2:0]             issue_slot;
  logic                   issue_shower;
  logic                   issue_pair;
  logic [15:0]            issue_amp;
  logic [6:0]             issue_pos;
  logic                   issue_read;
  pass_t                  issue_pass;

  logic                   release_valid;
  logic [2:0]             release_index;

  assign turn_context = turn_q[GROUP_BITS +: 3];
  assign turn_group   = turn_q[GROUP_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      turn_q      <= '0;
      turn_busy_q <= 1'b0;
    end else begin
      turn_q      <= turn_q + 1'b1;
      turn_busy_q <= issue_valid;
    end
  end

  // A context is busy or free for the whole of its turn
  assign issue_valid  = turn_group == '0 ? busy_q[turn_context] : turn_busy_q;
  assign issue_slot   = slot_q[turn_context];
  assign issue_shower = issue_slot[0];
  assign issue_pair   = context_pair[turn_context];
  assign issue_amp    = context_amp[turn_context][issue_shower];
  assign issue_pos    = context_pos[turn_context][issue_shower];

  // The partner prediction is zero until the partner has had a pass
  always_comb begin
    issue_pass.index        = turn_context;
    issue_pass.shower       = issue_shower;
    issue_pass.group        = turn_group;
    issue_pass.apply        = !issue_shower || issue_pair;
    issue_pass.zero_partner = issue_slot == 3'd0 || (!issue_shower && !issue_pair);
    issue_pass.last_slot    = issue_slot == 3'(SLOTS - 1);
  end

  // Template rows, half 0 then half 1 in the first two cycles of the pass
  assign issue_read = issue_valid && issue_pass.apply && int'(turn_group) < 2;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tpl_rd_q <= 1'b0;
    end else begin
      tpl_rd_q <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      tpl_addr_q <= {context_angle[turn_context], issue_pos[3:0], turn_group[0]};
    end
  end

  // Busy flags and slot counters
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      busy_q <= '0;
      for (int index = 0; index < CONTEXTS; index++) begin
        slot_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (load && load_index == 3'(index)) begin
          busy_q[index] <= 1'b1;
          slot_q[index] <= '0;
        end else begin
          if (release_valid && release_index == 3'(index)) begin
            busy_q[index] <= 1'b0;
          end
          if (issue_valid && turn_group == LAST_GROUP && turn_context == 3'(index)) begin
            slot_q[index] <= slot_q[index] + 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pass pipeline
  // ==========================================================================

  logic [STAGE_WRITE:2]        stage_valid_q;
  pass_t                       stage_pass_q [2:STAGE_WRITE];
  logic [15:0]                 stage_amp_q  [2:STAGE_SUM];
  logic [6:0]                  stage_pos_q  [2:STAGE_SUM];

  logic [63:0]                 half_row_q;
  logic [WIN_STRIPS-1:0][15:0] profile_q;

  pass_t                       select_pass;
  logic [2:0]                  select_base;
  logic [WIN_STRIPS-1:0][15:0] select_profile;
  pass_t                       predict_pass;
  logic [2:0]                  predict_base;
  logic [LANES-1:0][15:0]      predict_strips;
  logic [LANES-1:0][15:0]      predict_partner;
  pass_t                       residual_pass;
  pass_t                       sum_pass;
  pass_t                       write_pass;

  logic [LANES-1:0][24:0]      profile_products;
  logic [LANES-1:0][24:0]      derivative_products;

  // Only the last group of a pass goes on past the sum stage
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q             <= {stage_valid_q[STAGE_WRITE-1:2], issue_valid};
      stage_valid_q[STAGE_GAIN] <= stage_valid_q[STAGE_SUM] && sum_pass.group == LAST_GROUP;
    end
  end

  always_ff @(posedge clk) begin
    stage_pass_q[2] <= issue_pass;
    stage_amp_q[2]  <= issue_amp;
    stage_pos_q[2]  <= issue_pos;
    for (int stage = 3; stage <= STAGE_WRITE; stage++) begin
      stage_pass_q[stage] <= stage_pass_q[stage-1];
    end
    for (int stage = 3; stage <= STAGE_SUM; stage++) begin
      stage_amp_q[stage] <= stage_amp_q[stage-1];
      stage_pos_q[stage] <= stage_pos_q[stage-1];
    end
  end

  // Template rows of the pass, both halves side by side
  always_ff @(posedge clk) begin
    if (stage_valid_q[STAGE_HALF0] && stage_pass_q[STAGE_HALF0].apply && stage_pass_q[STAGE_HALF0].group == '0) begin
      half_row_q <= tpl_data_q;
    end
    if (stage_valid_q[STAGE_HALF1] && stage_pass_q[STAGE_HALF1].apply && stage_pass_q[STAGE_HALF1].group == '0) begin
      profile_q <= {tpl_data_q, half_row_q};
    end
  end

  // Strips and partner prediction of the group
  assign predict_pass    = stage_pass_q[STAGE_PREDICT];
  assign predict_base    = 3'(int'(predict_pass.group) * LANES);
  assign predict_strips  = context_strips[predict_pass.index][predict_base +: LANES];
  assign predict_partner = predict_pass.zero_partner ? '0 : context_pred[predict_pass.index][predict_base +: LANES];

  // Profile entries of the group, taken one stage ahead of the multiply.
  // The first group takes the rows straight from the port register.
  assign select_pass    = stage_pass_q[STAGE_HALF1];
  assign select_base    = 3'(int'(select_pass.group) * LANES);
  assign select_profile = select_pass.group == '0 ? {tpl_data_q, half_row_q} : profile_q;

  sft_tile_lanes u_lanes (
    .clk                 (clk),
    .profile             (select_profile),
    .base_strip          (select_base),
    .shower_strip        (stage_pos_q[STAGE_HALF1][6:4]),
    .amp                 (stage_amp_q[STAGE_PREDICT]),
    .strips              (predict_strips),
    .partner             (predict_partner),
    .prediction          (prediction),
    .profile_products    (profile_products),
    .derivative_products (derivative_products)
  );

  // Prediction write-back, one group a cycle
  assign residual_pass = stage_pass_q[STAGE_RESIDUAL];

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      for (int group = 0; group < GROUPS; group++) begin
        pred_select[index][group] = stage_valid_q[STAGE_RESIDUAL]
                                    && residual_pass.apply
                                    && residual_pass.index == 3'(index)
                                    && residual_pass.group == GROUP_BITS'(group);
      end
    end
  end

  assign sum_pass = stage_pass_q[STAGE_SUM];

  sft_tile_update u_update (
    .clk                 (clk),
    .amp_gain            (amp_gain_q),
    .pos_gain            (pos_gain_q),
    .first_group         (sum_pass.group == '0),
    .profile_products    (profile_products),
    .derivative_products (derivative_products),
    .amp                 (stage_amp_q[STAGE_SUM]),
    .pos                 (stage_pos_q[STAGE_SUM]),
    .new_amp             (new_amp),
    .new_pos             (new_pos)
  );

  // Shower write-back
  assign write_pass = stage_pass_q[STAGE_WRITE];

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      for (int shower = 0; shower < 2; shower++) begin
        update_select[index][shower] = stage_valid_q[STAGE_WRITE]
                                       && write_pass.apply
                                       && write_pass.index == 3'(index)
                                       && write_pass.shower == 1'(shower);
      end
    end
  end

  // ==========================================================================
  // Clusters, credits and result chain
  // ==========================================================================

  pass_t                      limit_pass;
  logic                       finish_a;
  logic                       finish_b;
  cluster_t                   cluster_a;
  cluster_t                   cluster_b;
  logic                       result_push;
  cluster_t                   result_data;
  logic [CLUSTER_BITS-1:0]    result_head;
  logic                       result_empty;
  logic                       result_pop;

  // Shower A a cycle ahead of the write-back, shower B from the update.
  // The context is released with the write-back, so that it can be loaded
  // before its next turn.
  assign limit_pass = stage_pass_q[STAGE_LIMIT];
  assign finish_a   = stage_valid_q[STAGE_LIMIT] && limit_pass.last_slot;
  assign finish_b   = stage_valid_q[STAGE_WRITE] && write_pass.last_slot && context_pair[write_pass.index];

  always_comb begin
    cluster_a.tag      = context_tag[limit_pass.index];
    cluster_a.last     = !context_pair[limit_pass.index];
    cluster_a.shower   = 1'b0;
    cluster_a.number   = context_number[limit_pass.index];
    cluster_a.position = {context_start[limit_pass.index], 4'b0000} + 15'(context_pos[limit_pass.index][0]);
    cluster_a.amp      = context_amp[limit_pass.index][0];

    cluster_b.tag      = context_tag[write_pass.index];
    cluster_b.last     = 1'b1;
    cluster_b.shower   = 1'b1;
    cluster_b.number   = context_number[write_pass.index];
    cluster_b.position = {context_start[write_pass.index], 4'b0000} + 15'(new_pos);
    cluster_b.amp      = new_amp;
  end

  assign result_push = finish_a || finish_b;
  assign result_data = finish_b ? cluster_b : cluster_a;

  sft_tile_fifo #(
    .WIDTH (CLUSTER_BITS),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_data),
    .pop       (result_pop),
    .head      (result_head),
    .empty     (result_empty),
    .count     ()
  );

  assign release_valid = stage_valid_q[STAGE_WRITE] && write_pass.last_slot;
  assign release_index = write_pass.index;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      win_credit_q <= 1'b0;
    end else begin
      win_credit_q <= release_valid;
    end
  end

  // A slot from the south has priority over the own FIFO
  assign result_pop = !chain_in_valid_q && !result_empty;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      chain_out_valid_q <= 1'b0;
    end else begin
      chain_out_valid_q <= chain_in_valid_q || !result_empty;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_data_q <= chain_in_valid_q ? chain_in_data_q : result_head;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [4:0]               windows_held;
  logic [5:0]               cycle_q;
  logic [CONTEXTS-1:0]      loop_open_q;
  logic [CONTEXTS-1:0][5:0] read_cycle_q;

  // Windows in the port register, the buffer and the contexts
  always_comb begin
    windows_held = 5'(win_valid_q) + 5'(buffer_count);
    for (int index = 0; index < CONTEXTS; index++) begin
      windows_held = windows_held + 5'(busy_q[index]);
    end
  end

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n_q),
    .armed (checks_armed)
  );

  window_limit: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !checks_armed)
    windows_held <= 5'(TILE_CREDITS));

  single_push: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !checks_armed)
    !(finish_a && finish_b));

  // Template loop, from the context read of a pass to its write-back
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cycle_q     <= '0;
      loop_open_q <= '0;
    end else begin
      cycle_q <= cycle_q + 1'b1;
      for (int index = 0; index < CONTEXTS; index++) begin
        if (issue_valid && turn_group == '0 && turn_context == 3'(index)) begin
          loop_open_q[index] <= 1'b1;
        end else if (stage_valid_q[STAGE_WRITE] && write_pass.index == 3'(index)) begin
          loop_open_q[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (issue_valid && turn_group == '0 && turn_context == 3'(index)) begin
        read_cycle_q[index] <= cycle_q;
      end
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_loop_check
    loop_written_before_read: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !checks_armed)
      !(issue_valid && turn_group == '0 && turn_context == 3'(index)) || !loop_open_q[index]);

    loop_written_in_time: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !checks_armed)
      !loop_open_q[index] || 6'(cycle_q - read_cycle_q[index]) < 6'(TEMPLATE_LOOP));
  end

endmodule
