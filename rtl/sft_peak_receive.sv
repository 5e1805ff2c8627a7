// ============================================================================
// sft_peak_receive.sv : plane framing and strip buffer writes
// ============================================================================

module sft_peak_receive
  import sft_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Strip stream
  input  logic               strip_valid,
  output logic               strip_ready,
  input  logic [127:0]       strip_data,
  input  logic               strip_last,
  input  logic               rx_enable,
  input  logic               rx_resync,

  // Buffer write port
  output logic               write_valid,
  output logic               write_buffer,
  output logic [7:0]         write_address,
  output logic [127:0]       write_data,

  // Buffer state
  input  logic               scan_start,
  input  logic               scan_tag,
  input  logic               scan_done,
  input  logic               done_buffer,
  output logic [1:0]         buffer_ready,
  output logic [1:0][7:0]    buffer_last,
  output logic [1:0]         buffer_error,

  // Counters and state
  output logic [31:0]        planes_received,
  output logic [31:0]        frame_errors,
  output logic               receive_idle
);

  localparam logic [7:0] FINAL_BEAT = 8'(BEATS - 1);

  logic        receiving;
  logic        dropping;
  logic [7:0]  beat;
  logic        rx_buffer;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_kept;
  logic        ready_free;

  logic        drop_beat;
  logic        take;
  logic        take_beat;
  logic        final_beat;
  logic        plane_start;
  logic        plane_close;
  logic        free_next;

  logic        write_clk;
  logic        write_close;
  logic        write_error;
  logic        plane_done;

  // --------------------------------------------------------------------------
  // Port handshake
  // --------------------------------------------------------------------------

  // A free buffer for the next plane is registered ahead, so that the port
  // keeps most of its output budget.
  assign strip_ready = rst_n & (receiving | dropping | (rx_enable & ready_free));

  // A resync pulse drops the beat of its own cycle as well
  assign drop_beat   = dropping | rx_resync;
  assign take        = strip_valid & strip_ready;
  assign take_beat   = take & ~drop_beat;
  assign final_beat  = beat == FINAL_BEAT;
  assign plane_start = take_beat & ~receiving;
  assign plane_close = take_beat & (strip_last | final_beat);

  // Free buffer for the next cycle
  for (genvar b = 0; b < 2; b++) begin : g_kept
    assign buffer_kept[b] = buffer_busy[b] & ~(scan_done & (done_buffer == 1'(b)));
  end

  assign free_next = plane_close ? ~buffer_kept[~rx_buffer] : ~buffer_kept[rx_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_free <= 1'b0;
    end else begin
      ready_free <= free_next;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      dropping  <= 1'b0;
      beat      <= '0;
      rx_buffer <= 1'b0;
    end else begin
      if (take_beat) begin
        receiving <= ~plane_close;
        beat      <= plane_close ? '0 : beat + 8'd1;
      end

      if (plane_close) begin
        rx_buffer <= ~rx_buffer;
      end

      // Drop up to the next strip_last after a resync or an overlong plane
      if (take && drop_beat) begin
        dropping <= ~strip_last;
      end else if (rx_resync || (plane_close && !strip_last)) begin
        dropping <= 1'b1;
      end
    end
  end

  // Buffer occupied from the first beat until the scan's end item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_busy[b] <= buffer_kept[b] | (plane_start & (rx_buffer == 1'(b)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  sft_clock_gate u_write_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take_beat),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data    <= strip_data;
    write_address <= beat;
    write_buffer  <= rx_buffer;
    write_close   <= strip_last | final_beat;
    write_error   <= ~(strip_last & final_beat);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Complete planes
  // --------------------------------------------------------------------------

  // The scan may read a buffer only after its last beat is written
  assign plane_done = write_valid & write_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ready    <= '0;
      planes_received <= '0;
      frame_errors    <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (plane_done && write_buffer == 1'(b)) begin
          buffer_ready[b] <= 1'b1;
        end else if (scan_start && scan_tag == 1'(b)) begin
          buffer_ready[b] <= 1'b0;
        end
      end

      if (plane_done) begin
        planes_received <= planes_received + 32'd1;
      end
      if (plane_done && write_error) begin
        frame_errors <= frame_errors + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plane_done) begin
      buffer_last[write_buffer]  <= write_address;
      buffer_error[write_buffer] <= write_error;
    end
  end

  assign receive_idle = ~receiving & ~dropping & (buffer_busy == '0);

endmodule
