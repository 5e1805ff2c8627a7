// ============================================================================
// sft_top.sv : ypsilanti-SFT block top level
// ============================================================================

module sft_top
  import sft_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // Strip input
  input  logic          strip_valid,
  output logic          strip_ready,
  input  logic [127:0]  strip_data,
  input  logic          strip_last,

  // APB3
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // Result link
  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,
  output logic          res_last,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [12:0]   scan_in,
  output logic [12:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic clk_rst_sync_n;
  logic pclk_rst_n;
  logic tile_rst_n;
  logic spine_rst_n;

  sft_reset_sync u_reset_sync_clk (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (clk_rst_sync_n)
  );

  sft_reset_sync u_reset_sync_pclk (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (pclk_rst_n)
  );

  // Every tile registers rst_n once more at its port, so the spine units
  // take one stage more and leave reset in the same cycle as the tiles. Both
  // stages are cleared with the synchronizer, because a stage that started
  // high could otherwise release the units for a cycle before the reset had
  // passed it. Like the synchronizer flops, they are not scanned.
  always_ff @(posedge clk or negedge clk_rst_sync_n) begin
    if (!clk_rst_sync_n) begin
      tile_rst_n  <= 1'b0;
      spine_rst_n <= 1'b0;
    end else begin
      tile_rst_n  <= 1'b1;
      spine_rst_n <= tile_rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Peak finder
  // --------------------------------------------------------------------------

  logic               rx_enable;
  logic               rx_resync;
  logic [15:0]        cfg_threshold;
  logic [1:0]         bank_free;
  logic               scan_start;
  logic               scan_tag;
  logic               item_valid;
  logic               item_ready;
  logic               item_is_end;
  window_t            item_window;
  plane_end_t         item_end;
  logic [31:0]        planes_received;
  logic [31:0]        frame_errors;
  logic               finder_idle;

  sft_peak_finder u_peak_finder (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .strip_valid     (strip_valid),
    .strip_ready     (strip_ready),
    .strip_data      (strip_data),
    .strip_last      (strip_last),
    .rx_enable       (rx_enable),
    .rx_resync       (rx_resync),
    .threshold       (cfg_threshold),
    .bank_free       (bank_free),
    .scan_start      (scan_start),
    .scan_tag        (scan_tag),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_is_end     (item_is_end),
    .item_window     (item_window),
    .item_end        (item_end),
    .planes_received (planes_received),
    .frame_errors    (frame_errors),
    .idle            (finder_idle)
  );

  // --------------------------------------------------------------------------
  // Dispatcher
  // --------------------------------------------------------------------------

  logic [TILES-1:0]   win_credit;
  logic [3:0]         west_valid;
  window_t            west_window;
  logic [3:0]         east_valid;
  window_t            east_window;
  logic               plane_end_valid;
  plane_end_t         plane_end;
  logic [31:0]        windows_sent;
  logic               dispatcher_idle;

  sft_dispatcher u_dispatcher (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_is_end     (item_is_end),
    .item_window     (item_window),
    .item_end        (item_end),
    .tile_credit     (win_credit),
    .west_valid      (west_valid),
    .west_window     (west_window),
    .east_valid      (east_valid),
    .east_window     (east_window),
    .plane_end_valid (plane_end_valid),
    .plane_end       (plane_end),
    .windows_sent    (windows_sent),
    .idle            (dispatcher_idle)
  );

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------

  logic [TILES-1:0]                    chain_valid;
  logic [TILES-1:0][CLUSTER_BITS-1:0]  chain_data;
  logic                                collector_idle;

  sft_collector u_collector (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .west_valid      (chain_valid[0]),
    .west_cluster    (chain_data[0]),
    .east_valid      (chain_valid[4]),
    .east_cluster    (chain_data[4]),
    .plane_end_valid (plane_end_valid),
    .plane_end       (plane_end),
    .scan_start      (scan_start),
    .scan_tag        (scan_tag),
    .bank_free       (bank_free),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .idle            (collector_idle)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic               run;
  logic               pclk_alive;
  logic [15:0]        threshold;
  logic [7:0]         amp_gain;
  logic [7:0]         pos_gain;
  logic [7:0]         tpl_address;
  logic [2:0]         tpl_copy;
  logic               tpl_all;
  logic [63:0]        tpl_word;
  logic               clk_alive;
  logic               clk_active;
  logic               clk_idle;
  logic               req;
  logic               req_template;
  logic [1:0]         req_counter;
  logic               req_write;
  logic               req_read;
  logic               ack;
  logic               ack_error;
  logic [63:0]        ack_data;

  sft_apb_regs u_apb_regs (
    .pclk         (pclk),
    .presetn      (pclk_rst_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .run          (run),
    .pclk_alive   (pclk_alive),
    .threshold    (threshold),
    .amp_gain     (amp_gain),
    .pos_gain     (pos_gain),
    .tpl_address  (tpl_address),
    .tpl_copy     (tpl_copy),
    .tpl_all      (tpl_all),
    .tpl_word     (tpl_word),
    .clk_alive    (clk_alive),
    .clk_active   (clk_active),
    .clk_idle     (clk_idle),
    .req          (req),
    .req_template (req_template),
    .req_counter  (req_counter),
    .req_write    (req_write),
    .req_read     (req_read),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_data     (ack_data)
  );

  // --------------------------------------------------------------------------
  // Fit control
  // --------------------------------------------------------------------------

  logic [7:0]              cfg_amp_gain;
  logic [7:0]              cfg_pos_gain;
  logic                    tpl_select;
  logic [TILES-1:0]        tpl_ce;
  logic                    tpl_we;
  logic [TILES-1:0][63:0]  tpl_data;

  sft_fit_ctrl u_fit_ctrl (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .run             (run),
    .pclk_alive      (pclk_alive),
    .threshold       (threshold),
    .amp_gain        (amp_gain),
    .pos_gain        (pos_gain),
    .tpl_copy        (tpl_copy),
    .tpl_all         (tpl_all),
    .req             (req),
    .req_template    (req_template),
    .req_counter     (req_counter),
    .req_write       (req_write),
    .req_read        (req_read),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_data        (ack_data),
    .clk_alive       (clk_alive),
    .clk_active      (clk_active),
    .clk_idle        (clk_idle),
    .strip_valid     (strip_valid),
    .strip_ready     (strip_ready),
    .strip_last      (strip_last),
    .rx_enable       (rx_enable),
    .rx_resync       (rx_resync),
    .cfg_threshold   (cfg_threshold),
    .finder_idle     (finder_idle),
    .planes_received (planes_received),
    .frame_errors    (frame_errors),
    .dispatcher_idle (dispatcher_idle),
    .windows_sent    (windows_sent),
    .collector_idle  (collector_idle),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .tpl_select      (tpl_select),
    .tpl_ce          (tpl_ce),
    .tpl_we          (tpl_we),
    .tpl_rdata       (tpl_data)
  );

  // --------------------------------------------------------------------------
  // Template store
  // --------------------------------------------------------------------------

  logic [TILES-1:0]        tpl_rd;
  logic [TILES-1:0][7:0]   tpl_addr;

  // The APB address and word come straight from the register file, which
  // holds them while a template request is high.
  sft_template_store u_template_store (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .tile_rd    (tpl_rd),
    .tile_addr  (tpl_addr),
    .tile_data  (tpl_data),
    .apb_select (tpl_select),
    .apb_ce     (tpl_ce),
    .apb_we     (tpl_we),
    .apb_addr   (tpl_address),
    .apb_wdata  (tpl_word)
  );

  // --------------------------------------------------------------------------
  // Fit tiles
  // --------------------------------------------------------------------------

  // Tiles 0 to 3 are the west column and 4 to 7 the east, north to south
  logic [TILES-1:0] win_valid;

  assign win_valid = {east_valid, west_valid};

  sft_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[0]),
    .win_data        (west_window),
    .win_credit      (win_credit[0]),
    .tpl_rd          (tpl_rd[0]),
    .tpl_addr        (tpl_addr[0]),
    .tpl_data        (tpl_data[0]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_data   (chain_data[1]),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  sft_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[1]),
    .win_data        (west_window),
    .win_credit      (win_credit[1]),
    .tpl_rd          (tpl_rd[1]),
    .tpl_addr        (tpl_addr[1]),
    .tpl_data        (tpl_data[1]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_data   (chain_data[2]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_data  (chain_data[1]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  sft_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[2]),
    .win_data        (west_window),
    .win_credit      (win_credit[2]),
    .tpl_rd          (tpl_rd[2]),
    .tpl_addr        (tpl_addr[2]),
    .tpl_data        (tpl_data[2]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_data   (chain_data[3]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_data  (chain_data[2]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  sft_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[3]),
    .win_data        (west_window),
    .win_credit      (win_credit[3]),
    .tpl_rd          (tpl_rd[3]),
    .tpl_addr        (tpl_addr[3]),
    .tpl_data        (tpl_data[3]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (1'b0),
    .chain_in_data   ('0),
    .chain_out_valid (chain_valid[3]),
    .chain_out_data  (chain_data[3]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  sft_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[4]),
    .win_data        (east_window),
    .win_credit      (win_credit[4]),
    .tpl_rd          (tpl_rd[4]),
    .tpl_addr        (tpl_addr[4]),
    .tpl_data        (tpl_data[4]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (chain_valid[5]),
    .chain_in_data   (chain_data[5]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_data  (chain_data[4]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  sft_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[5]),
    .win_data        (east_window),
    .win_credit      (win_credit[5]),
    .tpl_rd          (tpl_rd[5]),
    .tpl_addr        (tpl_addr[5]),
    .tpl_data        (tpl_data[5]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (chain_valid[6]),
    .chain_in_data   (chain_data[6]),
    .chain_out_valid (chain_valid[5]),
    .chain_out_data  (chain_data[5]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  sft_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[6]),
    .win_data        (east_window),
    .win_credit      (win_credit[6]),
    .tpl_rd          (tpl_rd[6]),
    .tpl_addr        (tpl_addr[6]),
    .tpl_data        (tpl_data[6]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (chain_valid[7]),
    .chain_in_data   (chain_data[7]),
    .chain_out_valid (chain_valid[6]),
    .chain_out_data  (chain_data[6]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  sft_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid[7]),
    .win_data        (east_window),
    .win_credit      (win_credit[7]),
    .tpl_rd          (tpl_rd[7]),
    .tpl_addr        (tpl_addr[7]),
    .tpl_data        (tpl_data[7]),
    .cfg_amp_gain    (cfg_amp_gain),
    .cfg_pos_gain    (cfg_pos_gain),
    .chain_in_valid  (1'b0),
    .chain_in_data   ('0),
    .chain_out_valid (chain_valid[7]),
    .chain_out_data  (chain_data[7]),
    .scan_in         (4'b0),
    .scan_out        ()
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
