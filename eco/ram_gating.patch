--- /dev/null
+++ b/rtl/common/frr_ram_clock_gate.sv
@@ -0,0 +1,20 @@
+// RAM clock gate
+
+module frr_ram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // Keep the cell through synthesis
+  // The two RAMs of a lane have the same enables, so their gates are equal,
+  // and a merging pass must not fold them into one.
+  (* keep *) ICGx2_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- /dev/null
+++ b/rtl/sim/ICGx2_ASAP7_75t_L.v
@@ -0,0 +1,21 @@
+// Simulation model of ICGx2_ASAP7_75t_L
+
+// Written from the Liberty function: a latch open while CLK is low holds
+// ENA | SE, and GCLK is CLK gated by it.
+module ICGx2_ASAP7_75t_L (
+  output wire GCLK,
+  input  wire ENA,
+  input  wire SE,
+  input  wire CLK
+);
+
+  reg enable_latch;
+
+  always @(CLK or ENA or SE) begin
+    if (!CLK)
+      enable_latch <= ENA | SE;
+  end
+
+  assign GCLK = CLK & enable_latch;
+
+endmodule
--- a/rtl/top/frr_regfile_64x64.sv
+++ b/rtl/top/frr_regfile_64x64.sv
@@ -2,6 +2,7 @@
 
 module frr_regfile_64x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -10,16 +11,35 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Clock each port only when it is enabled
+  // The gates open in scan shift, as every clock gate of the design does.
+  frr_ram_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  frr_ram_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
     .rdata_out (read_data),
     .raddr_in  (read_address),
     .ren_in    (read_enable),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
     .wen_in    (write_enable),
-    .wclk      (clk)
+    .wclk      (write_clk)
   );
 
 endmodule
--- a/rtl/top/frr_repair_counters.sv
+++ b/rtl/top/frr_repair_counters.sv
@@ -103,6 +103,7 @@
   // Read and write the counts
   frr_regfile_64x64 u_packets (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (ram_read_enable),
     .read_address  (ram_read_address),
     .read_data     (packets_word),
@@ -113,6 +114,7 @@
 
   frr_regfile_64x64 u_bytes (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (ram_read_enable),
     .read_address  (ram_read_address),
     .read_data     (bytes_word),
