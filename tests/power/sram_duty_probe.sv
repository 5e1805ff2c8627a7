// ============================================================================
// sram_duty_probe.sv : SRAM chip-enable duty over a testbench run
// ============================================================================

module sram_duty_counter #(
  parameter string NAME = ""
) (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  ram_clk,
  input  logic  ce
);

  timeunit 1ns;
  timeprecision 1ps;

  // Whole run, from the first clk edge after reset release
  bit      released     = 1'b0;
  longint  edges        = 0;
  longint  enabled      = 0;
  longint  unknown      = 0;
  longint  ram_edges    = 0;
  longint  ram_disabled = 0;
  longint  ram_unknown  = 0;

  // Running totals after each clk cycle, indexed by the bench's cycle count
  longint  enabled_after      [$] = '{0};
  longint  ram_edges_after    [$] = '{0};
  longint  ram_disabled_after [$] = '{0};

  // The chip enable comes from flops whose outputs settle one step after
  // the edge, so both edges below still see the value that the macro takes
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      released = 1'b1;
    end
    if (released) begin
      edges++;
      if (ce === 1'b1) begin
        enabled++;
      end else if (ce !== 1'b0) begin
        unknown++;
      end
    end
    enabled_after.push_back(enabled);
  end

  always @(posedge ram_clk) begin
    if (released) begin
      ram_edges++;
      if (ce === 1'b0) begin
        ram_disabled++;
      end else if (ce !== 1'b1) begin
        ram_unknown++;
      end
    end
  end

  // Read between the edges, so that a macro edge is never split from its
  // cycle
  always @(negedge clk) begin
    ram_edges_after.push_back(ram_edges);
    ram_disabled_after.push_back(ram_disabled);
  end

  function automatic longint between(ref longint totals [$], input longint first, input longint last);
    if (first < 0 || last < first || last >= totals.size()) begin
      return -1;
    end
    return totals[last] - totals[first];
  endfunction

  function automatic void report(longint first, longint last);
    longint  window_edges;
    window_edges = (last > first) ? last - first : 0;
    $display("SRAM_DUTY %s edges=%0d enabled=%0d unknown=%0d ram_edges=%0d ram_disabled=%0d ram_unknown=%0d window_edges=%0d window_enabled=%0d window_ram_edges=%0d window_ram_disabled=%0d",
             NAME, edges, enabled, unknown, ram_edges, ram_disabled, ram_unknown, window_edges,
             between(enabled_after, first, last), between(ram_edges_after, first, last),
             between(ram_disabled_after, first, last));
  endfunction

endmodule


module sram_duty_probe;

  timeunit 1ns;
  timeprecision 1ps;

  sft_tb bench ();

  // --------------------------------------------------------------------------
  // Template copies
  // --------------------------------------------------------------------------

  sram_duty_counter #(.NAME("u_template_store.u_tpl0.u_ram")) tpl0 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl0.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl0.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_template_store.u_tpl1.u_ram")) tpl1 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl1.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl1.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_template_store.u_tpl2.u_ram")) tpl2 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl2.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl2.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_template_store.u_tpl3.u_ram")) tpl3 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl3.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl3.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_template_store.u_tpl4.u_ram")) tpl4 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl4.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl4.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_template_store.u_tpl5.u_ram")) tpl5 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl5.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl5.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_template_store.u_tpl6.u_ram")) tpl6 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl6.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl6.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_template_store.u_tpl7.u_ram")) tpl7 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_template_store.u_tpl7.u_ram .clk),
    .ce      (bench.dut.\u_template_store.u_tpl7.u_ram .ce_in)
  );

  // --------------------------------------------------------------------------
  // Strip buffers
  // --------------------------------------------------------------------------

  sram_duty_counter #(.NAME("u_peak_finder.u_strip_buf0.u_ram")) strip_buf0 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_peak_finder.u_strip_buf0.u_ram .clk),
    .ce      (bench.dut.\u_peak_finder.u_strip_buf0.u_ram .ce_in)
  );

  sram_duty_counter #(.NAME("u_peak_finder.u_strip_buf1.u_ram")) strip_buf1 (
    .clk     (bench.clk),
    .rst_n   (bench.rst_n),
    .ram_clk (bench.dut.\u_peak_finder.u_strip_buf1.u_ram .clk),
    .ce      (bench.dut.\u_peak_finder.u_strip_buf1.u_ram .ce_in)
  );

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  // The bench measures its rate over the cycles after the second plane's
  // last result word, up to and including the last plane's
  final begin
    longint  first;
    longint  last;
    first = -1;
    last  = -1;
    if (bench.plane_done_cycle.size() >= 2) begin
      first = bench.plane_done_cycle[1];
      last  = bench.plane_done_cycle[bench.plane_done_cycle.size() - 1];
    end
    $display("SRAM_DUTY_WINDOW first=%0d last=%0d planes=%0d cycles=%0d",
             first, last, bench.plane_done_cycle.size(), bench.cycle);
    tpl0.report(first, last);
    tpl1.report(first, last);
    tpl2.report(first, last);
    tpl3.report(first, last);
    tpl4.report(first, last);
    tpl5.report(first, last);
    tpl6.report(first, last);
    tpl7.report(first, last);
    strip_buf0.report(first, last);
    strip_buf1.report(first, last);
  end

endmodule
