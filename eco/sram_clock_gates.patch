Release 1.2 engineering change: each SRAM wrapper gates its macro's clock
with the macro's chip enable, through the project's clock gate, and the
shift enable holds the gate open in scan shift. The macro keeps its chip
enable pin. The template store and the peak finder pass the shift enable
to their SRAM wrappers.

Applied with patch -p1 to a copy of rtl/ (make eco-rtl).

diff --git a/rtl/sft_peak_finder.sv b/rtl/sft_peak_finder.sv
--- a/rtl/sft_peak_finder.sv
+++ b/rtl/sft_peak_finder.sv
@@ -115,21 +115,23 @@ module sft_peak_finder
   end
 
   sft_sram_256x128 u_strip_buf0 (
-    .clk   (clk),
-    .ce    (buffer_enable[0]),
-    .we    (buffer_write[0]),
-    .addr  (buffer_address[0]),
-    .wdata (write_data),
-    .rdata (read_data[0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (buffer_enable[0]),
+    .we      (buffer_write[0]),
+    .addr    (buffer_address[0]),
+    .wdata   (write_data),
+    .rdata   (read_data[0])
   );
 
   sft_sram_256x128 u_strip_buf1 (
-    .clk   (clk),
-    .ce    (buffer_enable[1]),
-    .we    (buffer_write[1]),
-    .addr  (buffer_address[1]),
-    .wdata (write_data),
-    .rdata (read_data[1])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (buffer_enable[1]),
+    .we      (buffer_write[1]),
+    .addr    (buffer_address[1]),
+    .wdata   (write_data),
+    .rdata   (read_data[1])
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/sft_sram_256x128.sv b/rtl/sft_sram_256x128.sv
--- a/rtl/sft_sram_256x128.sv
+++ b/rtl/sft_sram_256x128.sv
@@ -4,6 +4,7 @@
 
 module sft_sram_256x128 (
   input  logic          clk,
+  input  logic          scan_en,
   input  logic          ce,
   input  logic          we,
   input  logic [7:0]    addr,
@@ -11,8 +12,21 @@ module sft_sram_256x128 (
   output logic [127:0]  rdata
 );
 
-  fakeram_256x128 u_ram (
+  // The macro draws its clock energy on every edge, enabled or not, so its
+  // clock runs only in the cycles that read or write it. Scan shift holds
+  // the gate open, so the macro is clocked in every shift cycle.
+  logic ram_clk;
+
+  sft_clock_gate u_clock_gate (
     .clk     (clk),
+    .rst_n   (1'b1),
+    .enable  (ce),
+    .scan_en (scan_en),
+    .gclk    (ram_clk)
+  );
+
+  fakeram_256x128 u_ram (
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff --git a/rtl/sft_sram_256x64.sv b/rtl/sft_sram_256x64.sv
--- a/rtl/sft_sram_256x64.sv
+++ b/rtl/sft_sram_256x64.sv
@@ -4,6 +4,7 @@
 
 module sft_sram_256x64 (
   input  logic          clk,
+  input  logic          scan_en,
   input  logic          ce,
   input  logic          we,
   input  logic [7:0]    addr,
@@ -11,8 +12,21 @@ module sft_sram_256x64 (
   output logic [63:0]   rdata
 );
 
-  fakeram_256x64 u_ram (
+  // The macro draws its clock energy on every edge, enabled or not, so its
+  // clock runs only in the cycles that read or write it. Scan shift holds
+  // the gate open, so the macro is clocked in every shift cycle.
+  logic ram_clk;
+
+  sft_clock_gate u_clock_gate (
     .clk     (clk),
+    .rst_n   (1'b1),
+    .enable  (ce),
+    .scan_en (scan_en),
+    .gclk    (ram_clk)
+  );
+
+  fakeram_256x64 u_ram (
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff --git a/rtl/sft_template_store.sv b/rtl/sft_template_store.sv
--- a/rtl/sft_template_store.sv
+++ b/rtl/sft_template_store.sv
@@ -7,6 +7,7 @@ module sft_template_store
 (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    scan_en,
 
   // Tile side
   input  logic [TILES-1:0]        tile_rd,
@@ -52,75 +53,83 @@ module sft_template_store
   // --------------------------------------------------------------------------
 
   sft_sram_256x64 u_tpl0 (
-    .clk   (clk),
-    .ce    (sram_ce[0]),
-    .we    (sram_we),
-    .addr  (sram_addr[0]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[0]),
+    .we      (sram_we),
+    .addr    (sram_addr[0]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[0])
   );
 
   sft_sram_256x64 u_tpl1 (
-    .clk   (clk),
-    .ce    (sram_ce[1]),
-    .we    (sram_we),
-    .addr  (sram_addr[1]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[1])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[1]),
+    .we      (sram_we),
+    .addr    (sram_addr[1]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[1])
   );
 
   sft_sram_256x64 u_tpl2 (
-    .clk   (clk),
-    .ce    (sram_ce[2]),
-    .we    (sram_we),
-    .addr  (sram_addr[2]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[2])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[2]),
+    .we      (sram_we),
+    .addr    (sram_addr[2]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[2])
   );
 
   sft_sram_256x64 u_tpl3 (
-    .clk   (clk),
-    .ce    (sram_ce[3]),
-    .we    (sram_we),
-    .addr  (sram_addr[3]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[3])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[3]),
+    .we      (sram_we),
+    .addr    (sram_addr[3]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[3])
   );
 
   sft_sram_256x64 u_tpl4 (
-    .clk   (clk),
-    .ce    (sram_ce[4]),
-    .we    (sram_we),
-    .addr  (sram_addr[4]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[4])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[4]),
+    .we      (sram_we),
+    .addr    (sram_addr[4]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[4])
   );
 
   sft_sram_256x64 u_tpl5 (
-    .clk   (clk),
-    .ce    (sram_ce[5]),
-    .we    (sram_we),
-    .addr  (sram_addr[5]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[5])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[5]),
+    .we      (sram_we),
+    .addr    (sram_addr[5]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[5])
   );
 
   sft_sram_256x64 u_tpl6 (
-    .clk   (clk),
-    .ce    (sram_ce[6]),
-    .we    (sram_we),
-    .addr  (sram_addr[6]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[6])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[6]),
+    .we      (sram_we),
+    .addr    (sram_addr[6]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[6])
   );
 
   sft_sram_256x64 u_tpl7 (
-    .clk   (clk),
-    .ce    (sram_ce[7]),
-    .we    (sram_we),
-    .addr  (sram_addr[7]),
-    .wdata (apb_wdata),
-    .rdata (tile_data[7])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (sram_ce[7]),
+    .we      (sram_we),
+    .addr    (sram_addr[7]),
+    .wdata   (apb_wdata),
+    .rdata   (tile_data[7])
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/sft_top.sv b/rtl/sft_top.sv
--- a/rtl/sft_top.sv
+++ b/rtl/sft_top.sv
@@ -302,6 +302,7 @@ module sft_top
   sft_template_store u_template_store (
     .clk        (clk),
     .rst_n      (spine_rst_n),
+    .scan_en    (scan_en),
     .tile_rd    (tpl_rd),
     .tile_addr  (tpl_addr),
     .tile_data  (tpl_data),
