// ============================================================================
// sft_template_store.sv : template SRAM copies and access multiplexer
// ============================================================================

module sft_template_store
  import sft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Tile side
  input  logic [TILES-1:0]        tile_rd,
  input  logic [TILES-1:0][7:0]   tile_addr,
  output logic [TILES-1:0][63:0]  tile_data,

  // APB side
  input  logic                    apb_select,
  input  logic [TILES-1:0]        apb_ce,
  input  logic                    apb_we,
  input  logic [7:0]              apb_addr,
  input  logic [63:0]             apb_wdata
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // --------------------------------------------------------------------------
  // Access multiplexer
  // --------------------------------------------------------------------------

  logic [TILES-1:0]       sram_ce;
  logic [TILES-1:0][7:0]  sram_addr;
  logic                   sram_we;

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      sram_ce[i]   = apb_select ? apb_ce[i] : tile_rd[i];
      sram_addr[i] = apb_select ? apb_addr  : tile_addr[i];
    end
  end

  assign sram_we = apb_select & apb_we;

  // --------------------------------------------------------------------------
  // Template copies
  // --------------------------------------------------------------------------

  sft_sram_256x64 u_tpl0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr[0]),
    .wdata (apb_wdata),
    .rdata (tile_data[0])
  );

  sft_sram_256x64 u_tpl1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr[1]),
    .wdata (apb_wdata),
    .rdata (tile_data[1])
  );

  sft_sram_256x64 u_tpl2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we),
    .addr  (sram_addr[2]),
    .wdata (apb_wdata),
    .rdata (tile_data[2])
  );

  sft_sram_256x64 u_tpl3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we),
    .addr  (sram_addr[3]),
    .wdata (apb_wdata),
    .rdata (tile_data[3])
  );

  sft_sram_256x64 u_tpl4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we),
    .addr  (sram_addr[4]),
    .wdata (apb_wdata),
    .rdata (tile_data[4])
  );

  sft_sram_256x64 u_tpl5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we),
    .addr  (sram_addr[5]),
    .wdata (apb_wdata),
    .rdata (tile_data[5])
  );

  sft_sram_256x64 u_tpl6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we),
    .addr  (sram_addr[6]),
    .wdata (apb_wdata),
    .rdata (tile_data[6])
  );

  sft_sram_256x64 u_tpl7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we),
    .addr  (sram_addr[7]),
    .wdata (apb_wdata),
    .rdata (tile_data[7])
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A tile never reads while the copies are switched to APB
  a_no_tile_read: assert property (
    @(posedge clk) disable iff (!checks_armed)
    apb_select |-> (tile_rd == '0)
  );

endmodule
