// ============================================================================
// sft_tb.sv : self-checking top-level testbench of sft_top
// ============================================================================

module sft_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sft_tb_pkg::*;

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
  // Clocks
  // ==========================================================================

  localparam real  PCLK_PERIOD_NS = 10.0;
  localparam real  PCLK_PHASE_NS  = 3.217;
  localparam real  RESET_NS       = 100.0;

  function automatic real period_argument();
    real  period_ns;
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction

  real  clk_period_ns = period_argument();

  initial begin : clk_source
    int  period_ps;
    period_ps = int'(clk_period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // The offset keeps pclk edges away from the clk edges of the first cycles
  initial begin : pclk_source
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string   test_name = "";
  string   step      = "start";
  bit      armed     = 1'b0;
  bit      run_set   = 1'b0;
  longint  cycle     = 0;

  // Run bit of the register file, which presetn clears at the next pclk
  // edge, and the one plane that the fit domain may start after it falls
  localparam longint  RUN_SEEN_CYCLES = 8;

  bit      run_register   = 1'b0;
  longint  run_fall_cycle = -1;
  bit      late_start     = 1'b0;

  // Fit domain settled out of reset, after the units' two extra stages
  int      fit_up_edges = 0;
  bit      fit_up       = 1'b0;
  int      apb_up_edges = 0;
  bit      apb_up       = 1'b0;
  bit      fit_reset_seen = 1'b0;

  // Strip source, held after hold_beat beats of queued plane hold_span
  localparam int  NO_HOLD = -1000;

  int      source_planes [$];
  int      planes_queued  = 0;
  int      source_index   = 0;
  int      span_end       = 0;
  int      span_ordinal   = -1;
  int      span_taken     = 0;
  int      hold_span      = NO_HOLD;
  int      hold_beat      = 0;
  int      gap_percent    = 0;
  bit      offering       = 1'b0;
  bit      restart_source = 1'b0;
  bit      random_inputs  = 1'b0;
  longint  first_beat_cycle = -1;
  longint  run_set_cycle    = -1;

  // Result sink
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_HOLD} sink_mode_t;
  sink_mode_t  sink_mode    = SINK_READY;
  int          sink_cycles  = 0;
  bit          sink_ready   = 1'b1;

  // Expected results
  typedef struct packed {
    logic [31:0]  plane;
    logic [15:0]  sequence_number;
  } expected_plane_t;

  expected_plane_t  expected_planes [$];
  logic [15:0]      next_sequence          = '0;
  int               word_index             = 0;
  bit               drop_to_last           = 1'b0;
  bit               plane_open             = 1'b0;
  bit               cut_plane              = 1'b0;
  int               planes_since_reset     = 0;
  int               windows_since_reset    = 0;
  int               frame_errors_since_reset = 0;
  int               planes_checked         = 0;
  longint           plane_done_cycle [$];
  int               plane_done_windows [$];

  // ==========================================================================
  // Test cases
  // ==========================================================================

  localparam int  MAX_CASES  = 2;
  localparam int  MAX_BEATS  = 16384;
  localparam int  MAX_WORDS  = 8192;
  localparam int  MAX_PLANES = 1024;

  // The top bit of every entry is set before loading, and stays set where
  // a file is shorter than its sizes.hex promises.
  logic [129:0]  beat_mem     [MAX_BEATS];
  logic [65:0]   result_mem   [MAX_WORDS];
  logic [64:0]   template_mem [MAX_CASES * 256];
  logic [16:0]   config_mem   [MAX_CASES * 3];
  logic [32:0]   sizes_mem    [MAX_CASES * 2];

  int            case_count = 0;
  string         case_name        [MAX_CASES];
  int            case_beat_base   [MAX_CASES];
  int            case_beat_count  [MAX_CASES];
  int            case_word_base   [MAX_CASES];
  int            case_plane_base  [MAX_CASES];
  int            case_plane_count [MAX_CASES];
  logic [15:0]   case_threshold   [MAX_CASES];
  logic [15:0]   case_gain        [MAX_CASES];

  string         case_files [5] = '{"config.hex", "template.hex", "beats.hex", "results.hex", "sizes.hex"};

  int            total_beats  = 0;
  int            total_words  = 0;
  int            total_planes = 0;

  // Plane of each beat, -1 for a beat after beat 255 that framing drops
  int            plane_of_beat     [MAX_BEATS];
  bit            beat_opens_plane  [MAX_BEATS];

  int            plane_first_beat  [MAX_PLANES];
  int            plane_span_end    [MAX_PLANES];
  int            plane_word_base   [MAX_PLANES];
  int            plane_word_count  [MAX_PLANES];
  int            plane_windows     [MAX_PLANES];
  bit            plane_frame_error [MAX_PLANES];

  function automatic bit file_readable(string path);
    int  handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string  folder;
    int     slot;
    int     beats;
    int     words;

    slot   = case_count;
    folder = {"tests/cases/", name, "/"};
    step   = {"loading case ", name};

    // Files present
    foreach (case_files[index]) begin
      if (!file_readable({folder, case_files[index]})) begin
        fail({"cannot read ", folder, case_files[index]});
        finish_bench();
      end
    end

    // Sizes
    for (int index = 0; index < 2; index++) begin
      sizes_mem[slot * 2 + index] = {1'b1, 32'h0};
    end
    $readmemh({folder, "sizes.hex"}, sizes_mem, slot * 2, slot * 2 + 1);
    if (sizes_mem[slot * 2][32] || sizes_mem[slot * 2 + 1][32]) begin
      fail({folder, "sizes.hex holds fewer than two lines"});
      finish_bench();
    end
    beats = int'(sizes_mem[slot * 2][31:0]);
    words = int'(sizes_mem[slot * 2 + 1][31:0]);
    if (beats < 1 || total_beats + beats > MAX_BEATS || words < 1 || total_words + words > MAX_WORDS) begin
      fail($sformatf("%ssizes.hex gives %0d beats and %0d words, beyond the bench's room", folder, beats, words));
      finish_bench();
    end

    // Configuration and template
    for (int index = 0; index < 3; index++) begin
      config_mem[slot * 3 + index] = {1'b1, 16'h0};
    end
    for (int index = 0; index < 256; index++) begin
      template_mem[slot * 256 + index] = {1'b1, 64'h0};
    end
    $readmemh({folder, "config.hex"}, config_mem, slot * 3, slot * 3 + 2);
    $readmemh({folder, "template.hex"}, template_mem, slot * 256, slot * 256 + 255);

    // Beats and results
    for (int index = total_beats; index < total_beats + beats; index++) begin
      beat_mem[index] = {1'b1, 129'h0};
    end
    for (int index = total_words; index < total_words + words; index++) begin
      result_mem[index] = {1'b1, 65'h0};
    end
    $readmemh({folder, "beats.hex"}, beat_mem, total_beats, total_beats + beats - 1);
    $readmemh({folder, "results.hex"}, result_mem, total_words, total_words + words - 1);

    if (config_mem[slot * 3][16] || config_mem[slot * 3 + 1][16] || config_mem[slot * 3 + 2][16]) begin
      fail({folder, "config.hex holds fewer than three lines"});
    end
    if (config_mem[slot * 3 + 1][15:8] != 0 || config_mem[slot * 3 + 2][15:8] != 0) begin
      fail({folder, "config.hex has a gain wider than 8 bits"});
    end
    for (int index = 0; index < 256; index++) begin
      if (template_mem[slot * 256 + index][64]) begin
        fail($sformatf("%stemplate.hex ends before word %0d", folder, index));
        break;
      end
    end
    for (int index = total_beats; index < total_beats + beats; index++) begin
      if (beat_mem[index][129] || beat_mem[index][128:0] === 'x) begin
        fail($sformatf("%sbeats.hex ends before beat %0d", folder, index - total_beats));
        break;
      end
    end
    for (int index = total_words; index < total_words + words; index++) begin
      if (result_mem[index][65]) begin
        fail($sformatf("%sresults.hex ends before word %0d", folder, index - total_words));
        break;
      end
    end
    if (failures != 0) begin
      finish_bench();
    end

    case_name[slot]        = name;
    case_threshold[slot]   = config_mem[slot * 3][15:0];
    case_gain[slot]        = {config_mem[slot * 3 + 2][7:0], config_mem[slot * 3 + 1][7:0]};
    case_beat_base[slot]   = total_beats;
    case_beat_count[slot]  = beats;
    case_word_base[slot]   = total_words;
    case_plane_base[slot]  = total_planes;
    total_beats           += beats;
    total_words           += words;
    case_count++;

    frame_case(slot);
    split_results(slot);
    if (failures != 0) begin
      finish_bench();
    end
    $display("case %s: %0d beats, %0d planes, %0d result words, threshold %0d, gain 0x%04h",
             name, beats, case_plane_count[slot], words, case_threshold[slot], case_gain[slot]);
  endtask

  // Planes as the framing rules of the strip input cut the beats
  function automatic void frame_case(int slot);
    int  plane;
    int  beat_in_plane;
    bit  dropping;
    bit  last;

    plane         = case_plane_base[slot];
    beat_in_plane = 0;
    dropping      = 1'b0;
    for (int index = case_beat_base[slot]; index < case_beat_base[slot] + case_beat_count[slot]; index++) begin
      last                    = beat_mem[index][128];
      beat_opens_plane[index] = 1'b0;
      if (dropping) begin
        plane_of_beat[index] = -1;
        if (last) begin
          dropping                  = 1'b0;
          plane_span_end[plane - 1] = index + 1;
        end
        continue;
      end
      if (plane >= MAX_PLANES) begin
        fail($sformatf("case %s has more than %0d planes", case_name[slot], MAX_PLANES));
        return;
      end
      if (beat_in_plane == 0) begin
        beat_opens_plane[index] = 1'b1;
        plane_first_beat[plane] = index;
      end
      plane_of_beat[index] = plane;
      beat_in_plane++;
      if (last || beat_in_plane == 256) begin
        plane_frame_error[plane] = !(last && beat_in_plane == 256);
        plane_span_end[plane]    = index + 1;
        dropping                 = !last;
        beat_in_plane            = 0;
        plane++;
      end
    end
    if (beat_in_plane != 0 || dropping) begin
      fail($sformatf("case %s ends inside a plane", case_name[slot]));
    end
    case_plane_count[slot] = plane - case_plane_base[slot];
    total_planes           = plane;
  endfunction

  // Result words of each plane, checked against the plane's framing
  function automatic void split_results(int slot);
    int           word;
    int           count;
    int           plane;
    int           last_word;
    logic [64:0]  header;

    word      = case_word_base[slot];
    last_word = case_word_base[slot] + int'(sizes_mem[slot * 2 + 1][31:0]);
    for (plane = case_plane_base[slot]; plane < total_planes; plane++) begin
      if (word >= last_word) begin
        fail($sformatf("case %s: results.hex ends before plane %0d", case_name[slot],
                       plane - case_plane_base[slot]));
        return;
      end
      header = result_mem[word][64:0];
      count  = int'(header[31:27]);
      if (count > 16 || word + count >= last_word) begin
        fail($sformatf("case %s: header of plane %0d announces %0d clusters", case_name[slot],
                       plane - case_plane_base[slot], count));
        return;
      end
      if (header[15:0] != 16'((plane - case_plane_base[slot]) % 65536)) begin
        fail($sformatf("case %s: plane %0d has sequence number %0d", case_name[slot],
                       plane - case_plane_base[slot], header[15:0]));
      end
      if (header[32] != plane_frame_error[plane]) begin
        fail($sformatf("case %s: framing error %0d of plane %0d disagrees with its beats",
                       case_name[slot], header[32], plane - case_plane_base[slot]));
      end
      for (int index = 0; index <= count; index++) begin
        if (result_mem[word + index][64] != (index == count)) begin
          fail($sformatf("case %s: res_last misplaced in plane %0d", case_name[slot],
                         plane - case_plane_base[slot]));
          break;
        end
      end
      plane_word_base[plane]  = word;
      plane_word_count[plane] = count + 1;
      plane_windows[plane]    = int'(header[26:16]);
      word                   += count + 1;
    end
    if (word != last_word) begin
      fail($sformatf("case %s: results.hex has %0d words after the last plane", case_name[slot],
                     last_word - word));
    end
  endfunction

  // ==========================================================================
  // Strip source, result sink and scoreboard
  // ==========================================================================

  always @(posedge clk) begin : streams
    bit  beat_taken;
    bit  word_taken;

    cycle++;
    beat_taken = strip_valid === 1'b1 && strip_ready === 1'b1;
    word_taken = res_valid === 1'b1 && res_ready === 1'b1;

    // Reset tracking
    if (!rst_n) begin
      fit_up_edges = 0;
      fit_up       = 1'b0;
      if (!fit_reset_seen && armed) begin
        fit_reset_seen = 1'b1;
        forget_results();
      end
      if (!presetn) begin
        cut_plane = 1'b0;
      end
    end else begin
      if (fit_reset_seen) begin
        drop_to_last = cut_plane || run_register;
        cut_plane    = 1'b0;
      end
      fit_reset_seen = 1'b0;
      if (fit_up_edges < 4) begin
        fit_up_edges++;
      end else begin
        fit_up = armed;
      end
    end

    // Transfers
    if (beat_taken) begin
      if (armed) begin
        take_beat(source_index);
      end
      if (!random_inputs) begin
        source_index++;
        span_taken++;
      end
    end
    if (word_taken && armed && rst_n) begin
      check_word({res_last, res_data});
    end

    drive_source(beat_taken);
    drive_sink();
  end

  function automatic void take_beat(int index);
    if (random_inputs) begin
      return;
    end
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end

    // Lost in reset
    if (!rst_n) begin
      return;
    end
    plane_open = !beat_mem[index][128];

    // Tail of a plane cut by rst_n
    if (drop_to_last) begin
      if (beat_mem[index][128]) begin
        drop_to_last = 1'b0;
      end
      return;
    end

    if (plane_of_beat[index] < 0 || !beat_opens_plane[index]) begin
      return;
    end
    if (!run_register) begin
      if (late_start && cycle - run_fall_cycle <= RUN_SEEN_CYCLES) begin
        late_start = 1'b0;
      end else begin
        fail($sformatf("beat 0 of plane %0d taken %0d cycles after CTRL.run fell", plane_of_beat[index],
                       cycle - run_fall_cycle));
      end
    end
    expected_planes.push_back('{plane: plane_of_beat[index], sequence_number: next_sequence});
    next_sequence++;
    planes_since_reset++;
    windows_since_reset      += plane_windows[plane_of_beat[index]];
    frame_errors_since_reset += int'(plane_frame_error[plane_of_beat[index]]);
  endfunction

  function automatic void check_word(logic [64:0] word);
    expected_plane_t  entry;
    logic [64:0]      expected;

    if (expected_planes.size() == 0) begin
      fail($sformatf("result word %h arrived with no plane outstanding", word));
      return;
    end
    entry    = expected_planes[0];
    expected = result_mem[plane_word_base[entry.plane] + word_index][64:0];
    if (word_index == 0) begin
      expected[15:0] = entry.sequence_number;
    end
    if (word !== expected) begin
      fail($sformatf("plane %0d (sequence %0d) word %0d is %h, expected %h",
                     entry.plane, entry.sequence_number, word_index, word, expected));
    end
    word_index++;
    if (word_index == plane_word_count[entry.plane]) begin
      void'(expected_planes.pop_front());
      word_index = 0;
      planes_checked++;
      plane_done_cycle.push_back(cycle);
      plane_done_windows.push_back(plane_windows[entry.plane]);
    end
  endfunction

  // Everything not yet sent is lost in a fit reset. A plane or drop that the
  // reset cuts is remembered until the release, and a reset of both domains
  // forgets it.
  function automatic void forget_results();
    expected_planes.delete();
    word_index               = 0;
    next_sequence            = '0;
    planes_since_reset       = 0;
    windows_since_reset      = 0;
    frame_errors_since_reset = 0;
    cut_plane                = cut_plane || drop_to_last || plane_open;
    plane_open               = 1'b0;
    drop_to_last             = 1'b0;
  endfunction

  task automatic drive_source(bit beat_taken);
    int  plane;

    if (random_inputs) begin
      strip_valid <= 1'($urandom);
      strip_data  <= {$urandom, $urandom, $urandom, $urandom};
      strip_last  <= 1'($urandom);
      scan_en     <= 1'($urandom);
      scan_in     <= 13'($urandom);
      offering     = 1'b0;
      return;
    end
    scan_en <= 1'b0;
    scan_in <= '0;

    // Source restarted at a plane boundary
    if (restart_source) begin
      restart_source = 1'b0;
      offering       = 1'b0;
      source_index   = span_end;
    end

    // Offered beat stays
    if (offering && !beat_taken) begin
      return;
    end

    // Next plane
    if (!(span_ordinal == hold_span && span_taken >= hold_beat)
        && source_index >= span_end && source_planes.size() != 0) begin
      plane        = source_planes.pop_front();
      source_index = plane_first_beat[plane];
      span_end     = plane_span_end[plane];
      span_ordinal++;
      span_taken   = 0;
    end

    if (source_index < span_end && !(span_ordinal == hold_span && span_taken >= hold_beat)
        && $urandom_range(99) >= gap_percent) begin
      offering     = 1'b1;
      strip_valid <= 1'b1;
      strip_data  <= beat_mem[source_index][127:0];
      strip_last  <= beat_mem[source_index][128];
    end else begin
      offering     = 1'b0;
      strip_valid <= 1'b0;
      strip_data  <= {$urandom, $urandom, $urandom, $urandom};
      strip_last  <= 1'($urandom);
    end
  endtask

  // Random back-pressure alternates runs of ready and stalled cycles, with an
  // occasional long stall that fills the block's result buffers.
  task automatic drive_sink();
    if (random_inputs) begin
      res_ready <= 1'($urandom);
      return;
    end
    case (sink_mode)
      SINK_READY: res_ready <= 1'b1;
      SINK_HOLD:  res_ready <= 1'b0;
      default: begin
        if (sink_cycles == 0) begin
          sink_ready  = !sink_ready;
          sink_cycles = sink_ready ? $urandom_range(40, 1)
                      : ($urandom_range(9) == 0 ? $urandom_range(400, 150) : $urandom_range(12, 1));
        end
        sink_cycles--;
        res_ready <= sink_ready;
      end
    endcase
  endtask

  function automatic bit source_done();
    return source_planes.size() == 0 && source_index >= span_end;
  endfunction

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  always @(posedge pclk) begin : apb_reset_tracking
    if (!presetn) begin
      apb_up_edges = 0;
      apb_up       = 1'b0;
      if (run_register) begin
        run_register   = 1'b0;
        run_fall_cycle = cycle;
        late_start     = 1'b1;
      end
    end else if (apb_up_edges < 2) begin
      apb_up_edges++;
    end else begin
      apb_up = armed;
    end
  end

  // Drop of a cut plane waiting for run
  bit  drop_waiting = 1'b0;

  always @(posedge clk) begin : drop_wait_check
    if (drop_waiting && strip_ready !== 1'b0) begin
      fail($sformatf("strip_ready %b while the drop of a cut plane waits for run (%s)", strip_ready, step));
      drop_waiting = 1'b0;
    end
  end

  sft_tb_stream_check #(.WIDTH(129), .NAME("strip stream")) strip_check (
    .clk     (clk),
    .enable  (armed && rst_n && fit_up),
    .valid   (strip_valid),
    .ready   (strip_ready),
    .payload ({strip_last, strip_data})
  );

  sft_tb_stream_check #(.WIDTH(65), .NAME("result stream")) result_check (
    .clk     (clk),
    .enable  (armed && rst_n && fit_up),
    .valid   (res_valid),
    .ready   (res_ready),
    .payload ({res_last, res_data})
  );

  sft_tb_reset_check reset_check (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .armed       (armed),
    .strip_ready (strip_ready),
    .res_valid   (res_valid),
    .pready      (pready)
  );

  sft_tb_apb_check apb_check (
    .pclk    (pclk),
    .enable  (armed && presetn && apb_up),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  PROBE_CYCLES   = 5;

  // The bus is driven from a clocked process. Verilator resumes a task that
  // waits on an edge after the block's registers have moved, and applies the
  // task's nonblocking assignments at once.
  typedef struct packed {
    logic          write;
    logic [11:0]   address;
    logic [31:0]   value;
    logic          probe;
    logic          through_reset;
  } apb_request_t;

  typedef enum int {BUS_IDLE, BUS_SETUP, BUS_ACCESS} bus_state_t;

  apb_request_t  apb_requests [$];
  int            apb_posted    = 0;
  int            apb_finished  = 0;
  int            apb_setups    = 0;
  real           apb_setup_time = 0.0;
  bit            apb_random    = 1'b0;
  logic [31:0]   apb_data      [$];
  apb_outcome_t  apb_outcomes  [$];
  real           apb_end_times [$];
  int            apb_end_edges [$];
  int            apb_access_cycles [$];
  logic [11:0]   apb_addresses [$];
  logic          apb_writes [$];

  // Rising pclk edges since the last presetn release
  int            release_edges = 0;

  bus_state_t    bus_state     = BUS_IDLE;
  apb_request_t  bus_request   = '0;
  int            bus_cycles    = 0;

  always @(posedge pclk) begin : apb_master
    if (presetn !== 1'b1) begin
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end

    if (apb_random) begin
      psel      <= 1'($urandom);
      penable   <= 1'($urandom);
      pwrite    <= 1'($urandom);
      paddr     <= 12'($urandom_range(11) * 4);
      pwdata    <= $urandom;
      bus_state  = BUS_IDLE;
    end else begin

      // Transfer in progress
      case (bus_state)
        BUS_SETUP: begin
          if (presetn !== 1'b1 && !bus_request.probe && !bus_request.through_reset) begin
            end_transfer(APB_ABANDONED, '0);
          end else begin
            penable   <= 1'b1;
            bus_state  = BUS_ACCESS;
            bus_cycles = 0;
          end
        end
        BUS_ACCESS: begin
          bus_cycles++;
          if (bus_request.probe) begin
            if (bus_cycles >= PROBE_CYCLES) begin
              end_transfer(APB_DONE, '0);
            end
          end else if (presetn !== 1'b1) begin
            if (!bus_request.through_reset) begin
              end_transfer(APB_ABANDONED, '0);
            end
          end else if (pready === 1'b1) begin
            end_transfer(pslverr === 1'b1 ? APB_REFUSED : APB_DONE, prdata);
          end else if (bus_cycles >= APB_WAIT_LIMIT) begin
            end_transfer(APB_TIMEOUT, '0);
          end
        end
        default: ;
      endcase

      // Next setup phase, back to back with the transfer that just ended
      if (bus_state == BUS_IDLE) begin
        if (apb_requests.size() != 0) begin
          bus_request = apb_requests.pop_front();
          bus_cycles  = 0;
          psel      <= 1'b1;
          penable   <= 1'b0;
          pwrite    <= bus_request.write;
          paddr     <= bus_request.address;
          pwdata    <= bus_request.write ? bus_request.value : $urandom;
          bus_state  = BUS_SETUP;
          apb_setups++;
          apb_setup_time = $realtime;
        end else begin
          psel      <= 1'b0;
          penable   <= 1'b0;
        end
      end
    end
  end

  function automatic void end_transfer(apb_outcome_t outcome, logic [31:0] data);
    if (outcome == APB_DONE && bus_request.write && bus_request.address == REG_CTRL) begin
      run_set = bus_request.value[0];
      if (run_set) begin
        run_set_cycle = cycle;
        late_start    = 1'b0;
      end else if (run_register) begin
        run_fall_cycle = cycle;
        late_start     = 1'b1;
      end
      run_register = run_set;
    end
    apb_outcomes.push_back(outcome);
    apb_data.push_back(data);
    apb_end_times.push_back($realtime);
    apb_end_edges.push_back(release_edges);
    apb_access_cycles.push_back(bus_cycles);
    apb_finished++;
    bus_state = BUS_IDLE;
  endfunction

  // Transfer queued for the bus, returning its ticket
  function automatic int apb_post(logic write, logic [11:0] address, logic [31:0] value, bit probe = 1'b0,
                                  bit through_reset = 1'b0);
    apb_requests.push_back('{write: write, address: address, value: value, probe: probe,
                             through_reset: through_reset});
    apb_addresses.push_back(address);
    apb_writes.push_back(write);
    apb_posted++;
    return apb_posted;
  endfunction

  task automatic apb_wait(int ticket, output logic [31:0] data, output apb_outcome_t outcome);
    while (apb_finished < ticket) begin
      @(posedge pclk);
    end
    data    = apb_data[ticket - 1];
    outcome = apb_outcomes[ticket - 1];
  endtask

  task automatic apb_access(input  logic          write,
                            input  logic [11:0]   address,
                            input  logic [31:0]   value,
                            output logic [31:0]   data,
                            output apb_outcome_t  outcome);
    apb_wait(apb_post(write, address, value), data, outcome);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    check_write(apb_post(1'b1, address, value));
  endtask

  task automatic check_write(int ticket);
    logic [31:0]   data;
    apb_outcome_t  outcome;
    apb_wait(ticket, data, outcome);
    if (outcome != APB_DONE) begin
      fail($sformatf("write to %s ended %s (%s)", register_name(apb_addresses[ticket - 1]),
                     outcome.name(), step));
    end
  endtask

  task automatic write_refused(logic [11:0] address, logic [31:0] value, string when);
    logic [31:0]   data;
    apb_outcome_t  outcome;
    apb_access(1'b1, address, value, data, outcome);
    if (outcome != APB_REFUSED) begin
      fail($sformatf("write to %s %s ended %s, not with pslverr", register_name(address), when,
                     outcome.name()));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    apb_outcome_t  outcome;
    apb_access(1'b0, address, '0, data, outcome);
    if (outcome != APB_DONE) begin
      fail($sformatf("read of %s ended %s (%s)", register_name(address), outcome.name(), step));
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string when);
    logic [31:0]  data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", register_name(address), data, when,
                     expected & mask));
    end
  endtask

  task automatic read_refused(logic [11:0] address, string when);
    logic [31:0]   data;
    apb_outcome_t  outcome;
    apb_access(1'b0, address, '0, data, outcome);
    if (outcome != APB_REFUSED) begin
      fail($sformatf("read of %s %s ended %s, not with pslverr", register_name(address), when,
                     outcome.name()));
    end
  endtask

  // ==========================================================================
  // Block control
  // ==========================================================================

  task automatic pulse_resets(bit fit_domain, bit apb_domain, real length = RESET_NS);
    if (apb_domain) begin
      presetn = 1'b0;
      run_set = 1'b0;
    end
    if (fit_domain) begin
      rst_n = 1'b0;
    end
    #(length);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // Reset asserted halfway through the setup phase of the next access, so
  // that the request cannot reach the fit domain before the reset does
  task automatic reset_in_setup(int setups, bit fit_domain, bit apb_domain);
    wait (apb_setups != setups);
    #(PCLK_PERIOD_NS / 2.0);
    pulse_resets(fit_domain, apb_domain);
  endtask

  // Access phase held open while presetn is low
  task automatic offer_access_in_reset();
    logic [31:0]   data;
    apb_outcome_t  outcome;
    #(PCLK_PERIOD_NS);
    apb_wait(apb_post(1'b1, REG_CTRL, 32'h1, 1'b1), data, outcome);
  endtask

  // A read waits in its access phase while presetn is low. The release falls
  // a quarter period after a pclk edge, and the read must end at the third
  // edge after it, when the register file has been out of reset for a cycle.
  localparam real  RELEASE_PHASE = 0.25;
  localparam int   RELEASE_END_EDGE = 3;

  task automatic presetn_with_read_waiting();
    logic [31:0]   data;
    apb_outcome_t  outcome;
    int            ticket;

    @(posedge pclk);
    #(RELEASE_PHASE * PCLK_PERIOD_NS);
    fork
      pulse_resets(1'b0, 1'b1);
      begin
        #(PCLK_PERIOD_NS);
        ticket = apb_post(1'b0, REG_THRESHOLD, '0, 1'b0, 1'b1);
        apb_wait(ticket, data, outcome);
      end
    join
    if (outcome != APB_DONE || data !== 32'h0) begin
      fail($sformatf("read of THRESHOLD waiting across the presetn release ended %s with 0x%08h",
                     outcome.name(), data));
    end
    if (apb_end_edges[ticket - 1] != RELEASE_END_EDGE) begin
      fail($sformatf("read waiting across the presetn release ended at pclk edge %0d after it, expected edge %0d",
                     apb_end_edges[ticket - 1], RELEASE_END_EDGE));
    end
  endtask

  // The next transfer starts in the first cycle after the presetn release
  // has passed the two-stage synchronizer
  task automatic wait_apb_release();
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 2.0);
  endtask

  task automatic power_on_reset();
    step    = "power-on reset";
    armed   = 1'b1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_apb_release();
  endtask

  task automatic wait_fit_ready(string when);
    logic [31:0]  status;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(REG_STATUS, status);
      if (status[2] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("STATUS.fit_reset still set after 40 reads %s", when));
  endtask

  task automatic wait_fit_reset(string when);
    logic [31:0]  status;
    for (int poll = 0; poll < 6; poll++) begin
      read_register(REG_STATUS, status);
      if (status[2] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("STATUS.fit_reset still clear after 6 reads %s", when));
  endtask

  task automatic wait_status(bit active, bit idle, int polls, string when);
    logic [31:0]  status;
    logic [31:0]  expected;
    expected = (active ? STATUS_ACTIVE : 32'h0) | (idle ? STATUS_IDLE : 32'h0);
    for (int poll = 0; poll < polls; poll++) begin
      read_register(REG_STATUS, status);
      if ((status & STATUS_MASK) === expected) begin
        return;
      end
    end
    fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", status, when, expected));
  endtask

  task automatic check_register_resets(string when);
    read_expect(REG_CTRL,      32'h0, CTRL_MASK,     when);
    read_expect(REG_THRESHOLD, 32'h0, '1,            when);
    read_expect(REG_GAIN,      32'h0, '1,            when);
    read_expect(REG_TPL_ADDR,  32'h0, TPL_ADDR_MASK, when);
    read_expect(REG_TPL_DATA0, 32'h0, '1,            when);
    read_expect(REG_TPL_DATA1, 32'h0, '1,            when);
    read_expect(REG_TPL_CMD,   32'h0, '1,            when);
  endtask

  task automatic check_counters(string when);
    read_expect(REG_PLANES,       32'(planes_since_reset),       '1, when);
    read_expect(REG_WINDOWS,      32'(windows_since_reset),      '1, when);
    read_expect(REG_FRAME_ERRORS, 32'(frame_errors_since_reset), '1, when);
  endtask

  task automatic set_run(bit value);
    write_register(REG_CTRL, {31'h0, value});
  endtask

  task automatic load_template(int slot);
    logic [63:0]  word;
    int           tickets [3];
    write_register(REG_TPL_ADDR, TPL_ALL);
    for (int address = 0; address < 256; address++) begin
      word    = template_mem[slot * 256 + address][63:0];
      tickets[0] = apb_post(1'b1, REG_TPL_DATA0, word[31:0]);
      tickets[1] = apb_post(1'b1, REG_TPL_DATA1, word[63:32]);
      tickets[2] = apb_post(1'b1, REG_TPL_CMD, CMD_WRITE | CMD_NEXT);
      foreach (tickets[index]) begin
        check_write(tickets[index]);
      end
    end
    read_expect(REG_TPL_ADDR, TPL_ALL, TPL_ADDR_MASK, "after 256 writes with next");
  endtask

  task automatic check_template_word(int slot, int copy, int address);
    logic [63:0]  word;
    string        where;
    word  = template_mem[slot * 256 + address][63:0];
    where = $sformatf("after reading word %0d of copy %0d", address, copy);
    write_register(REG_TPL_ADDR, {21'h0, 3'(copy), 8'(address)});
    write_register(REG_TPL_CMD, CMD_READ);
    read_expect(REG_TPL_DATA0, word[31:0],  '1, where);
    read_expect(REG_TPL_DATA1, word[63:32], '1, where);
  endtask

  // Word of one copy in the test of the copies' own enables
  function automatic logic [63:0] copy_pattern(int address, int copy);
    return template_mem[address][63:0] ^ {8{8'(8'h11 * (copy + 1))}};
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= REG_FRAME_ERRORS;
  endfunction

  // Compared bits of each register in read-back
  function automatic logic [31:0] register_mask(int index);
    case (12'(4 * index))
      REG_CTRL:     return CTRL_MASK;
      REG_STATUS:   return STATUS_MASK;
      REG_TPL_ADDR: return TPL_ADDR_MASK;
      default:      return '1;
    endcase
  endfunction

  // Every access to an unmapped address ends in its first access cycle with
  // pslverr and zero data. A write carries the complement of the register
  // that a decoder blind to the offending bits would reach.
  task automatic walk_unmapped(logic [11:0] addresses [$]);
    logic [31:0]   held [11];
    logic [31:0]   value;
    logic [31:0]   data;
    apb_outcome_t  outcome;
    int            alias_index;
    int            first;

    for (int index = 0; index < 11; index++) begin
      read_register(12'(4 * index), held[index]);
    end

    first = apb_posted + 1;
    foreach (addresses[index]) begin
      alias_index = int'(addresses[index][5:2]);
      value       = alias_index < 11 ? ~held[alias_index] : '1;
      void'(apb_post(1'b0, addresses[index], '0));
      void'(apb_post(1'b1, addresses[index], value));
    end
    for (int ticket = first; ticket < apb_posted + 1; ticket++) begin
      apb_wait(ticket, data, outcome);
      if (outcome != APB_REFUSED || data !== 32'h0 || apb_access_cycles[ticket - 1] != 1) begin
        fail($sformatf("%s of unmapped address 0x%03h ended %s with 0x%08h after %0d access cycles",
                       apb_writes[ticket - 1] ? "write" : "read", apb_addresses[ticket - 1],
                       outcome.name(), data, apb_access_cycles[ticket - 1]));
      end
    end
    $display("unmapped addresses: %0d accesses", apb_posted + 1 - first);

    for (int index = 0; index < 11; index++) begin
      read_expect(12'(4 * index), held[index], register_mask(index), "after the unmapped accesses");
    end
  endtask

  task automatic configure(int slot);
    write_register(REG_THRESHOLD, {16'h0, case_threshold[slot]});
    write_register(REG_GAIN, {16'h0, case_gain[slot]});
    read_expect(REG_THRESHOLD, {16'h0, case_threshold[slot]}, '1, "after configuration");
    read_expect(REG_GAIN, {16'h0, case_gain[slot]}, '1, "after configuration");
  endtask

  task automatic bring_up(int slot);
    power_on_reset();
    step = "bring-up";
    wait_fit_ready("after the power-on reset");
    wait_status(1'b0, 1'b1, 4, "after the power-on reset");
    load_template(slot);
    configure(slot);
  endtask

  // Planes of a case for the source, returning the ordinal of the first
  function automatic int queue_planes(int slot, int first, int count);
    int  ordinal;
    ordinal = planes_queued;
    for (int plane = first; plane < first + count; plane++) begin
      source_planes.push_back(case_plane_base[slot] + plane);
      planes_queued++;
    end
    return ordinal;
  endfunction

  function automatic int queue_case(int slot);
    return queue_planes(slot, 0, case_plane_count[slot]);
  endfunction

  task automatic wait_span(int ordinal, int beats);
    int  waited;
    waited = 0;
    while (span_ordinal < ordinal || (span_ordinal == ordinal && span_taken < beats)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("beat %0d of queued plane %0d not taken after %0d cycles", beats, ordinal, waited));
        return;
      end
    end
  endtask

  task automatic wait_results(string when);
    int  waited;
    int  limit;
    waited = 0;
    limit  = 5000 + 3000 * (source_planes.size() + expected_planes.size());
    while (!source_done() || expected_planes.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d planes queued and %0d awaiting results after %0d cycles %s",
                       source_planes.size(), expected_planes.size(), waited, when));
        return;
      end
    end
  endtask

  task automatic finish_case(int slot);
    step = "end of the run";
    wait_results("at the end of the run");
    repeat (200) @(posedge clk);
    wait_status(1'b1, 1'b1, 4, "with run set after the last result");
    check_counters("after the last result");
    set_run(1'b0);
    wait_status(1'b0, 1'b1, 20, "after run is cleared");
    check_template_word(slot, 5, 77);
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
      $error("testbench failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_case(string name, sink_mode_t mode, int gaps);
    if (case_count == 0) begin
      load_case(name);
    end
    bring_up(0);
    step        = {"planes of case ", name};
    sink_mode   = mode;
    gap_percent = gaps;
    void'(queue_case(0));
    set_run(1'b1);
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // Sustained fit rate
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint  cycles;
    longint  windows;
    longint  rate;
    int      planes;

    load_case("workload");
    if (case_plane_count[0] < 3) begin
      fail($sformatf("case workload needs three planes or more, it has %0d", case_plane_count[0]));
      return;
    end
    run_case("workload", SINK_READY, 0);
    planes = plane_done_cycle.size();
    if (planes != case_plane_count[0]) begin
      fail($sformatf("workload completed %0d of %0d planes, no figure", planes, case_plane_count[0]));
      return;
    end

    // Whole planes after the first two
    windows = 0;
    for (int plane = 2; plane < planes; plane++) begin
      windows += longint'(plane_done_windows[plane]);
    end
    cycles = plane_done_cycle[planes - 1] - plane_done_cycle[1];
    // Plane ends are seen one cycle apart at most from the fit periods that
    // they close, so the figure is rounded to the nearest whole fit
    rate   = (1000 * windows + cycles / 2) / cycles;
    $display("workload: %0d windows in %0d cycles over %0d planes", windows, cycles, planes - 2);
    $display("FIGURE fits_per_kcycle %0d", rate);
    if (rate < 500) begin
      fail($sformatf("sustained rate %0d fits per 1000 cycles, below 500", rate));
    end
  endtask

  // --------------------------------------------------------------------------
  // Beats offered from the first cycle
  // --------------------------------------------------------------------------

  // Two synchronizer stages for run, with margin for the block's own stages
  localparam longint  FIRST_BEAT_CYCLES = 32;

  task automatic run_burst();
    load_case("burst");
    void'(queue_case(0));
    bring_up(0);
    step = "planes of case burst";
    set_run(1'b1);
    while (first_beat_cycle < 0 && cycle < run_set_cycle + 64) begin
      @(posedge clk);
    end
    $display("first beat taken %0d cycles after the write that sets run", first_beat_cycle - run_set_cycle);
    if (first_beat_cycle < 0 || first_beat_cycle - run_set_cycle > FIRST_BEAT_CYCLES) begin
      fail($sformatf("no beat taken within %0d cycles after run was set", FIRST_BEAT_CYCLES));
    end
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // Framing, then fit resets at beats 1, 128 and 256 of a plane
  // --------------------------------------------------------------------------

  task automatic run_framing();
    int  normal;
    int  long_plane;
    int  plane_list [$];
    int  reset_beats [3];
    int  reset_positions [3];
    int  first_ordinal;

    load_case("framing");
    bring_up(0);

    step = "framing planes";
    void'(queue_case(0));
    set_run(1'b1);
    wait_results("after the framing planes");

    // A normal plane and a plane longer than 256 beats, if the case has one
    normal     = -1;
    long_plane = -1;
    for (int plane = 0; plane < total_planes; plane++) begin
      if (normal < 0 && !plane_frame_error[plane]) begin
        normal = plane;
      end
      if (long_plane < 0 && plane_span_end[plane] - plane_first_beat[plane] > 256) begin
        long_plane = plane;
      end
    end
    if (normal < 0) begin
      fail("case framing has no normal plane");
      return;
    end
    if (long_plane < 0) begin
      long_plane = normal;
    end

    // Reset positions: beat 1 of a normal plane, beat 256 of the long plane,
    // beat 128 of a normal plane, each followed by planes that must match
    plane_list = '{normal, normal, long_plane, normal, normal};
    for (int plane = 0; plane < total_planes; plane++) begin
      if (plane_frame_error[plane] && plane != long_plane) begin
        plane_list.push_back(plane);
      end
    end
    plane_list.push_back(normal);
    reset_positions = '{0, 2, 4};
    reset_beats     = '{1, 256, 128};

    step          = "fit resets inside planes";
    first_ordinal = planes_queued;
    foreach (plane_list[index]) begin
      source_planes.push_back(plane_list[index]);
      planes_queued++;
    end
    for (int pulse = 0; pulse < 3; pulse++) begin
      hold_span = first_ordinal + reset_positions[pulse];
      hold_beat = reset_beats[pulse];
      wait_span(hold_span, hold_beat);
      @(negedge clk);
      pulse_resets(1'b1, 1'b0);
      hold_span = NO_HOLD;
    end
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  localparam int  COPIES_ADDRESS = 60;

  task automatic run_apb();
    logic [11:0]  unmapped [$];
    logic [63:0]  pattern;
    logic [63:0]  word;
    logic [31:0]  value;
    int           last;
    int           ordinal;
    int           planes_before;
    int           tickets [2];
    apb_outcome_t outcome;

    load_case("basic");
    if (case_plane_count[0] < 3) begin
      fail("case basic needs three planes for the register run");
      return;
    end
    power_on_reset();

    step = "register resets";
    check_register_resets("after presetn");
    wait_fit_ready("after the power-on reset");
    wait_status(1'b0, 1'b1, 4, "after the power-on reset");
    check_counters("after the power-on reset");

    step = "register read-back";
    write_register(REG_THRESHOLD, 32'hFFFF_FFFF);
    read_expect(REG_THRESHOLD, 32'h0000_FFFF, '1, "after writing all ones");
    write_register(REG_GAIN, 32'hFFFF_FFFF);
    read_expect(REG_GAIN, 32'h0000_FFFF, '1, "after writing all ones");
    write_register(REG_TPL_ADDR, 32'hFFFF_FFFF);
    read_expect(REG_TPL_ADDR, 32'h0001_07FF, TPL_ADDR_MASK, "after writing all ones");
    write_register(REG_TPL_DATA0, 32'hA5C3_0F96);
    read_expect(REG_TPL_DATA0, 32'hA5C3_0F96, '1, "after a write");
    write_register(REG_TPL_DATA1, 32'h5A3C_F069);
    read_expect(REG_TPL_DATA1, 32'h5A3C_F069, '1, "after a write");
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    read_expect(REG_CTRL, 32'h0, CTRL_MASK, "after writing all ones but run");
    read_expect(REG_TPL_CMD, 32'h0, '1, "while stopped");
    wait_status(1'b0, 1'b1, 1, "with run clear");

    step = "template load";
    load_template(0);

    step = "template read-back";
    for (int copy = 0; copy < 8; copy++) begin
      check_template_word(0, copy, (copy * 37 + 11) % 256);
      check_template_word(0, copy, (copy * 91 + 200) % 256);
    end
    check_template_word(0, 0, 0);
    check_template_word(0, 7, 255);

    // Read with next, wrapping at 255
    write_register(REG_TPL_ADDR, {21'h0, 3'd6, 8'd254});
    for (int address = 254; address < 256; address++) begin
      word = template_mem[address][63:0];
      write_register(REG_TPL_CMD, CMD_READ | CMD_NEXT);
      read_expect(REG_TPL_DATA0, word[31:0],  '1, "after a read with next");
      read_expect(REG_TPL_DATA1, word[63:32], '1, "after a read with next");
    end
    read_expect(REG_TPL_ADDR, {21'h0, 3'd6, 8'd0}, TPL_ADDR_MASK, "after next from word 255");

    // One copy written without the all bit
    step    = "single-copy write";
    pattern = 64'h0123_4567_89AB_CDEF ^ template_mem[17][63:0];
    write_register(REG_TPL_ADDR, {21'h0, 3'd3, 8'd17});
    write_register(REG_TPL_DATA0, pattern[31:0]);
    write_register(REG_TPL_DATA1, pattern[63:32]);
    write_register(REG_TPL_CMD, CMD_WRITE);
    write_register(REG_TPL_DATA0, 32'h0);
    write_register(REG_TPL_DATA1, 32'h0);
    write_register(REG_TPL_CMD, CMD_READ);
    read_expect(REG_TPL_DATA0, pattern[31:0],  '1, "after writing copy 3 alone");
    read_expect(REG_TPL_DATA1, pattern[63:32], '1, "after writing copy 3 alone");
    check_template_word(0, 2, 17);
    check_template_word(0, 4, 17);

    // Write then read in one command restores the word
    word = template_mem[17][63:0];
    write_register(REG_TPL_ADDR, {21'h0, 3'd3, 8'd17});
    write_register(REG_TPL_DATA0, word[31:0]);
    write_register(REG_TPL_DATA1, word[63:32]);
    write_register(REG_TPL_CMD, CMD_WRITE | CMD_READ | CMD_NEXT);
    read_expect(REG_TPL_ADDR, {21'h0, 3'd3, 8'd18}, TPL_ADDR_MASK, "after write, read and next");
    read_expect(REG_TPL_DATA0, word[31:0],  '1, "after write and read");
    read_expect(REG_TPL_DATA1, word[63:32], '1, "after write and read");
    check_template_word(0, 3, 17);

    // Each copy written alone at one address, then all read back
    step = "each copy written alone";
    for (int copy = 0; copy < 8; copy++) begin
      pattern = copy_pattern(COPIES_ADDRESS, copy);
      write_register(REG_TPL_ADDR, {21'h0, 3'(copy), 8'(COPIES_ADDRESS)});
      write_register(REG_TPL_DATA0, pattern[31:0]);
      write_register(REG_TPL_DATA1, pattern[63:32]);
      write_register(REG_TPL_CMD, CMD_WRITE);
    end
    for (int copy = 0; copy < 8; copy++) begin
      pattern = copy_pattern(COPIES_ADDRESS, copy);
      write_register(REG_TPL_ADDR, {21'h0, 3'(copy), 8'(COPIES_ADDRESS)});
      write_register(REG_TPL_CMD, CMD_READ);
      read_expect(REG_TPL_DATA0, pattern[31:0], '1, $sformatf("in copy %0d after each copy was written alone", copy));
      read_expect(REG_TPL_DATA1, pattern[63:32], '1, $sformatf("in copy %0d after each copy was written alone", copy));
    end
    word = template_mem[COPIES_ADDRESS][63:0];
    write_register(REG_TPL_ADDR, TPL_ALL | COPIES_ADDRESS);
    write_register(REG_TPL_DATA0, word[31:0]);
    write_register(REG_TPL_DATA1, word[63:32]);
    write_register(REG_TPL_CMD, CMD_WRITE);
    for (int copy = 0; copy < 8; copy++) begin
      check_template_word(0, copy, COPIES_ADDRESS);
    end

    step = "refused accesses";
    write_refused(REG_STATUS,       32'h7, "(read-only)");
    write_refused(REG_PLANES,       32'h1, "(read-only)");
    write_refused(REG_WINDOWS,      32'h1, "(read-only)");
    write_refused(REG_FRAME_ERRORS, 32'h1, "(read-only)");
    read_refused(12'h02C, "(unmapped)");
    write_refused(12'h02C, 32'h1, "(unmapped)");
    read_refused(12'h100, "(unmapped)");
    write_refused(12'h800, 32'h1, "(unmapped)");
    read_refused(12'hFFC, "(unmapped)");
    read_expect(REG_STATUS, 32'h2, STATUS_MASK, "after refused writes");

    // Byte offsets of every register, both ends of the unmapped range and a
    // walk over the address bits
    step = "unaligned and unmapped addresses";
    for (int index = 0; index < 11; index++) begin
      for (int offset = 1; offset < 4; offset++) begin
        unmapped.push_back(12'(4 * index + offset));
      end
    end
    unmapped.push_back(12'h02C);
    unmapped.push_back(12'hFFF);
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (!mapped(12'(1 << bit_index))) begin
        unmapped.push_back(12'(1 << bit_index));
      end
      unmapped.push_back(12'hFFF ^ 12'(1 << bit_index));
      if (bit_index >= 6) begin
        for (int index = 0; index < 11; index++) begin
          unmapped.push_back(12'(4 * index) | 12'(1 << bit_index));
        end
      end
    end
    walk_unmapped(unmapped);

    // Fit domain in reset
    step = "accesses during a fit reset";
    write_register(REG_TPL_ADDR, {21'h0, 3'd1, 8'd200});
    fork
      pulse_resets(1'b1, 1'b0, 4.0 * RESET_NS);
      begin
        wait_fit_reset("after rst_n is asserted");
        write_refused(REG_TPL_CMD, CMD_READ, "while the fit domain is in reset");
        read_refused(REG_PLANES, "while the fit domain is in reset");
        write_refused(REG_THRESHOLD, 32'h1234, "while the fit domain is in reset");
      end
    join
    wait_fit_ready("after rst_n");
    read_expect(REG_THRESHOLD, 32'h0000_FFFF, '1, "after a refused write");
    read_expect(REG_TPL_ADDR, {21'h0, 3'd1, 8'd200}, TPL_ADDR_MASK, "kept through rst_n");
    check_template_word(0, 1, 200);

    step = "refusals while running";
    configure(0);
    ordinal = queue_case(0);
    tickets[0] = apb_post(1'b1, REG_CTRL, 32'h1);
    tickets[1] = apb_post(1'b1, REG_THRESHOLD, 32'h0000_0BAD);
    check_write(tickets[0]);
    apb_wait(tickets[1], value, outcome);
    if (outcome != APB_REFUSED) begin
      fail($sformatf("write to THRESHOLD in the first access after run is set ended %s, not with pslverr",
                     outcome.name()));
    end
    read_expect(REG_THRESHOLD, {16'h0, case_threshold[0]}, '1, "after a refused write");
    write_refused(REG_TPL_CMD, CMD_READ, "while run is set");
    write_refused(REG_GAIN, 32'h0000_0101, "while run is set");
    read_expect(REG_TPL_CMD, 32'h0, '1, "during a run");
    read_expect(REG_CTRL, 32'h1, CTRL_MASK, "during a run");
    read_expect(REG_STATUS, STATUS_ACTIVE, STATUS_ACTIVE | STATUS_FIT_RESET, "during a run");

    // Counter read while planes arrive
    wait_span(ordinal + 1, 10);
    planes_before = planes_since_reset;
    read_register(REG_PLANES, value);
    if (int'(value) < planes_before - 1 || int'(value) > planes_since_reset) begin
      fail($sformatf("PLANES reads %0d while plane %0d is received", value, planes_before - 1));
    end

    // Plane paused with run cleared, then results held
    last      = case_plane_count[0] - 1;
    step      = "refusals while active";
    hold_span = ordinal + last - 1;
    hold_beat = 100;
    wait_span(hold_span, hold_beat);
    sink_mode = SINK_HOLD;
    set_run(1'b0);
    repeat (4) @(posedge pclk);
    read_expect(REG_STATUS, STATUS_ACTIVE, STATUS_ACTIVE | STATUS_FIT_RESET,
                "with run cleared inside a plane");
    write_refused(REG_THRESHOLD, 32'h0000_0BAD, "while STATUS.active is set");
    hold_span = NO_HOLD;

    step = "refusals while not idle";
    wait_status(1'b0, 1'b0, 40, "after the plane ends with its results held");
    write_refused(REG_GAIN, 32'h0000_0101, "while STATUS.idle is clear");
    sink_mode = SINK_READY;
    wait_status(1'b0, 1'b1, 40, "after the held results are sent");
    write_register(REG_THRESHOLD, {16'h0, case_threshold[0]});

    step = "run resumed";
    set_run(1'b1);
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone
  // --------------------------------------------------------------------------

  task automatic run_reset_clk();
    int  ordinal;
    int  setups;

    load_case("random");
    if (case_plane_count[0] < 6) begin
      fail("case random needs six planes for the reset run");
      return;
    end
    bring_up(0);
    ordinal = queue_case(0);
    set_run(1'b1);

    step = "results held before rst_n";
    wait_span(ordinal + 3, 20);
    sink_mode = SINK_HOLD;
    wait_span(ordinal + 3, 100);
    $display("rst_n with %0d planes awaiting results", expected_planes.size());

    // Counter read waiting on the fit domain
    step   = "rst_n during a counter read";
    setups = apb_setups;
    fork
      read_refused(REG_PLANES, "waiting when rst_n is asserted");
      reset_in_setup(setups, 1'b1, 1'b0);
    join
    step = "first access after rst_n";
    read_expect(REG_CTRL, 32'h1, CTRL_MASK, "in the first cycle after rst_n");
    sink_mode = SINK_READY;
    wait_fit_ready("after rst_n");
    read_expect(REG_THRESHOLD, {16'h0, case_threshold[0]}, '1, "kept through rst_n");

    step = "planes after rst_n";
    wait_results("after rst_n");
    check_counters("after rst_n");

    // Template read waiting on the fit domain
    step = "stop before the second rst_n";
    set_run(1'b0);
    wait_status(1'b0, 1'b1, 20, "after run is cleared");
    write_register(REG_TPL_ADDR, {21'h0, 3'd2, 8'd9});
    step   = "rst_n during a template read";
    setups = apb_setups;
    fork
      write_refused(REG_TPL_CMD, CMD_READ, "waiting when rst_n is asserted");
      reset_in_setup(setups, 1'b1, 1'b0);
    join
    step = "first access after the second rst_n";
    read_expect(REG_TPL_ADDR, {21'h0, 3'd2, 8'd9}, TPL_ADDR_MASK, "in the first cycle after rst_n");
    wait_fit_ready("after the second rst_n");
    check_counters("after the second rst_n");
    check_template_word(0, 2, 9);

    // Run set after a reset with run clear starts at beat 0
    step = "planes after rst_n with run clear";
    void'(queue_planes(0, 0, 2));
    set_run(1'b1);
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // presetn alone
  // --------------------------------------------------------------------------

  task automatic run_reset_apb();
    int  ordinal;
    int  stop_plane;

    load_case("random");
    if (case_plane_count[0] < 4) begin
      fail("case random needs four planes for the reset run");
      return;
    end
    bring_up(0);
    ordinal = queue_case(0);
    set_run(1'b1);

    step       = "presetn inside a plane";
    stop_plane = 2;
    wait_span(ordinal + stop_plane, 128);
    presetn_with_read_waiting();

    step = "first access after presetn";
    check_register_resets("after presetn");

    step = "planes in progress at presetn";
    for (int waited = 0; expected_planes.size() != 0 || span_ordinal < ordinal + stop_plane + 1; waited++) begin
      @(posedge clk);
      if (waited > 40000) begin
        fail("planes in progress at presetn did not finish");
        break;
      end
    end
    wait_status(1'b0, 1'b1, 20, "after presetn");
    repeat (500) @(posedge clk);
    if (span_taken != 0 || planes_since_reset != stop_plane + 1) begin
      fail($sformatf("%0d planes and %0d further beats taken after presetn, expected %0d planes and none",
                     planes_since_reset, span_taken, stop_plane + 1));
    end
    check_counters("after presetn");

    step = "run set again after presetn";
    configure(0);
    set_run(1'b1);
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // Both resets, and resets across a template read
  // --------------------------------------------------------------------------

  task automatic sweep_iteration(int kind, real offset, int iteration);
    logic [63:0]   word;
    logic [63:0]   sentinel;
    logic [31:0]   data;
    apb_outcome_t  outcome;
    real           access_end  = 0.0;
    real           reset_start = 0.0;
    bit            fit_domain;
    bit            apb_domain;
    int            copy;
    int            address;
    int            setups;
    int            ticket;
    int            tickets [3];

    fit_domain = kind != 1;
    apb_domain = kind != 0;
    copy       = iteration % 8;
    address    = (iteration * 29 + 3) % 256;
    word       = template_mem[address][63:0];
    sentinel   = ~word;

    tickets[0] = apb_post(1'b1, REG_TPL_ADDR, {21'h0, 3'(copy), 8'(address)});
    tickets[1] = apb_post(1'b1, REG_TPL_DATA0, sentinel[31:0]);
    tickets[2] = apb_post(1'b1, REG_TPL_DATA1, sentinel[63:32]);
    foreach (tickets[index]) begin
      check_write(tickets[index]);
    end
    setups = apb_setups;
    ticket = apb_post(1'b1, REG_TPL_CMD, CMD_READ);
    fork
      begin
        apb_wait(ticket, data, outcome);
        access_end = apb_end_times[ticket - 1];
      end
      begin
        wait (apb_setups != setups);
        #(offset);
        reset_start = $realtime;
        pulse_resets(fit_domain, apb_domain);
      end
    join

    // Outcome of the interrupted read. A read that ends in the time step in
    // which presetn falls was cut by it, but rst_n refuses no read that soon.
    if (outcome == APB_TIMEOUT
        || (outcome == APB_ABANDONED && !apb_domain)
        || (outcome == APB_REFUSED && (!fit_domain || access_end <= reset_start))
        || (outcome != APB_DONE && access_end < reset_start)) begin
      fail($sformatf("template read with %s %0.3f ns into it ended %s",
                     kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both resets"), offset, outcome.name()));
    end

    if (apb_domain) begin
      wait_apb_release();
    end
    wait_fit_ready("after a reset in a template read");

    // Data of the interrupted read
    if (!apb_domain) begin
      read_register(REG_TPL_DATA0, data);
      if (data !== (outcome == APB_DONE ? word[31:0] : sentinel[31:0])) begin
        fail($sformatf("TPL_DATA0 reads 0x%08h after a template read that ended %s",
                       data, outcome.name()));
      end
    end else begin
      write_register(REG_TPL_ADDR, {21'h0, 3'(copy), 8'(address)});
    end

    // Next access, with the data read back to back
    tickets[0] = apb_post(1'b1, REG_TPL_CMD, CMD_READ);
    tickets[1] = apb_post(1'b0, REG_TPL_DATA0, '0);
    tickets[2] = apb_post(1'b0, REG_TPL_DATA1, '0);
    check_write(tickets[0]);
    for (int index = 1; index < 3; index++) begin
      apb_wait(tickets[index], data, outcome);
      if (outcome != APB_DONE || data !== (index == 1 ? word[31:0] : word[63:32])) begin
        fail($sformatf("%s reads 0x%08h (%s) in the access after a reset, expected 0x%08h",
                       register_name(apb_addresses[tickets[index] - 1]), data, outcome.name(),
                       index == 1 ? word[31:0] : word[63:32]));
      end
    end
  endtask

  task automatic run_reset_both();
    logic [31:0]   data;
    apb_outcome_t  outcome;
    real           length;
    int            iteration;
    int            ticket;

    load_case("basic");

    // Random start state
    step          = "random inputs before the first reset";
    rst_n         = 1'b1;
    presetn       = 1'b1;
    random_inputs = 1'b1;
    apb_random    = 1'b1;
    #(40 * PCLK_PERIOD_NS);
    random_inputs = 1'b0;
    apb_random    = 1'b0;
    #(2 * PCLK_PERIOD_NS);

    step  = "both resets";
    armed = 1'b1;
    fork
      pulse_resets(1'b1, 1'b1);
      offer_access_in_reset();
    join
    wait_apb_release();
    check_register_resets("after both resets");
    wait_fit_ready("after both resets");
    wait_status(1'b0, 1'b1, 4, "after both resets");
    check_counters("after both resets");
    load_template(0);
    configure(0);

    // Length of one template read, with the return of the handshake
    step = "template read timing";
    write_register(REG_TPL_ADDR, 32'h0);
    ticket = apb_post(1'b1, REG_TPL_CMD, CMD_READ);
    apb_wait(ticket, data, outcome);
    length = apb_end_times[ticket - 1] - apb_setup_time + 3.0 * PCLK_PERIOD_NS;
    $display("template read handshake: %0.3f ns swept in steps of %0.4f ns", length, clk_period_ns);

    // Sweep of the reset start, rst_n, presetn, then both
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      step = $sformatf("reset sweep %0d", kind);
      for (int offset = 0; offset * clk_period_ns < length; offset++) begin
        sweep_iteration(kind, offset * clk_period_ns, iteration);
        iteration++;
      end
    end
    $display("reset sweep: %0d resets", iteration);

    step = "planes after the sweep";
    configure(0);
    void'(queue_case(0));
    set_run(1'b1);
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // Run cleared and set again
  // --------------------------------------------------------------------------

  // After a short run, at most one plane may have started, and its results
  // must be sent before the fit domain reads stopped and idle
  task automatic check_short_run(int planes_before, string when);
    int  started;
    repeat (100) @(posedge clk);
    wait_status(1'b0, 1'b1, 400, when);
    if (expected_planes.size() != 0) begin
      fail($sformatf("%0d planes await results when STATUS reads stopped and idle %s",
                     expected_planes.size(), when));
    end
    repeat (500) @(posedge clk);
    started = planes_since_reset - planes_before;
    $display("planes started %s: %0d", when, started);
    if (started > 1) begin
      fail($sformatf("%0d planes started %s, at most one may", started, when));
    end
  endtask

  task automatic run_run_toggle();
    int  first;
    int  last;
    int  planes_before;
    int  tickets [2];

    load_case("basic");
    load_case("random");
    if (case_plane_count[0] < 2) begin
      fail("case basic needs two planes for the run toggle");
      return;
    end
    bring_up(0);
    first = queue_case(0);
    set_run(1'b1);

    // Run cleared and set again inside a plane resumes the run
    step = "short clear of run";
    wait_span(first + 1, 40);
    set_run(1'b0);
    write_refused(REG_THRESHOLD, 32'h0000_0BAD, "just after run is cleared");
    read_expect(REG_STATUS, STATUS_ACTIVE, STATUS_ACTIVE, "before the plane ends");
    set_run(1'b1);

    step = "run cleared in the last plane";
    last = first + case_plane_count[0] - 1;
    wait_span(last, 128);
    set_run(1'b0);
    write_refused(REG_THRESHOLD, 32'h0000_0BAD, "during the drain");
    write_refused(REG_GAIN, 32'h0000_0101, "during the drain");
    write_refused(REG_TPL_ADDR, 32'h0000_0001, "during the drain");
    write_refused(REG_TPL_DATA0, 32'h0000_0001, "during the drain");
    write_refused(REG_TPL_CMD, CMD_READ, "during the drain");
    wait_status(1'b0, 1'b1, 100, "after the drain");
    if (expected_planes.size() != 0 || !source_done()) begin
      fail($sformatf("%0d planes of case basic still outstanding when STATUS reads idle",
                     expected_planes.size()));
    end

    step = "run with the configuration of case random";
    load_template(1);
    configure(1);
    void'(queue_case(1));
    set_run(1'b1);
    finish_case(1);

    // Run high for two pclk cycles
    step          = "run set and cleared back to back";
    planes_before = planes_since_reset;
    void'(queue_planes(1, 0, 2));
    tickets[0] = apb_post(1'b1, REG_CTRL, 32'h1);
    tickets[1] = apb_post(1'b1, REG_CTRL, 32'h0);
    check_write(tickets[0]);
    check_write(tickets[1]);
    check_short_run(planes_before, "after run was set and cleared back to back");

    // Run high for one pclk cycle, then cleared by presetn
    step          = "run set just before presetn";
    planes_before = planes_since_reset;
    tickets[0]    = apb_post(1'b1, REG_CTRL, 32'h1);
    wait (apb_finished >= tickets[0]);
    #(RELEASE_PHASE * PCLK_PERIOD_NS);
    pulse_resets(1'b0, 1'b1);
    check_write(tickets[0]);
    wait_apb_release();
    check_register_resets("after presetn");
    check_short_run(planes_before, "after run was set in the last pclk cycle before presetn");
    check_counters("after the short runs");
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone cutting a plane
  // --------------------------------------------------------------------------

  localparam real  CUT_RESET_NS  = 150.0;
  localparam int   CUT_BEAT      = 64;
  localparam int   DROP_PAUSE    = 32;
  localparam int   WAIT_CYCLES   = 20;
  localparam int   READY_CYCLES  = 8;

  int  cut_normal [$];
  int  cut_long   = -1;
  int  cut_checked_before = 0;

  function automatic int queue_plane_list(int planes [$]);
    int  ordinal;
    ordinal = planes_queued;
    foreach (planes[index]) begin
      source_planes.push_back(planes[index]);
      planes_queued++;
    end
    return ordinal;
  endfunction

  task automatic hold_source(int ordinal, int beat);
    hold_span = ordinal;
    hold_beat = beat;
    wait_span(ordinal, beat);
  endtask

  // The held source is let go once strip_ready has fallen, so the next beat
  // of the cut plane is offered all through the reset. It stays held where
  // that beat would end the drop before the drop can be seen.
  task automatic cut_reset(bit clear_run, bit let_go = 1'b1);
    @(negedge clk);
    pulse_cut_reset(clear_run, let_go);
    wait_fit_ready("after rst_n cut a plane");
  endtask

  task automatic pulse_cut_reset(bit clear_run, bit let_go);
    fork
      pulse_resets(1'b1, 1'b0, CUT_RESET_NS);
      begin
        repeat (4) @(posedge clk);
        if (let_go) begin
          hold_span = NO_HOLD;
        end
      end
      begin
        if (clear_run) begin
          repeat (2) @(posedge pclk);
          set_run(1'b0);
        end
      end
    join
  endtask

  task automatic check_drop_waiting(string when);
    drop_waiting = 1'b1;
    read_expect(REG_STATUS, STATUS_IDLE, STATUS_MASK, when);
    repeat (WAIT_CYCLES) @(posedge pclk);
    read_expect(REG_STATUS, STATUS_IDLE, STATUS_MASK, when);
    drop_waiting = 1'b0;
  endtask

  // Run set again with the source paused inside the beats to be dropped
  task automatic check_drop_running(int ordinal, int beat, string when);
    int  low_cycles;

    hold_span = ordinal;
    hold_beat = beat;
    set_run(1'b1);
    wait_span(ordinal, beat);
    if (!drop_to_last) begin
      fail($sformatf("the drop had ended before the source paused at beat %0d %s", beat, when));
    end
    wait_status_bits(STATUS_ACTIVE, STATUS_ACTIVE | STATUS_FIT_RESET, 6, when);
    low_cycles = 0;
    repeat (READY_CYCLES) begin
      @(posedge clk);
      low_cycles += int'(strip_ready !== 1'b1);
    end
    if (low_cycles != 0) begin
      fail($sformatf("strip_ready low in %0d of %0d cycles during the drop %s", low_cycles, READY_CYCLES, when));
    end
    hold_span = NO_HOLD;
  endtask

  task automatic wait_status_bits(logic [31:0] expected, logic [31:0] mask, int polls, string when);
    logic [31:0]  status;
    for (int poll = 0; poll < polls; poll++) begin
      read_register(REG_STATUS, status);
      if ((status & mask) === expected) begin
        return;
      end
    end
    fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h in bits 0x%08h", status, when, expected, mask));
  endtask

  // Every plane after the cut is sent, from sequence number 0
  task automatic check_after_cut(int planes, string when);
    wait_results(when);
    check_counters(when);
    if (planes_since_reset != planes || planes_checked - cut_checked_before != planes) begin
      fail($sformatf("%0d planes received and %0d checked %s, expected %0d", planes_since_reset,
                     planes_checked - cut_checked_before, when, planes));
    end
  endtask

  // The block takes the start that begins the drop at the third rising clk
  // edge after the run write ends, behind the two-stage synchronizer, and at
  // the fifth after a release of rst_n with run set, behind the reset
  // synchronizer and the two unit stages. Each sweep starts one edge earlier.
  localparam int  RUN_START_EDGE     = 3;
  localparam int  RELEASE_START_EDGE = 5;
  localparam int  DROP_SWEEP_CYCLES  = 4;
  localparam int  DROP_SWEEP_LIMIT   = 12;
  localparam int  BEFORE_DROP        = -1;

  int  sweep_pairs = 0;

  // The release waits for a falling clk edge. A release after a fixed time
  // can meet a rising edge (at a clk period of 0.8 ns it does), and then the
  // edge at which the block leaves reset is a simulation race.
  task automatic cut_reset_run_kept();
    fork
      begin
        rst_n = 1'b0;
        #(CUT_RESET_NS);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk);
        hold_span = NO_HOLD;
      end
    join
  endtask

  // A plane cut, then rst_n again on the falling clk edge after rising edge
  // fall_edge, counted from the end of the run write or from the release of
  // the cut with run kept set. Gives the cycle of the drop that rst_n cut.
  task automatic drop_start_reset(bit run_kept, int fall_edge, output int drop_cycle);
    real    since;
    int     ordinal;
    int     run_write;
    int     counted;
    int     ready_edge;
    string  when;

    ordinal = queue_plane_list('{cut_normal[sweep_pairs % 3], cut_normal[(sweep_pairs + 1) % 3]});
    sweep_pairs++;
    hold_source(ordinal, CUT_BEAT);

    // First cut
    if (run_kept) begin
      @(negedge clk);
      cut_reset_run_kept();
      since = $realtime;
    end else begin
      cut_reset(1'b1);
      run_write = apb_post(1'b1, REG_CTRL, 32'h1);
      wait (apb_finished >= run_write);
      since = apb_end_times[run_write - 1];
    end

    // A rising edge in the time step of the write or the release is not
    // counted, because the block's flops still see the old value there
    counted    = 0;
    ready_edge = 0;
    while (counted < fall_edge) begin
      @(posedge clk);
      if ($realtime > since) begin
        counted++;
        @(negedge clk);
        if (ready_edge == 0 && strip_ready === 1'b1) begin
          ready_edge = counted;
        end
      end
    end
    drop_cycle = ready_edge == 0 ? BEFORE_DROP : fall_edge - ready_edge;

    // Second rst_n
    pulse_cut_reset(1'b1, 1'b1);
    wait_fit_ready("after rst_n at the start of a drop");
    if (!run_kept) begin
      check_write(run_write);
    end

    when = {"after rst_n ",
            drop_cycle == BEFORE_DROP ? "before the drop" : $sformatf("in cycle %0d of the drop", drop_cycle),
            run_kept ? " begun out of reset" : " begun by a run write"};
    cut_checked_before = planes_checked;
    set_run(1'b1);
    check_after_cut(1, when);
  endtask

  task automatic sweep_drop_start(bit run_kept);
    string  begun;
    string  since;
    int     start_edge;
    int     fall_edge;
    int     drop_cycle;
    bit     first_cycle_cut;

    begun           = run_kept ? "out of reset" : "by a run write";
    since           = run_kept ? "the release" : "the run write";
    start_edge      = run_kept ? RELEASE_START_EDGE : RUN_START_EDGE;
    drop_cycle      = BEFORE_DROP;
    first_cycle_cut = 1'b0;
    $display("sweep of rst_n over a drop begun %s", begun);
    for (fall_edge = start_edge - 1; drop_cycle < DROP_SWEEP_CYCLES; fall_edge++) begin
      if (fall_edge > start_edge + DROP_SWEEP_LIMIT) begin
        fail($sformatf("no drop begun %s up to clk edge %0d after %s", begun, fall_edge - 1, since));
        return;
      end
      step = $sformatf("rst_n at clk edge %0d after %s", fall_edge, since);
      drop_start_reset(run_kept, fall_edge, drop_cycle);
      if (fall_edge == start_edge - 1 && drop_cycle != BEFORE_DROP) begin
        fail($sformatf("rst_n at clk edge %0d after %s fell in cycle %0d of the drop, not before it",
                       fall_edge, since, drop_cycle));
      end
      first_cycle_cut |= drop_cycle == 0;
    end
    if (!first_cycle_cut) begin
      fail($sformatf("no rst_n fell in the first cycle of a drop begun %s", begun));
    end
    $display("drop begun %s: rst_n at clk edges %0d to %0d after %s", begun, start_edge - 1, fall_edge - 1, since);
  endtask

  task automatic run_reset_cut();
    int  ordinal;

    load_case("framing");
    for (int plane = 0; plane < total_planes; plane++) begin
      if (!plane_frame_error[plane] && plane_span_end[plane] - plane_first_beat[plane] == 256) begin
        cut_normal.push_back(plane);
      end
      if (cut_long < 0 && plane_span_end[plane] - plane_first_beat[plane] > 256) begin
        cut_long = plane;
      end
    end
    if (cut_normal.size() < 3 || cut_long < 0) begin
      fail("case framing needs three normal planes and one longer than 256 beats");
      return;
    end
    bring_up(0);
    set_run(1'b1);

    // Run cleared while rst_n is low
    step = "run cleared during rst_n";
    ordinal = queue_plane_list('{cut_normal[0], cut_normal[1], cut_normal[2]});
    hold_source(ordinal, CUT_BEAT);
    cut_reset(1'b1);
    cut_checked_before = planes_checked;
    check_drop_waiting("with run cleared during rst_n");
    check_drop_running(ordinal, CUT_BEAT + DROP_PAUSE, "after run cleared during rst_n");
    check_after_cut(2, "after run cleared during rst_n");

    // Run cleared just before rst_n, the plane still being received
    step = "run cleared before rst_n";
    ordinal = queue_plane_list('{cut_normal[1], cut_normal[2]});
    hold_source(ordinal, CUT_BEAT);
    set_run(1'b0);
    hold_source(ordinal, 2 * CUT_BEAT);
    cut_reset(1'b0);
    cut_checked_before = planes_checked;
    check_drop_waiting("with run cleared before rst_n");
    check_drop_running(ordinal, 2 * CUT_BEAT + DROP_PAUSE, "after run cleared before rst_n");
    check_after_cut(1, "after run cleared before rst_n");

    // presetn alone clears run, rst_n then falls in the plane being finished
    step = "presetn, then rst_n in the plane";
    ordinal = queue_plane_list('{cut_normal[2], cut_normal[0]});
    hold_source(ordinal, CUT_BEAT);
    @(posedge pclk);
    #(RELEASE_PHASE * PCLK_PERIOD_NS);
    pulse_resets(1'b0, 1'b1);
    wait_apb_release();
    hold_source(ordinal, 2 * CUT_BEAT);
    cut_reset(1'b0);
    cut_checked_before = planes_checked;
    configure(0);
    check_drop_waiting("after presetn, then rst_n");
    check_drop_running(ordinal, 2 * CUT_BEAT + DROP_PAUSE, "after presetn, then rst_n");
    check_after_cut(1, "after presetn, then rst_n");

    // presetn alone between the release of rst_n and the next run
    step = "presetn after rst_n";
    ordinal = queue_plane_list('{cut_normal[0], cut_normal[1]});
    hold_source(ordinal, CUT_BEAT);
    cut_reset(1'b1);
    cut_checked_before = planes_checked;
    @(posedge pclk);
    #(RELEASE_PHASE * PCLK_PERIOD_NS);
    pulse_resets(1'b0, 1'b1);
    wait_apb_release();
    configure(0);
    check_drop_waiting("with presetn after rst_n");
    check_drop_running(ordinal, CUT_BEAT + DROP_PAUSE, "with presetn after rst_n");
    check_after_cut(1, "with presetn after rst_n");

    // Drop after beat 255 without strip_last cut by rst_n
    step = "rst_n in the drop after beat 255";
    ordinal = queue_plane_list('{cut_long, cut_normal[2]});
    hold_source(ordinal, 256);
    cut_reset(1'b1, 1'b0);
    cut_checked_before = planes_checked;
    check_drop_waiting("after rst_n in the drop after beat 255");
    check_drop_running(ordinal, 256, "after rst_n in the drop after beat 255");
    check_after_cut(1, "after rst_n in the drop after beat 255");

    // Both resets after a cut forget it, and the source restarts at a plane
    step = "both resets after a cut";
    ordinal = queue_plane_list('{cut_normal[0], cut_normal[1]});
    hold_source(ordinal, CUT_BEAT);
    cut_reset(1'b1);
    fork
      pulse_resets(1'b1, 1'b1);
      begin
        #(RESET_NS / 2.0);
        restart_source = 1'b1;
      end
    join
    wait_apb_release();
    wait_fit_ready("after both resets");
    cut_checked_before = planes_checked;
    configure(0);
    check_drop_waiting("with run clear after both resets");
    set_run(1'b1);
    check_after_cut(1, "after both resets");

    // rst_n again as the drop starts, after a run write or out of reset.
    // The bench stops at its first failing plane, so the planted fault of
    // the cut-plane flag also runs with the second sweep first.
    if ($test$plusargs("release_sweep_first")) begin
      sweep_drop_start(1'b1);
      sweep_drop_start(1'b0);
    end else begin
      sweep_drop_start(1'b0);
      sweep_drop_start(1'b1);
    end

    finish_case(0);
  endtask

  // ==========================================================================
  // Test selection and watchdog
  // ==========================================================================

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_bench();
    end
    $display("test %s, clk period %0.4f ns", test_name, clk_period_ns);
    case (test_name)
      "basic":      run_case("basic", SINK_READY, 0);
      "workload":   run_workload();
      "stalls":     run_case("random", SINK_RANDOM, 30);
      "framing":    run_framing();
      "empty":      run_case("empty", SINK_READY, 0);
      "lanes":      run_case("lanes", SINK_READY, 0);
      "burst":      run_burst();
      "apb":        run_apb();
      "reset_clk": begin
        run_reset_clk();
        run_reset_cut();
      end
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "run_toggle": run_run_toggle();
      "reset_cut":  run_reset_cut();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // Limits near twice the simulated length of a passing run
  initial begin : watchdog
    real  limit_ns;
    limit_ns = 80_000.0;
    if ($test$plusargs("test=reset_cut")) begin
      limit_ns = 110_000.0;
    end
    if ($test$plusargs("test=run_toggle")) begin
      limit_ns = 150_000.0;
    end
    if ($test$plusargs("test=reset_clk")) begin
      limit_ns = 170_000.0;
    end
    if ($test$plusargs("test=reset_both")) begin
      limit_ns = 300_000.0;
    end
    #(limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns in step '%s'", limit_ns, step));
    finish_bench();
  end

endmodule
