--- a/rtl/top/frr_apb_regs.sv
+++ b/rtl/top/frr_apb_regs.sv
@@ -96,6 +96,8 @@
   logic [63:0] drain_read;
   logic        command_busy;
   logic        wait_engine;
+  logic [1:0]  request_seen;
+  logic        request_recent;
   logic        busy;
   logic        aborted;
   logic        done;
@@ -164,8 +166,8 @@
   assign data_selected = table_data[32 * word[2:0] +: 32];
 
   // Read the core's mask once its drain is seen
-  // The mask changes only in a drain command, which finishes after its
-  // valid flag has crossed, or in a core reset, which clears that flag.
+  // The mask is read without a capture. A read during a drain command or a
+  // core reset can meet a change and return a mix of old and new bits.
   assign drain_read = drain_valid_sync ? drain_mask : 64'd0;
 
   always_comb begin
@@ -307,13 +309,22 @@
     end
   end
 
+  // Keep the request of the last two cycles
+  // A reset clears the request before the core's busy flag has crossed back,
+  // so a command written just before it is held here until that flag shows.
+  always_ff @(posedge clk) begin
+    request_seen <= {request_seen[0], request};
+  end
+
+  assign request_recent = request | (|request_seen);
+
   // Stay busy after a reset until the core is idle
-  // The flag follows the core during the reset, so it is already right in the
-  // first access after it.
+  // The flag follows the core and any recent request during the reset, so it
+  // is already right in the first access after it.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      wait_engine <= engine_busy_sync | acknowledge_sync;
-    end else if (!engine_busy_sync && !acknowledge_sync) begin
+      wait_engine <= engine_busy_sync | acknowledge_sync | request_recent;
+    end else if (!engine_busy_sync && !acknowledge_sync && !request_recent) begin
       wait_engine <= 1'b0;
     end
   end
--- a/rtl/top/frr_command_engine.sv
+++ b/rtl/top/frr_command_engine.sv
@@ -56,6 +56,8 @@
 
   state_t     state;
   logic       request_sync;
+  logic       withdrawn;
+  logic       request_live;
   logic       start;
   logic [2:0] opcode;
   logic       drain_load;
@@ -77,18 +79,32 @@
     .sync_out (request_sync)
   );
 
+  // Withdraw a command whose request falls before it finishes
+  // Only an APB reset takes the request away from a running command. A request
+  // that rises again before the engine is back in idle belongs to a later
+  // command, so it is read as low until then and never acknowledged.
+  always_ff @(posedge clk) begin
+    if (!reset_n || state == STATE_IDLE) begin
+      withdrawn <= 1'b0;
+    end else if (!request_sync) begin
+      withdrawn <= 1'b1;
+    end
+  end
+
+  assign request_live = request_sync & ~withdrawn;
+
   // Hold the reset flag until the request is seen low
   // A request that was high across a core reset belongs to a command the APB
   // domain will mark failed, so it must never start after the reset.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       core_reset_flag <= 1'b1;
-    end else if (!request_sync) begin
+    end else if (!request_live) begin
       core_reset_flag <= 1'b0;
     end
   end
 
-  assign start = (state == STATE_IDLE) & request_sync & ~core_reset_flag;
+  assign start = (state == STATE_IDLE) & request_live & ~core_reset_flag;
 
   // Capture the staged command
   always_ff @(posedge clk) begin
@@ -182,7 +198,7 @@
 
         // Acknowledge only a request that is still up
         STATE_FINISH: begin
-          if (request_sync) begin
+          if (request_live) begin
             acknowledge <= 1'b1;
             state       <= STATE_ACKNOWLEDGE;
           end else begin
@@ -192,7 +208,7 @@
         end
 
         STATE_ACKNOWLEDGE: begin
-          if (!request_sync) begin
+          if (!request_live) begin
             acknowledge <= 1'b0;
             engine_busy <= 1'b0;
             state       <= STATE_IDLE;
--- a/rtl/top/frr_repair_counters.sv
+++ b/rtl/top/frr_repair_counters.sv
@@ -3,6 +3,7 @@
 module frr_repair_counters (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        lane_reset_n,
   input  logic        scan_en,
   input  logic        rep_valid,
   input  logic [5:0]  rep_port,
@@ -47,8 +48,10 @@
   logic        sum_clk;
 
   // Register the event
+  // The lane's reset comes a register after this block's, so an event that
+  // leaves the lane on the last edge before it is dropped here too.
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || !lane_reset_n) begin
       event_valid <= 1'b0;
     end else begin
       event_valid <= rep_valid;
--- a/rtl/top/imlay_frr.sv
+++ b/rtl/top/imlay_frr.sv
@@ -279,6 +279,7 @@
   frr_repair_counters u_counters0 (
     .clk          (clk),
     .reset_n      (core_reset_n),
+    .lane_reset_n (lane_reset_n[0]),
     .scan_en      (scan_en),
     .rep_valid    (lane_rep_valid[0]),
     .rep_port     (lane_rep_port[0]),
@@ -340,6 +341,7 @@
   frr_repair_counters u_counters1 (
     .clk          (clk),
     .reset_n      (core_reset_n),
+    .lane_reset_n (lane_reset_n[1]),
     .scan_en      (scan_en),
     .rep_valid    (lane_rep_valid[1]),
     .rep_port     (lane_rep_port[1]),
@@ -401,6 +403,7 @@
   frr_repair_counters u_counters2 (
     .clk          (clk),
     .reset_n      (core_reset_n),
+    .lane_reset_n (lane_reset_n[2]),
     .scan_en      (scan_en),
     .rep_valid    (lane_rep_valid[2]),
     .rep_port     (lane_rep_port[2]),
@@ -462,6 +465,7 @@
   frr_repair_counters u_counters3 (
     .clk          (clk),
     .reset_n      (core_reset_n),
+    .lane_reset_n (lane_reset_n[3]),
     .scan_en      (scan_en),
     .rep_valid    (lane_rep_valid[3]),
     .rep_port     (lane_rep_port[3]),
