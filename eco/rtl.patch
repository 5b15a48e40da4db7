diff -ruN a/rtl/top/frr_apb_regs.sv b/rtl/top/frr_apb_regs.sv
--- a/rtl/top/frr_apb_regs.sv
+++ b/rtl/top/frr_apb_regs.sv
@@ -23,9 +23,10 @@
   input  logic         acknowledge,
   input  logic         engine_busy,
   input  logic         core_reset_flag,
+  input  logic         drain_valid,
 
   // Staged command
-  output logic [1:0]   command_opcode,
+  output logic [2:0]   command_opcode,
   output logic [1:0]   table_target,
   output logic [3:0]   table_lanes,
   output logic [7:0]   table_address,
@@ -36,7 +37,10 @@
   // Counter capture from the core
   input  logic [63:0]  capture_packets,
   input  logic [63:0]  capture_bytes,
-  input  logic [63:0]  capture_live
+  input  logic [63:0]  capture_live,
+
+  // Drain mask in the core
+  input  logic [63:0]  drain_mask
 );
 
   localparam logic [31:0] ID_VALUE = 32'h494D4652;
@@ -57,6 +61,8 @@
   localparam logic [9:0] WORD_BYTES_HI     = 10'h01B;
   localparam logic [9:0] WORD_LIVE_LO      = 10'h01C;
   localparam logic [9:0] WORD_LIVE_HI      = 10'h01D;
+  localparam logic [9:0] WORD_DRAIN_LO     = 10'h01E;
+  localparam logic [9:0] WORD_DRAIN_HI     = 10'h01F;
 
   logic [9:0]  word;
   logic        is_id;
@@ -68,10 +74,12 @@
   logic        is_status;
   logic        is_select;
   logic        is_readback;
+  logic        is_drain;
   logic        is_mapped;
   logic        is_read_only;
   logic        is_staged;
   logic        opcode_nonzero;
+  logic        opcode_reserved;
 
   logic        sample;
   logic        complete;
@@ -84,6 +92,8 @@
   logic        acknowledge_sync;
   logic        engine_busy_sync;
   logic        core_reset_sync;
+  logic        drain_valid_sync;
+  logic [63:0] drain_read;
   logic        command_busy;
   logic        wait_engine;
   logic        busy;
@@ -115,6 +125,12 @@
     .sync_out (core_reset_sync)
   );
 
+  frr_sync2 u_drain_valid_sync (
+    .clk      (clk),
+    .async_in (drain_valid),
+    .sync_out (drain_valid_sync)
+  );
+
   // Decode the address
   assign word           = apb_addr[11:2];
   assign is_id          = (word == WORD_ID);
@@ -126,10 +142,14 @@
   assign is_status      = (word == WORD_STATUS);
   assign is_select      = (word == WORD_CNT_SELECT);
   assign is_readback    = (word >= WORD_PACKETS_LO) & (word <= WORD_LIVE_HI);
-  assign is_read_only   = is_id | is_status | is_readback;
+  assign is_drain       = (word == WORD_DRAIN_LO) | (word == WORD_DRAIN_HI);
+  assign is_read_only   = is_id | is_status | is_readback | is_drain;
   assign is_staged      = is_target | is_lanes | is_address | is_data | is_select | is_command;
   assign is_mapped      = is_read_only | is_staged;
