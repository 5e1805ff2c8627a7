Release 1.2 testbench change: a checker on the clock pin of each of the ten
SRAM macros. In functional mode the pin must rise exactly once in every
cycle whose chip enable is high at the rising edge of clk, and never in
another cycle. While the shift enable is high it must rise in every cycle.
The first miss of each kind for a macro is a bench failure, and the counts
of every macro are printed at the end of the run.

The sign-off testbench must not reach into the block, so the checkers are
placed in a new top, sft_sram_clock_tb, which runs sft_tb unchanged as its
only instance. The sign-off runs do not include the check. It runs in the
simulator on the patched RTL (make eco-tb-sram-clock), and must fail on the
frozen RTL, where each macro takes every clk edge (make eco-tb-fault).

Applied with patch -p1 to a copy of tb/ after the RTL patch (make eco-rtl).

diff --git a/tb/sft_sram_clock_tb.sv b/tb/sft_sram_clock_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/sft_sram_clock_tb.sv
@@ -0,0 +1,110 @@
+// ============================================================================
+// sft_sram_clock_tb.sv : top-level testbench with the SRAM clock checkers
+// ============================================================================
+
+// The checkers watch pins inside the block, which the sign-off testbench
+// must not reach, so this top runs that testbench as its only instance and
+// adds them beside it.
+module sft_sram_clock_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  sft_tb bench ();
+
+  // ==========================================================================
+  // Template copies
+  // ==========================================================================
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl0")) tpl0_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl0.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl0.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl1")) tpl1_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl1.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl1.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl2")) tpl2_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl2.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl2.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl3")) tpl3_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl3.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl3.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl4")) tpl4_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl4.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl4.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl5")) tpl5_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl5.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl5.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl6")) tpl6_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl6.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl6.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_template_store.u_tpl7")) tpl7_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_template_store.u_tpl7.u_ram.clk),
+    .ce_in   (bench.dut.u_template_store.u_tpl7.u_ram.ce_in)
+  );
+
+  // ==========================================================================
+  // Strip buffers
+  // ==========================================================================
+
+  sft_tb_sram_clock_check #(.NAME("u_peak_finder.u_strip_buf0")) strip_buf0_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_peak_finder.u_strip_buf0.u_ram.clk),
+    .ce_in   (bench.dut.u_peak_finder.u_strip_buf0.u_ram.ce_in)
+  );
+
+  sft_tb_sram_clock_check #(.NAME("u_peak_finder.u_strip_buf1")) strip_buf1_clock_check (
+    .clk     (bench.clk),
+    .scan_en (bench.scan_en),
+    .ram_clk (bench.dut.u_peak_finder.u_strip_buf1.u_ram.clk),
+    .ce_in   (bench.dut.u_peak_finder.u_strip_buf1.u_ram.ce_in)
+  );
+
+  // ==========================================================================
+  // Counts
+  // ==========================================================================
+
+  final begin
+    tpl0_clock_check.report();
+    tpl1_clock_check.report();
+    tpl2_clock_check.report();
+    tpl3_clock_check.report();
+    tpl4_clock_check.report();
+    tpl5_clock_check.report();
+    tpl6_clock_check.report();
+    tpl7_clock_check.report();
+    strip_buf0_clock_check.report();
+    strip_buf1_clock_check.report();
+  end
+
+endmodule
diff --git a/tb/sft_tb_sram_clock_check.sv b/tb/sft_tb_sram_clock_check.sv
new file mode 100644
--- /dev/null
+++ b/tb/sft_tb_sram_clock_check.sv
@@ -0,0 +1,117 @@
+// ============================================================================
+// sft_tb_sram_clock_check.sv : SRAM macro clock edges follow the chip enable
+// ============================================================================
+
+module sft_tb_sram_clock_check #(
+  parameter string NAME = "sram"
+) (
+  input  logic  clk,
+  input  logic  scan_en,
+  input  logic  ram_clk,
+  input  logic  ce_in
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import sft_tb_pkg::*;
+
+  longint  cycles         = 0;
+  longint  enabled_cycles = 0;
+  longint  scan_cycles    = 0;
+  longint  unknown_cycles = 0;
+  longint  edges          = 0;
+  longint  unknown_edges  = 0;
+  longint  stray_edges    = 0;
+  longint  missed_cycles  = 0;
+
+  longint  judged_edges   = 0;
+  longint  judged_unknown = 0;
+  logic    edge_ce        = 1'bx;
+  logic    edge_scan_en   = 1'bx;
+  bit      edge_seen      = 1'b0;
+
+  // Enables as the rising clk edge takes them
+  always @(posedge clk) begin
+    edge_ce      = ce_in;
+    edge_scan_en = scan_en;
+    edge_seen    = 1'b1;
+  end
+
+  // A rise to an unknown level is counted apart, because the simulator
+  // also takes it as a rising edge.
+  always @(posedge ram_clk) begin
+    if (ram_clk === 1'b1) begin
+      edges++;
+    end else begin
+      unknown_edges++;
+    end
+  end
+
+  // The gated edge comes in the same time step as the clk edge, after it, so
+  // each cycle is judged at the falling edge that follows.
+  always @(negedge clk) begin
+    longint  cycle_edges;
+    longint  cycle_unknown;
+    bit      expected;
+    bit      known;
+
+    cycle_edges    = edges - judged_edges;
+    cycle_unknown  = unknown_edges - judged_unknown;
+    judged_edges   = edges;
+    judged_unknown = unknown_edges;
+    known          = 1'b1;
+    expected       = 1'b0;
+    if (edge_seen) begin
+      cycles++;
+      if (edge_scan_en === 1'b1) begin
+        scan_cycles++;
+        expected = 1'b1;
+      end else if (edge_scan_en === 1'b0 && edge_ce === 1'b1) begin
+        enabled_cycles++;
+        expected = 1'b1;
+      end else if (!(edge_scan_en === 1'b0 && edge_ce === 1'b0)) begin
+        unknown_cycles++;
+        known = 1'b0;
+      end
+
+      // Only the first miss of each kind is a bench failure, to keep the
+      // ten macros within the failure limit, and the rest are counted.
+      if (known && cycle_unknown != 0) begin
+        if (stray_edges == 0) begin
+          fail($sformatf("sram clock %s: clock pin unknown in a cycle with ce_in %b and scan_en %b", NAME,
+                         edge_ce, edge_scan_en));
+        end
+        stray_edges += cycle_unknown;
+      end
+      if (known && cycle_edges > longint'(expected)) begin
+        if (stray_edges == 0) begin
+          fail($sformatf("sram clock %s: %0d clock edge%s in a cycle with ce_in %b and scan_en %b", NAME,
+                         cycle_edges, cycle_edges == 1 ? "" : "s", edge_ce, edge_scan_en));
+        end
+        stray_edges += cycle_edges - longint'(expected);
+      end
+      if (known && expected && cycle_edges == 0) begin
+        if (missed_cycles == 0) begin
+          fail($sformatf("sram clock %s: no clock edge in a cycle with ce_in %b and scan_en %b", NAME,
+                         edge_ce, edge_scan_en));
+        end
+        missed_cycles++;
+      end
+    end
+  end
+
+  function automatic void report();
+    string  label;
+    label = {NAME, ":"};
+    while (label.len() < 28) begin
+      label = {label, " "};
+    end
+    $display("sram clock %s %8d cycles %8d enabled %6d scan %4d unknown %8d edges %4d stray %4d missed",
+             label, cycles, enabled_cycles, scan_cycles, unknown_cycles, edges, stray_edges, missed_cycles);
+    if (cycles == 0) begin
+      fail($sformatf("sram clock %s: no cycle was judged", NAME));
+    end
+  endfunction
+
+endmodule
