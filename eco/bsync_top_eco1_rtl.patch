diff --git a/rtl/top/bsync_register_unit.sv b/rtl/top/bsync_register_unit.sv
index 0490ce6..e0d880f 100644
--- a/rtl/top/bsync_register_unit.sv
+++ b/rtl/top/bsync_register_unit.sv
@@ -37,6 +37,7 @@ module bsync_register_unit (
   input  logic signed [10:0] loop_correction,
   input  logic [7:0]         loop_records,
   input  logic [15:0]        loop_updates,
+  input  logic               update_skipped,
 
   // estimate window
   output logic               estimate_request,
@@ -64,7 +65,7 @@ module bsync_register_unit (
   input  logic [31:0]        config_rdata
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4253_0001;
+  localparam logic [31:0] IDENTIFIER = 32'h4253_0002;
 
   localparam logic [9:0] WORD_ID            = 10'd0;
   localparam logic [9:0] WORD_CONTROL       = 10'd1;
@@ -94,6 +95,7 @@ module bsync_register_unit (
   logic [3:0]  group_ready_q;
   logic        core_alive_q;
   logic        core_ready_q;
+  logic        update_skipped_q;
   logic [2:0]  control_q;
   logic [12:0] slot_length_q;
   logic [12:0] update_point_q;
@@ -167,7 +169,7 @@ module bsync_register_unit (
       case (word)
         WORD_ID:            local_rdata = IDENTIFIER;
         WORD_CONTROL:       local_rdata = {29'd0, control_q};
-        WORD_STATUS:        local_rdata = {27'd0, core_alive_q, group_ready_q};
+        WORD_STATUS:        local_rdata = {26'd0, update_skipped_q, core_alive_q, group_ready_q};
         WORD_SLOT_LENGTH:   local_rdata = {19'd0, slot_length_q};
         WORD_UPDATE_POINT:  local_rdata = {19'd0, update_point_q};
         WORD_BURST_TIME:    local_rdata = {19'd0, burst_time_q};
@@ -213,6 +215,18 @@ module bsync_register_unit (
     end
   end
 
+  // SKIPPED UPDATE
+  // Set by an update point that starts no update, cleared by writing STATUS with bit 5 at
+  // 1; a set in the cycle of a clear wins.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      update_skipped_q <= 1'b0;
+    end else begin
+      update_skipped_q <= update_skipped
+        | (update_skipped_q & ~(top_write & (word == WORD_STATUS) & wdata_q[5]));
+    end
+  end
+
   // READINESS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/top/bsync_timing_loop.sv b/rtl/top/bsync_timing_loop.sv
index ce74759..dfd755b 100644
--- a/rtl/top/bsync_timing_loop.sv
+++ b/rtl/top/bsync_timing_loop.sv
@@ -31,7 +31,8 @@ module bsync_timing_loop (
   output logic signed [11:0] status_error,
   output logic signed [11:0] status_integral,
   output logic [7:0]         status_records,
-  output logic [15:0]        status_updates
+  output logic [15:0]        status_updates,
+  output logic               update_skipped
 );
 
   typedef enum logic [3:0] {
@@ -125,6 +126,10 @@ module bsync_timing_loop (
   assign snapshot = update_trigger & loop_enable & (count_q != 8'd0) & ~update_busy;
   assign loop_ready = (state_q == IDLE) & ~update_pending_q;
 
+  // An update point with the loop enabled that starts no update: no record was counted
+  // since the last update, or the last update is still running.
+  assign update_skipped = update_trigger & loop_enable & ~snapshot;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state_q <= IDLE;
diff --git a/rtl/top/bsync_top.sv b/rtl/top/bsync_top.sv
index 0bedbcf..d8c6c7f 100644
--- a/rtl/top/bsync_top.sv
+++ b/rtl/top/bsync_top.sv
@@ -112,6 +112,7 @@ module bsync_top (
   logic signed [10:0] loop_correction;
   logic [7:0]         loop_records;
   logic [15:0]        loop_updates;
+  logic               update_skipped;
   logic               estimate_request;
   logic               estimate_high;
   logic [7:0]         estimate_index;
@@ -193,6 +194,7 @@ module bsync_top (
     .loop_correction   (loop_correction),
     .loop_records      (loop_records),
     .loop_updates      (loop_updates),
+    .update_skipped    (update_skipped),
     .estimate_request  (estimate_request),
     .estimate_high     (estimate_high),
     .estimate_index    (estimate_index),
@@ -357,7 +359,8 @@ module bsync_top (
     .status_error      (loop_error),
     .status_integral   (loop_integral),
     .status_records    (loop_records),
-    .status_updates    (loop_updates)
+    .status_updates    (loop_updates),
+    .update_skipped    (update_skipped)
   );
 
   // ESTIMATE STORE