-  assign opcode_nonzero = (apb_wdata[1:0] != 2'd0);
+  assign opcode_nonzero = (apb_wdata[2:0] != 3'd0);
+
+  // Opcodes 5 to 7 are reserved
+  assign opcode_reserved = apb_wdata[2] & (apb_wdata[1:0] != 2'd0);
 
   assign busy = command_busy | wait_engine;
 
@@ -137,11 +157,17 @@
   assign access_error = ~is_mapped
                       | (apb_write & is_read_only)
                       | (apb_write & is_staged & busy)
-                      | (apb_write & is_command & opcode_nonzero & core_reset_sync);
+                      | (apb_write & is_command & opcode_nonzero & core_reset_sync)
+                      | (apb_write & is_command & opcode_reserved);
 
   // Select the read data
   assign data_selected = table_data[32 * word[2:0] +: 32];
 
+  // Read the core's mask once its drain is seen
+  // The mask changes only in a drain command, which finishes after its
+  // valid flag has crossed, or in a core reset, which clears that flag.
+  assign drain_read = drain_valid_sync ? drain_mask : 64'd0;
+
   always_comb begin
     read_value = '0;
     case (word)
@@ -149,7 +175,7 @@
       WORD_TW_TARGET:  read_value = {30'd0, table_target};
       WORD_TW_LANES:   read_value = {28'd0, table_lanes};
       WORD_TW_ADDRESS: read_value = {24'd0, table_address};
-      WORD_STATUS:     read_value = {28'd0, core_reset_sync, failed, done, busy};
+      WORD_STATUS:     read_value = {27'd0, drain_valid_sync, core_reset_sync, failed, done, busy};
       WORD_CNT_SELECT: read_value = {18'd0, select_port, 6'd0, select_lane};
       WORD_PACKETS_LO: read_value = readback[0];
       WORD_PACKETS_HI: read_value = readback[1];
@@ -157,6 +183,8 @@
       WORD_BYTES_HI:   read_value = readback[3];
       WORD_LIVE_LO:    read_value = readback[4];
       WORD_LIVE_HI:    read_value = readback[5];
+      WORD_DRAIN_LO:   read_value = drain_read[31:0];
+      WORD_DRAIN_HI:   read_value = drain_read[63:32];
       default: begin
         if (is_data) begin
           read_value = data_selected;
@@ -271,7 +299,7 @@
       if (command_start) begin
         request        <= 1'b1;
         command_busy   <= 1'b1;
-        command_opcode <= apb_wdata[1:0];
+        command_opcode <= apb_wdata[2:0];
         aborted        <= 1'b0;
         done           <= 1'b0;
         failed         <= 1'b0;
@@ -291,7 +319,8 @@
   end
 
   // Capture the counter read-back
-  assign readback_load = (request & acknowledge_sync & (command_opcode == OPCODE_COUNTER_READ)) | ~reset_n;
+  // Bit 2 of the opcode is set only for a drain, whose low bits are zero.
+  assign readback_load = (request & acknowledge_sync & (command_opcode[1:0] == OPCODE_COUNTER_READ)) | ~reset_n;
 
   frr_clock_gate u_readback_gate (
     .clk         (clk),
diff -ruN a/rtl/top/frr_command_engine.sv b/rtl/top/frr_command_engine.sv
--- a/rtl/top/frr_command_engine.sv
+++ b/rtl/top/frr_command_engine.sv
@@ -12,10 +12,15 @@
   output logic             core_reset_flag,
 
   // Staged command, held by the APB domain while busy
-  input  logic [1:0]       command_opcode,
+  input  logic [2:0]       command_opcode,
   input  logic [3:0]       command_lanes,
   input  logic [1:0]       select_lane,
   input  logic [5:0]       select_port,
+  input  logic [63:0]      drain_data,
+
+  // Drain mask
+  output logic [63:0]      drain_mask,
+  output logic             drain_valid,
 
   // Table writes
   output logic [3:0]       table_load,
@@ -52,7 +57,8 @@
   state_t     state;
   logic       request_sync;
   logic       start;
-  logic [1:0] opcode;
+  logic [2:0] opcode;
+  logic       drain_load;
   logic [3:0] lanes;
   logic [1:0] read_lane;
   logic [5:0] read_port;
@@ -98,6 +104,21 @@
   assign write_remaining   = write_pending & ~tw_done;
   assign capture           = (state == STATE_COUNTER_READ) & counter_read_valid[read_lane];
 
+  // Load the drain mask
+  // Bit 2 of the opcode marks a drain. The APB block refuses opcodes 5 to 7,
+  // so the low bits are then zero and the sequencer below only finishes.
+  assign drain_load = (state == STATE_DISPATCH) & opcode[2];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      drain_mask  <= '0;
+      drain_valid <= 1'b0;
+    end else if (drain_load) begin
+      drain_mask  <= drain_data;
+      drain_valid <= 1'b1;
+    end
+  end
+
   // Sequence the command
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -122,7 +143,7 @@
         end
 
         STATE_DISPATCH: begin
-          case (opcode)
+          case (opcode[1:0])
             OPCODE_TABLE_WRITE: begin
               table_load    <= lanes;
               write_pending <= lanes;
diff -ruN a/rtl/top/imlay_frr.sv b/rtl/top/imlay_frr.sv
--- a/rtl/top/imlay_frr.sv
+++ b/rtl/top/imlay_frr.sv
@@ -98,7 +98,7 @@
   logic              acknowledge;
   logic              engine_busy;
   logic              core_reset_flag;
-  logic [1:0]        command_opcode;
+  logic [2:0]        command_opcode;
   logic [1:0]        table_target;
   logic [3:0]        table_lanes;
   logic [7:0]        table_address;
@@ -110,6 +110,9 @@
   logic [63:0]       capture_live;
 
   logic [63:0]       live;
+  logic [63:0]       drain_mask;
+  logic              drain_valid;
+  logic [63:0]       lane_live_next;
   logic [3:0]        table_load;
   logic [3:0]        counter_clear;
   logic [3:0]        counter_read_start;
@@ -172,6 +175,7 @@
     .acknowledge     (acknowledge),
     .engine_busy     (engine_busy),
     .core_reset_flag (core_reset_flag),
+    .drain_valid     (drain_valid),
     .command_opcode  (command_opcode),
     .table_target    (table_target),
     .table_lanes     (table_lanes),
@@ -181,7 +185,8 @@
     .select_port     (select_port),
     .capture_packets (capture_packets),
     .capture_bytes   (capture_bytes),
-    .capture_live    (capture_live)
+    .capture_live    (capture_live),
+    .drain_mask      (drain_mask)
   );
 
   // Command engine
@@ -197,6 +202,9 @@
     .command_lanes      (table_lanes),
     .select_lane        (select_lane),
     .select_port        (select_port),
+    .drain_data         (table_data[63:0]),
+    .drain_mask         (drain_mask),
+    .drain_valid        (drain_valid),
     .table_load         (table_load),
     .tw_done            (lane_tw_done),
     .counter_clear      (counter_clear),
@@ -219,12 +227,15 @@
     .live        (live)
   );
 
+  // Clear the drained ports in the vector sent to the lanes
+  assign lane_live_next = live & ~drain_mask;
+
   // Lane 0
   frr_lane_boundary u_boundary0 (
     .clk           (clk),
     .reset_n       (core_reset_n),
     .scan_en       (scan_en),
-    .live          (live),
+    .live          (lane_live_next),
     .table_load    (table_load[0]),
     .table_target  (table_target),
     .table_address (table_address),
@@ -285,7 +296,7 @@
     .clk           (clk),
     .reset_n       (core_reset_n),
     .scan_en       (scan_en),
-    .live          (live),
+    .live          (lane_live_next),
     .table_load    (table_load[1]),
     .table_target  (table_target),
     .table_address (table_address),
@@ -346,7 +357,7 @@
     .clk           (clk),
     .reset_n       (core_reset_n),
     .scan_en       (scan_en),
-    .live          (live),
+    .live          (lane_live_next),
     .table_load    (table_load[2]),
     .table_target  (table_target),
     .table_address (table_address),
@@ -407,7 +418,7 @@
     .clk           (clk),
     .reset_n       (core_reset_n),
     .scan_en       (scan_en),
-    .live          (live),
+    .live          (lane_live_next),
     .table_load    (table_load[3]),
     .table_target  (table_target),
     .table_address (table_address),
