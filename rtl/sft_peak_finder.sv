// ============================================================================
// sft_peak_finder.sv : strip buffers, seed search and window stream
// ============================================================================

module sft_peak_finder
  import sft_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Strip stream
  input  logic          strip_valid,
  output logic          strip_ready,
  input  logic [127:0]  strip_data,
  input  logic          strip_last,

  // Run control and configuration
  input  logic          rx_enable,
  input  logic          rx_resync,
  input  logic [15:0]   threshold,

  // Collector banks
  input  logic [1:0]    bank_free,
  output logic          scan_start,
  output logic          scan_tag,

  // Item stream to the dispatcher
  output logic          item_valid,
  input  logic          item_ready,
  output logic          item_is_end,
  output window_t       item_window,
  output plane_end_t    item_end,

  // Counters and state
  output logic [31:0]   planes_received,
  output logic [31:0]   frame_errors,
  output logic          idle
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  logic                write_valid;
  logic                write_buffer;
  logic [7:0]          write_address;
  logic [127:0]        write_data;

  logic                read_enable;
  logic                read_buffer;
  logic [7:0]          read_address;
  logic [1:0][127:0]   read_data;

  logic [1:0]          buffer_ready;
  logic [1:0][7:0]     buffer_last;
  logic [1:0]          buffer_error;
  logic                scan_done;
  logic                done_buffer;
  logic                receive_idle;
  logic                scan_idle;

  logic [1:0]          buffer_write;
  logic [1:0]          buffer_read;
  logic [1:0]          buffer_enable;
  logic [1:0][7:0]     buffer_address;

  // --------------------------------------------------------------------------
  // Receiver
  // --------------------------------------------------------------------------

  sft_peak_receive u_receive (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .strip_valid     (strip_valid),
    .strip_ready     (strip_ready),
    .strip_data      (strip_data),
    .strip_last      (strip_last),
    .rx_enable       (rx_enable),
    .rx_resync       (rx_resync),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_address   (write_address),
    .write_data      (write_data),
    .scan_start      (scan_start),
    .scan_tag        (scan_tag),
    .scan_done       (scan_done),
    .done_buffer     (done_buffer),
    .buffer_ready    (buffer_ready),
    .buffer_last     (buffer_last),
    .buffer_error    (buffer_error),
    .planes_received (planes_received),
    .frame_errors    (frame_errors),
    .receive_idle    (receive_idle)
  );

  // --------------------------------------------------------------------------
  // Strip buffers
  // --------------------------------------------------------------------------

  // A buffer is written while its plane arrives and read only once complete
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_write[b]   = write_valid & (write_buffer == 1'(b));
      buffer_read[b]    = read_enable & (read_buffer == 1'(b));
      buffer_enable[b]  = buffer_write[b] | buffer_read[b];
      buffer_address[b] = buffer_write[b] ? write_address : read_address;
    end
  end

  sft_sram_256x128 u_strip_buf0 (
    .clk   (clk),
    .ce    (buffer_enable[0]),
    .we    (buffer_write[0]),
    .addr  (buffer_address[0]),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  sft_sram_256x128 u_strip_buf1 (
    .clk   (clk),
    .ce    (buffer_enable[1]),
    .we    (buffer_write[1]),
    .addr  (buffer_address[1]),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  sft_peak_scan u_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .threshold    (threshold),
    .bank_free    (bank_free),
    .buffer_ready (buffer_ready),
    .buffer_last  (buffer_last),
    .buffer_error (buffer_error),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_data    (read_data),
    .scan_start   (scan_start),
    .scan_tag     (scan_tag),
    .scan_done    (scan_done),
    .done_buffer  (done_buffer),
    .item_valid   (item_valid),
    .item_ready   (item_ready),
    .item_is_end  (item_is_end),
    .item_window  (item_window),
    .item_end     (item_end),
    .scan_idle    (scan_idle)
  );

  assign idle = receive_idle & scan_idle;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  strip_ready_in_reset : assert property (
    @(posedge clk) disable iff (!checks_armed) !(strip_ready === 1'b1 && rst_n !== 1'b1)
  );

  buffer_port_conflict : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (buffer_write & buffer_read) == '0
  );

endmodule
