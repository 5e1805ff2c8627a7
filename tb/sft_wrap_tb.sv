// ============================================================================
// sft_wrap_tb.sv : wrap of the sequence number and counters
// ============================================================================

module sft_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sft_tb_pkg::REG_CTRL, sft_tb_pkg::REG_STATUS, sft_tb_pkg::REG_TPL_ADDR, sft_tb_pkg::REG_TPL_CMD,
         sft_tb_pkg::REG_PLANES, sft_tb_pkg::REG_WINDOWS, sft_tb_pkg::REG_FRAME_ERRORS,
         sft_tb_pkg::CMD_WRITE, sft_tb_pkg::CMD_NEXT, sft_tb_pkg::TPL_ALL;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic          clk         = 1'b0;
  logic          rst_n       = 1'b0;
  logic          pclk        = 1'b0;
  logic          presetn     = 1'b0;

  logic          strip_valid = 1'b0;
  logic          strip_ready;
  logic [127:0]  strip_data  = '0;
  logic          strip_last  = 1'b0;

  logic          psel        = 1'b0;
  logic          penable     = 1'b0;
  logic          pwrite      = 1'b0;
  logic [11:0]   paddr       = '0;
  logic [31:0]   pwdata      = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;

  logic          res_valid;
  logic          res_ready   = 1'b1;
  logic [63:0]   res_data;
  logic          res_last;

  logic          test_mode   = 1'b0;
  logic          scan_en     = 1'b0;
  logic [12:0]   scan_in     = '0;
  logic [12:0]   scan_out;

  sft_top dut (.*);

  // ==========================================================================
  // Clocks and failures
  // ==========================================================================

  localparam int   CLK_PS      = 889;
  localparam real  PCLK_NS     = 10.0;
  localparam real  RESET_NS    = 100.0;
  localparam real  WATCHDOG_NS = 100_000.0;

  initial begin : clk_source
    forever begin
      #(CLK_PS / 2 * 1ps);
      clk = 1'b1;
      #((CLK_PS - CLK_PS / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin : pclk_source
    #3.217ns;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  int     failures = 0;
  string  step     = "start";

  function automatic void fail(string message);
    failures++;
    $display("WRAP FAIL %t  %s", $realtime, message);
    if (failures >= 10) begin
      $display("WRAP FAIL stopped after %0d failures", failures);
      $error("wrap testbench stopped");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (failures == 0) begin
      $display("WRAP PASS");
    end else begin
      $display("WRAP FAIL %0d failures", failures);
      $error("wrap testbench failed");
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired in step '%s'", step));
    finish_bench();
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Driven on the falling edge of pclk and sampled a quarter period later,
  // away from the rising edges at which the register file moves
  localparam int  APB_WAIT_LIMIT = 64;

  task automatic apb_access(input  logic         write,
                            input  logic [11:0]  address,
                            input  logic [31:0]  value,
                            output logic [31:0]  data,
                            output logic         refused);
    int  cycles;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = value;
    @(negedge pclk);
    penable = 1'b1;
    cycles  = 0;
    #(PCLK_NS / 4.0);
    while (pready !== 1'b1) begin
      cycles++;
      if (cycles > APB_WAIT_LIMIT) begin
        fail($sformatf("access to 0x%03h waited %0d cycles", address, cycles));
        break;
      end
      @(negedge pclk);
      #(PCLK_NS / 4.0);
    end
    data    = prdata;
    refused = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0]  data;
    logic         refused;
    apb_access(1'b1, address, value, data, refused);
    if (refused !== 1'b0) begin
      fail($sformatf("write to 0x%03h refused in step '%s'", address, step));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic  refused;
    apb_access(1'b0, address, '0, data, refused);
    if (refused !== 1'b0) begin
      fail($sformatf("read of 0x%03h refused in step '%s'", address, step));
    end
  endtask

  task automatic wait_status(logic [31:0] expected, string when);
    logic [31:0]  status;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(REG_STATUS, status);
      if (status[2:0] === expected[2:0]) begin
        return;
      end
    end
    fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", status, when, expected));
  endtask

  // ==========================================================================
  // Planes and results
  // ==========================================================================

  // One beat with strip_last, so every plane carries a framing error, and
  // two seeds five strips apart, so every plane has two single windows
  localparam logic [127:0]  PLANE_BEAT      = {16'd0, 16'd700, 16'd0, 16'd0, 16'd0, 16'd0, 16'd500, 16'd0};
  localparam int            PLANE_WINDOWS   = 2;
  localparam int            PLANE_CLUSTERS  = 2;

  int           beats_queued = 0;
  int           beats_taken  = 0;
  int           planes_done  = 0;
  bit           header_next  = 1'b1;
  logic [15:0]  next_sequence;

  always @(posedge clk) begin : strip_source
    if (strip_valid === 1'b1 && strip_ready === 1'b1) begin
      beats_taken++;
    end
    strip_valid <= beats_taken < beats_queued;
    strip_data  <= PLANE_BEAT;
    strip_last  <= 1'b1;
  end

  always @(posedge clk) begin : result_sink
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (header_next) begin
        if (res_data[15:0] !== next_sequence || res_data[26:16] !== 11'(PLANE_WINDOWS)
            || res_data[31:27] !== 5'(PLANE_CLUSTERS) || res_data[32] !== 1'b1 || res_data[63:33] !== '0) begin
          fail($sformatf("header %h, expected sequence 0x%04h with %0d windows and a framing error",
                         res_data, next_sequence, PLANE_WINDOWS));
        end
        next_sequence++;
      end
      header_next = res_last === 1'b1;
      if (res_last === 1'b1) begin
        planes_done++;
      end
    end
  end

  task automatic send_plane();
    int  target;
    int  waited;
    target = planes_done + 1;
    beats_queued++;
    waited = 0;
    while (planes_done < target) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("plane %0d not sent after %0d cycles", target, waited));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Counter presets
  // ==========================================================================

  // The counters are written directly while no plane is in flight, on a
  // falling clk edge. Both copies of the sequence number stay even, so the
  // strip buffers, banks and tags keep their order from reset.
  task automatic preset_counters(logic [31:0] planes, logic [31:0] windows, logic [31:0] frame_errors);
    @(negedge clk);
    dut.u_peak_finder.u_receive.planes_received = planes;
    dut.u_peak_finder.u_receive.frame_errors    = frame_errors;
    dut.u_dispatcher.windows_sent               = windows;
  endtask

  task automatic preset_sequence(logic [15:0] sequence_number);
    @(negedge clk);
    dut.u_peak_finder.u_scan.plane_sequence = sequence_number;
    dut.u_collector.send_sequence           = sequence_number;
    next_sequence                           = sequence_number;
  endtask

  task automatic check_counter(logic [11:0] address, string name, logic [31:0] expected);
    logic [31:0]  value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", name, value, step, expected));
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  localparam logic [15:0]  SEQUENCE_START = 16'hFFFC;
  localparam int           WRAP_PLANES    = 6;
  localparam int           SWEEP_CYCLES   = 96;

  logic [31:0]  planes_start;
  logic [31:0]  windows_start;
  logic [31:0]  errors_start;
  int           seen_before [3] = '{0, 0, 0};
  int           seen_after  [3] = '{0, 0, 0};

  // A counter read started at a swept offset before the plane that wraps
  // the counter. Every value must be one that the counter held.
  task automatic sweep_iteration(int offset, int counter);
    logic [11:0]  address;
    logic [31:0]  start_value;
    logic [31:0]  value;
    logic [31:0]  last_value;
    string        name;
    int           target;

    case (counter)
      0:       begin address = REG_PLANES;       name = "PLANES";       start_value = 32'hFFFF_FFFF; end
      1:       begin address = REG_WINDOWS;      name = "WINDOWS";      start_value = 32'hFFFF_FFFE; end
      default: begin address = REG_FRAME_ERRORS; name = "FRAME_ERRORS"; start_value = 32'hFFFF_FFFF; end
    endcase
    last_value = start_value + (counter == 1 ? 32'(PLANE_WINDOWS) : 32'd1);
    preset_counters(32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hFFFF_FFFF);

    target = planes_done + 1;
    fork
      read_register(address, value);
      begin
        repeat (offset) @(posedge clk);
        beats_queued++;
      end
    join
    while (planes_done < target) begin
      @(posedge clk);
    end

    if (value == start_value) begin
      seen_before[counter]++;
    end else if (value == last_value) begin
      seen_after[counter]++;
    end else if (!(counter == 1 && value == 32'hFFFF_FFFF)) begin
      fail($sformatf("%s read during its wrap returned 0x%08h with the beat offered %0d cycles into the read",
                     name, value, offset));
    end
    check_counter(address, name, last_value);
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 12);

    step = "resets";
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(3 * PCLK_NS);
    wait_status(32'h2, "after the resets");

    // Zero template in every copy, so the fits are exact
    step = "template";
    write_register(REG_TPL_ADDR, TPL_ALL);
    for (int address = 0; address < 256; address++) begin
      write_register(REG_TPL_CMD, CMD_WRITE | CMD_NEXT);
    end

    // Planes across the wrap of the sequence number and of the counters
    step          = "planes across the wrap";
    planes_start  = 32'hFFFF_FFFE - 32'(WRAP_PLANES / 2);
    windows_start = 32'hFFFF_FFFF - 32'(PLANE_WINDOWS * WRAP_PLANES / 2);
    errors_start  = 32'hFFFF_FFFD;
    preset_counters(planes_start, windows_start, errors_start);
    preset_sequence(SEQUENCE_START);
    write_register(REG_CTRL, 32'h1);
    for (int plane = 1; plane <= WRAP_PLANES; plane++) begin
      send_plane();
      step = $sformatf("after plane %0d across the wrap", plane);
      check_counter(REG_PLANES, "PLANES", planes_start + 32'(plane));
      check_counter(REG_WINDOWS, "WINDOWS", windows_start + 32'(PLANE_WINDOWS * plane));
      check_counter(REG_FRAME_ERRORS, "FRAME_ERRORS", errors_start + 32'(plane));
    end
    if (next_sequence != SEQUENCE_START + 16'(WRAP_PLANES)) begin
      fail($sformatf("%0d headers seen across the sequence wrap, expected %0d",
                     16'(next_sequence - SEQUENCE_START), WRAP_PLANES));
    end

    // Reads swept across the increment that wraps each counter
    step = "reads during the wrap";
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      sweep_iteration(offset, offset % 3);
    end
    $display("reads during the wrap: PLANES %0d before and %0d after, WINDOWS %0d and %0d, FRAME_ERRORS %0d and %0d",
             seen_before[0], seen_after[0], seen_before[1], seen_after[1], seen_before[2], seen_after[2]);
    for (int counter = 0; counter < 3; counter++) begin
      if (seen_before[counter] == 0 || seen_after[counter] == 0) begin
        fail($sformatf("the sweep of counter %0d did not cross its wrap", counter));
      end
    end

    step = "end";
    write_register(REG_CTRL, 32'h0);
    wait_status(32'h2, "after run is cleared");
    $display("planes sent: %0d, last sequence number 0x%04h", planes_done, 16'(next_sequence - 1));
    finish_bench();
  end

endmodule
