--- a/rtl/bf_sram_64x64.sv
+++ b/rtl/bf_sram_64x64.sv
@@ -1,5 +1,7 @@
 module bf_sram_64x64 (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        rst_n,
   input  logic        wen,
   input  logic [5:0]  waddr,
   input  logic [63:0] wdata,
@@ -8,14 +10,24 @@
   output logic [63:0] rdata
 );
 
+  logic write_enable;
+  logic read_enable;
+
+  // shift would write and read the bank with whatever the chains hold, and
+  // at the first edge after a shift the enable registers still hold the last
+  // load, since scan flops take the reset only at that edge: the domain's
+  // synchronized reset, held across it, keeps them from the macro
+  assign write_enable = wen & ~scan_en & rst_n;
+  assign read_enable = ren & ~scan_en & rst_n;
+
   fakeregfile_64x64 u_macro (
     .rdata_out (rdata),
     .raddr_in  (raddr),
-    .ren_in    (ren),
+    .ren_in    (read_enable),
     .rclk      (clk),
     .wdata_in  (wdata),
     .waddr_in  (waddr),
-    .wen_in    (wen),
+    .wen_in    (write_enable),
     .wmask_in  ({64{1'b1}}),
     .wclk      (clk)
   );
--- a/rtl/bf_top.sv
+++ b/rtl/bf_top.sv
@@ -264,6 +264,8 @@
   // banks
   bf_sram_64x64 u_bank_0 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[0]),
     .waddr (bank_waddr[5:0]),
     .wdata (bank_wdata[63:0]),
@@ -274,6 +276,8 @@
 
   bf_sram_64x64 u_bank_1 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[1]),
     .waddr (bank_waddr[11:6]),
     .wdata (bank_wdata[127:64]),
@@ -284,6 +288,8 @@
 
   bf_sram_64x64 u_bank_2 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[2]),
     .waddr (bank_waddr[17:12]),
     .wdata (bank_wdata[191:128]),
@@ -294,6 +300,8 @@
 
   bf_sram_64x64 u_bank_3 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[3]),
     .waddr (bank_waddr[23:18]),
     .wdata (bank_wdata[255:192]),
@@ -304,6 +312,8 @@
 
   bf_sram_64x64 u_bank_4 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[4]),
     .waddr (bank_waddr[29:24]),
     .wdata (bank_wdata[319:256]),
@@ -314,6 +324,8 @@
 
   bf_sram_64x64 u_bank_5 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[5]),
     .waddr (bank_waddr[35:30]),
     .wdata (bank_wdata[383:320]),
@@ -324,6 +336,8 @@
 
   bf_sram_64x64 u_bank_6 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[6]),
     .waddr (bank_waddr[41:36]),
     .wdata (bank_wdata[447:384]),
@@ -334,6 +348,8 @@
 
   bf_sram_64x64 u_bank_7 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[7]),
     .waddr (bank_waddr[47:42]),
     .wdata (bank_wdata[511:448]),
@@ -344,6 +360,8 @@
 
   bf_sram_64x64 u_bank_8 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[8]),
     .waddr (bank_waddr[53:48]),
     .wdata (bank_wdata[575:512]),
@@ -354,6 +372,8 @@
 
   bf_sram_64x64 u_bank_9 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[9]),
     .waddr (bank_waddr[59:54]),
     .wdata (bank_wdata[639:576]),
@@ -364,6 +384,8 @@
 
   bf_sram_64x64 u_bank_10 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[10]),
     .waddr (bank_waddr[65:60]),
     .wdata (bank_wdata[703:640]),
@@ -374,6 +396,8 @@
 
   bf_sram_64x64 u_bank_11 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[11]),
     .waddr (bank_waddr[71:66]),
     .wdata (bank_wdata[767:704]),
@@ -384,6 +408,8 @@
 
   bf_sram_64x64 u_bank_12 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[12]),
     .waddr (bank_waddr[77:72]),
     .wdata (bank_wdata[831:768]),
@@ -394,6 +420,8 @@
 
   bf_sram_64x64 u_bank_13 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[13]),
     .waddr (bank_waddr[83:78]),
     .wdata (bank_wdata[895:832]),
@@ -404,6 +432,8 @@
 
   bf_sram_64x64 u_bank_14 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[14]),
     .waddr (bank_waddr[89:84]),
     .wdata (bank_wdata[959:896]),
@@ -414,6 +444,8 @@
 
   bf_sram_64x64 u_bank_15 (
     .clk   (core_clk),
+    .scan_en (scan_en),
+    .rst_n   (core_rst_sync_n),
     .wen   (bank_wen[15]),
     .waddr (bank_waddr[95:90]),
     .wdata (bank_wdata[1023:960]),
