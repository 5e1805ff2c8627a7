// ============================================================================
// sft_apb_regs.sv : APB3 register file on pclk
// ============================================================================

module sft_apb_regs (
  input  logic         pclk,
  input  logic         presetn,

  // APB3 slave
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Run control and configuration
  output logic         run,
  output logic         pclk_alive,
  output logic [15:0]  threshold,
  output logic [7:0]   amp_gain,
  output logic [7:0]   pos_gain,
  output logic [7:0]   tpl_address,
  output logic [2:0]   tpl_copy,
  output logic         tpl_all,
  output logic [63:0]  tpl_word,

  // Status of the clk domain
  input  logic         clk_alive,
  input  logic         clk_active,
  input  logic         clk_idle,

  // Handshake with the clk domain
  output logic         req,
  output logic         req_template,
  output logic [1:0]   req_counter,
  output logic         req_write,
  output logic         req_read,
  input  logic         ack,
  input  logic         ack_error,
  input  logic [63:0]  ack_data
);

  // Assertions armed after a held reset
  logic checks_armed;

  sft_check_arm u_check_arm (
    .clk   (pclk),
    .rst_n (presetn),
    .armed (checks_armed)
  );

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h008;
  localparam logic [11:0] ADDR_GAIN         = 12'h00C;
  localparam logic [11:0] ADDR_TPL_ADDR     = 12'h010;
  localparam logic [11:0] ADDR_TPL_DATA0    = 12'h014;
  localparam logic [11:0] ADDR_TPL_DATA1    = 12'h018;
  localparam logic [11:0] ADDR_TPL_CMD      = 12'h01C;
  localparam logic [11:0] ADDR_PLANES       = 12'h020;
  localparam logic [11:0] ADDR_WINDOWS      = 12'h024;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h028;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic alive_sync;
  logic active_sync;
  logic idle_sync;
  logic fit_reset;

  // Acknowledge data and error are held while ack is high, so they are read
  // without synchronizers.
  sft_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sft_sync #(
    .WIDTH (3)
  ) u_sync_status (
    .clk (pclk),
    .d   ({clk_alive, clk_active, clk_idle}),
    .q   ({alive_sync, active_sync, idle_sync})
  );

  assign fit_reset = ~alive_sync;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic access;
  logic hit_ctrl;
  logic hit_status;
  logic hit_threshold;
  logic hit_gain;
  logic hit_tpl_addr;
  logic hit_tpl_data0;
  logic hit_tpl_data1;
  logic hit_tpl_cmd;
  logic hit_counter;
  logic hit_config;
  logic hit_map;

  assign access        = psel & penable;
  assign hit_ctrl      = (paddr == ADDR_CTRL);
  assign hit_status    = (paddr == ADDR_STATUS);
  assign hit_threshold = (paddr == ADDR_THRESHOLD);
  assign hit_gain      = (paddr == ADDR_GAIN);
  assign hit_tpl_addr  = (paddr == ADDR_TPL_ADDR);
  assign hit_tpl_data0 = (paddr == ADDR_TPL_DATA0);
  assign hit_tpl_data1 = (paddr == ADDR_TPL_DATA1);
  assign hit_tpl_cmd   = (paddr == ADDR_TPL_CMD);
  assign hit_counter   = (paddr == ADDR_PLANES) | (paddr == ADDR_WINDOWS) | (paddr == ADDR_FRAME_ERRORS);

  assign hit_config = hit_threshold | hit_gain | hit_tpl_addr | hit_tpl_data0 | hit_tpl_data1 | hit_tpl_cmd;
  assign hit_map    = hit_ctrl | hit_status | hit_config | hit_counter;

  // --------------------------------------------------------------------------
  // Access rules
  // --------------------------------------------------------------------------

  logic config_open;
  logic refused;
  logic needs_clk;
  logic remote;
  logic done;
  logic write;
  logic launch;

  // The local run bit covers the cycles before STATUS shows a new run
  assign config_open = ~run & ~active_sync & idle_sync & ~fit_reset;

  assign refused   = ~hit_map | (pwrite & (hit_status | hit_counter)) | (pwrite & hit_config & ~config_open);
  assign needs_clk = (pwrite & hit_tpl_cmd) | (~pwrite & hit_counter);
  assign remote    = needs_clk & ~refused;

  assign pready  = presetn & access & (~remote | fit_reset | (req & ack_sync));
  assign pslverr = pready & (refused | (remote & (fit_reset | ack_error)));
  assign done    = pready & ~pslverr;
  assign write   = done & pwrite;

  // A new request waits until the previous acknowledge has fallen
  assign launch = access & remote & ~fit_reset & ~req & ~ack_sync;

  // --------------------------------------------------------------------------
  // Request to the clk domain
  // --------------------------------------------------------------------------

  logic req_next;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (req & (ack_sync | fit_reset)) begin
      req <= 1'b0;
    end
  end

  // Operation, held while the request is high
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_template <= hit_tpl_cmd;
      req_counter  <= paddr[3:2];
      req_write    <= pwdata[0];
      req_read     <= pwdata[1];
      req_next     <= pwdata[2];
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pclk_alive  <= 1'b0;
      run         <= 1'b0;
      threshold   <= '0;
      amp_gain    <= '0;
      pos_gain    <= '0;
      tpl_address <= '0;
      tpl_copy    <= '0;
      tpl_all     <= 1'b0;
      tpl_word    <= '0;
    end else begin
      pclk_alive <= 1'b1;

      if (write & hit_ctrl) begin
        run <= pwdata[0];
      end

      if (write & hit_threshold) begin
        threshold <= pwdata[15:0];
      end

      if (write & hit_gain) begin
        amp_gain <= pwdata[7:0];
        pos_gain <= pwdata[15:8];
      end

      // Word address, or its increment after a command
      if (write & hit_tpl_addr) begin
        tpl_address <= pwdata[7:0];
        tpl_copy    <= pwdata[10:8];
        tpl_all     <= pwdata[16];
      end else if (write & hit_tpl_cmd & req_next) begin
        tpl_address <= tpl_address + 8'd1;
      end

      // Template word, or the word read back
      if (write & hit_tpl_data0) begin
        tpl_word[31:0] <= pwdata;
      end

      if (write & hit_tpl_data1) begin
        tpl_word[63:32] <= pwdata;
      end

      if (write & hit_tpl_cmd & req_read) begin
        tpl_word <= ack_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = run;
    end
    if (hit_status) begin
      read_value[2:0] = {fit_reset, idle_sync, active_sync};
    end
    if (hit_threshold) begin
      read_value[15:0] = threshold;
    end
    if (hit_gain) begin
      read_value[15:0] = {pos_gain, amp_gain};
    end
    if (hit_tpl_addr) begin
      read_value[7:0]  = tpl_address;
      read_value[10:8] = tpl_copy;
      read_value[16]   = tpl_all;
    end
    if (hit_tpl_data0) begin
      read_value = tpl_word[31:0];
    end
    if (hit_tpl_data1) begin
      read_value = tpl_word[63:32];
    end
    if (hit_counter) begin
      read_value = ack_data[31:0];
    end
  end

  // Zero outside a completed access, and on a refused read
  assign prdata = done ? read_value : '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // No transfer ends while the register file is in reset
  a_ready_in_reset: assert property (
    @(posedge pclk) disable iff (!checks_armed)
    (presetn !== 1'b1) |-> (pready !== 1'b1)
  );

  // An access that needs the clk domain is refused while it is in reset
  a_refused_in_fit_reset: assert property (
    @(posedge pclk) disable iff (presetn !== 1'b1 || !checks_armed)
    (pready && needs_clk && fit_reset) |-> pslverr
  );

endmodule
