--- a/rtl/capture_ring.sv
+++ b/rtl/capture_ring.sv
@@ -14,6 +14,7 @@
   input  logic                  start,
   input  logic [7:0]            post_depth,
   input  logic                  source,
+  input  logic                  filter,
   output logic                  running,
   output logic                  triggered,
   output logic                  wrapped,
@@ -37,6 +38,7 @@
   entry_t [1:0]                 pending;
   entry_t                       entry;
   logic                         fire;
+  logic                         keep;
   logic                         write_enable;
   logic [7:0]                   remaining;
   logic                         read_pending;
@@ -82,7 +84,11 @@
 
   assign entry        = pending[1];
   assign fire         = trigger_fired[source];
-  assign write_enable = pending_valid[1] & running & !start;
+
+  // Skip clean blocks under the error filter.
+  // The block that fires the trigger is kept, so that the trigger entry holds it.
+  assign keep         = !filter || (|entry.flags) || (fire && !triggered);
+  assign write_enable = pending_valid[1] & running & !start & keep;
 
   // Run control
   always_ff @(posedge clock) begin
--- a/rtl/pcs_monitor.sv
+++ b/rtl/pcs_monitor.sv
@@ -500,6 +500,7 @@
   logic                    capture_start;
   logic [7:0]              capture_post_depth;
   logic                    capture_source;
+  logic                    capture_filter;
   logic                    capture_running;
   logic                    capture_triggered;
   logic                    capture_wrapped;
@@ -522,6 +523,7 @@
     .start            (capture_start),
     .post_depth       (capture_post_depth),
     .source           (capture_source),
+    .filter           (capture_filter),
     .running          (capture_running),
     .triggered        (capture_triggered),
     .wrapped          (capture_wrapped),
@@ -568,6 +570,7 @@
     .capture_start         (capture_start),
     .capture_post_depth    (capture_post_depth),
     .capture_source        (capture_source),
+    .capture_filter        (capture_filter),
     .capture_running       (capture_running),
     .capture_triggered     (capture_triggered),
     .capture_wrapped       (capture_wrapped),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -39,6 +39,7 @@
   output logic                                 capture_start,
   output logic [7:0]                           capture_post_depth,
   output logic                                 capture_source,
+  output logic                                 capture_filter,
   input  logic                                 capture_running,
   input  logic                                 capture_triggered,
   input  logic                                 capture_wrapped,
@@ -250,6 +251,7 @@
     if (!reset_n) begin
       capture_run        <= 1'b0;
       capture_source     <= 1'b0;
+      capture_filter     <= 1'b0;
       capture_post_depth <= 8'h80;
       capture_start      <= 1'b0;
     end else begin
@@ -257,6 +259,7 @@
       if (access_local_write && access_address == ADDRESS_CAPTURE_CONTROL) begin
         capture_run        <= access_data[0];
         capture_source     <= access_data[1];
+        capture_filter     <= access_data[2];
         capture_post_depth <= access_data[15:8];
         capture_start      <= access_data[0];
       end
@@ -332,7 +335,8 @@
         ADDRESS_CONTROL:         local_read_data = 32'(tap_enable);
         ADDRESS_LOCK_COUNTS:     local_read_data = {24'd0, unlock_count, lock_count};
         ADDRESS_STATUS:          local_read_data = {15'd0, decoder_busy, 4'd0, config_loaded, tap_in_reset, tap_locked};
-        ADDRESS_CAPTURE_CONTROL: local_read_data = {16'd0, capture_post_depth, 6'd0, capture_source, capture_run};
+        ADDRESS_CAPTURE_CONTROL: local_read_data = {16'd0, capture_post_depth, 5'd0, capture_filter, capture_source,
+                                                    capture_run};
         ADDRESS_CAPTURE_STATUS:  local_read_data = {8'd0, capture_write_pointer, capture_trigger_index, 5'd0,
                                                     capture_wrapped, capture_triggered, capture_running};
         default:                 local_read_data = '0;
