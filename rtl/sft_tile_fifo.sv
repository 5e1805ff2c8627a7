// ============================================================================
// sft_tile_fifo.sv : clock-gated FIFO of the fit tile
// ============================================================================

module sft_tile_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // DEPTH must be a power of two, because the indices wrap by themselves
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS-1:0]      write_index_q;
  logic [INDEX_BITS-1:0]      read_index_q;
  logic [$clog2(DEPTH+1)-1:0] count_q;
  logic [WIDTH-1:0]           entry [DEPTH];

  // Indices and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Entries, each on its own gated clock
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    sft_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (push && write_index_q == INDEX_BITS'(index)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[index] = entry_q;
  end

  assign head  = entry[read_index_q];
  assign empty = count_q == '0;
  assign count = count_q;

  // Overflow and underflow
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !push || pop || int'(count_q) < DEPTH);

  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !pop || !empty);

endmodule
