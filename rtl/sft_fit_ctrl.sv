// ============================================================================
// sft_fit_ctrl.sv : run control and register access on clk
// ============================================================================

module sft_fit_ctrl
  import sft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Register file, pclk domain
  input  logic                    run,
  input  logic                    pclk_alive,
  input  logic [15:0]             threshold,
  input  logic [7:0]              amp_gain,
  input  logic [7:0]              pos_gain,
  input  logic [2:0]              tpl_copy,
  input  logic                    tpl_all,
  input  logic                    req,
  input  logic                    req_template,
  input  logic [1:0]              req_counter,
  input  logic                    req_write,
  input  logic                    req_read,
  output logic                    ack,
  output logic                    ack_error,
  output logic [63:0]             ack_data,
  output logic                    clk_alive,
  output logic                    clk_active,
  output logic                    clk_idle,

  // Peak finder
  input  logic                    strip_valid,
  input  logic                    strip_ready,
  input  logic                    strip_last,
  output logic                    rx_enable,
  output logic                    rx_resync,
  output logic [15:0]             cfg_threshold,
  input  logic                    finder_idle,
  input  logic [31:0]             planes_received,
  input  logic [31:0]             frame_errors,

  // Dispatcher and collector
  input  logic                    dispatcher_idle,
  input  logic [31:0]             windows_sent,
  input  logic                    collector_idle,

  // Tiles
  output logic [7:0]              cfg_amp_gain,
  output logic [7:0]              cfg_pos_gain,

  // Template store
  output logic                    tpl_select,
  output logic [TILES-1:0]        tpl_ce,
  output logic                    tpl_we,
  input  logic [TILES-1:0][63:0]  tpl_rdata
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic run_sync;
  logic pclk_alive_sync;
  logic req_sync;
  logic run_seen;
  logic request;

  sft_sync #(
    .WIDTH (3)
  ) u_sync_apb (
    .clk (clk),
    .d   ({run, pclk_alive, req}),
    .q   ({run_sync, pclk_alive_sync, req_sync})
  );

  // Run and requests read as low while pclk is in reset
  assign run_seen = run_sync & pclk_alive_sync;
  assign request  = req_sync & pclk_alive_sync;

  // --------------------------------------------------------------------------
  // Reset status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_alive <= 1'b0;
    end else begin
      clk_alive <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Plane reception
  // --------------------------------------------------------------------------

  logic beat;
  logic receiving;

  assign beat = strip_valid & strip_ready;

  // Dropped beats also end at strip_last, so that beat closes reception
  // after a resync or an overlong plane as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (beat) begin
      receiving <= ~strip_last;
    end else if (rx_resync) begin
      receiving <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic stopped_idle;
  logic op_busy;
  logic template_access;
  logic start;
  logic cut_pending;

  assign stopped_idle = ~rx_enable & ~receiving & clk_idle;

  // A run never starts in the middle of a template access
  assign start = run_seen & ~rx_enable & ~op_busy & ~template_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable  <= 1'b0;
      rx_resync  <= 1'b0;
      tpl_select <= 1'b0;
      clk_active <= 1'b0;
      clk_idle   <= 1'b1;
    end else begin
      if (start) begin
        rx_enable <= 1'b1;
      end else if (!run_seen) begin
        rx_enable <= 1'b0;
      end

      // A start in the first cycle out of reset finds run already set, and
      // a start after a cut plane finds the rest of it at the source
      rx_resync <= start & (~clk_alive | cut_pending);

      if (!template_access && !op_busy) begin
        tpl_select <= stopped_idle & ~start;
      end

      clk_active <= rx_enable | receiving;
      clk_idle   <= finder_idle & dispatcher_idle & collector_idle & ~receiving;
    end
  end

  // Configuration copy
  // THRESHOLD and GAIN cannot change in the register file while run is set,
  // so they are sampled here without a synchronizer.
  always_ff @(posedge clk) begin
    if (start & stopped_idle) begin
      cfg_threshold <= threshold;
      cfg_amp_gain  <= amp_gain;
      cfg_pos_gain  <= pos_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Cut plane
  // --------------------------------------------------------------------------

  // A reset of this domain alone that cuts a plane or a drop leaves the rest
  // of that plane at the source, so the next start drops up to its
  // strip_last. The flag is not cleared by the unit reset. At the first
  // reset edge it takes whether a plane or a drop is under way: receiving,
  // or the resync pulse of a drop that has begun and shows in receiving only
  // from the next edge. It is cleared while both domains are in reset or
  // when the start that begins the drop is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (receiving | rx_resync) begin
        cut_pending <= 1'b1;
      end else if (!pclk_alive_sync) begin
        cut_pending <= 1'b0;
      end
    end else if (start) begin
      cut_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // The operation, copy and word address are held by the register file while
  // the request is high, so they are used here without synchronizers.
  logic             armed;
  logic             accept;
  logic             write_step;
  logic             read_step;
  logic             capture;
  logic [TILES-1:0] copy_select;
  logic [31:0]      counter;

  // A request left high across a clk reset is ignored until it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  assign accept          = request & armed & ~ack & ~op_busy;
  assign template_access = accept & req_template & tpl_select & (req_write | req_read);

  assign write_step  = tpl_we;
  assign read_step   = (|tpl_ce) & ~tpl_we;
  assign op_busy     = (|tpl_ce) | capture;
  assign copy_select = TILES'(1) << tpl_copy;

  always_comb begin
    case (req_counter)
      2'd1:    counter = windows_sent;
      2'd2:    counter = frame_errors;
      default: counter = planes_received;
    endcase
  end

  // Template sequence: write, read, capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_ce  <= '0;
      tpl_we  <= 1'b0;
      capture <= 1'b0;
      ack     <= 1'b0;
    end else begin
      tpl_we  <= template_access & req_write;
      capture <= read_step;

      if (template_access) begin
        tpl_ce <= (req_write & tpl_all) ? '1 : copy_select;
      end else if (write_step & req_read) begin
        tpl_ce <= copy_select;
      end else begin
        tpl_ce <= '0;
      end

      if (accept & ~template_access) begin
        ack <= 1'b1;
      end else if ((write_step & ~req_read) | capture) begin
        ack <= 1'b1;
      end else if (!request) begin
        ack <= 1'b0;
      end
    end
  end

  // Acknowledge data
  always_ff @(posedge clk) begin
    if (accept) begin
      ack_error <= req_template & ~tpl_select;
    end

    if (accept & ~req_template) begin
      ack_data[31:0] <= counter;
    end

    if (capture) begin
      ack_data <= tpl_rdata[tpl_copy];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Template SRAMs are enabled from APB only while switched to APB
  a_enable_selected: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (|tpl_ce) |-> tpl_select
  );

  // A run never holds the switch on APB
  a_run_on_tiles: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    rx_enable |-> !tpl_select
  );

endmodule
