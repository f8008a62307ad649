diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 5245551..43ccecd 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -26,6 +26,7 @@ module axi_regs #(
   output logic                  hold_all,
   output logic                  trigger_on_uncorrectable,
   output logic                  trigger_on_transition,
+  output logic                  trigger_on_drop,
   output logic [10:0]           window_length,
 
   // commands, held for the whole access
@@ -137,6 +138,7 @@ module axi_regs #(
       hold_all <= 1'b0;
       trigger_on_uncorrectable <= 1'b0;
       trigger_on_transition <= 1'b0;
+      trigger_on_drop <= 1'b0;
       window_length <= 11'd1024;
     end else begin
       case (state)
@@ -167,6 +169,7 @@ module axi_regs #(
             hold_all <= access_wdata[0];
             trigger_on_uncorrectable <= access_wdata[1];
             trigger_on_transition <= access_wdata[2];
+            trigger_on_drop <= access_wdata[3];
           end
 
           if (is_window) begin
@@ -290,7 +293,7 @@ module axi_regs #(
     case (word_address)
       14'h0000: local_rdata = ID_VALUE;
       14'h0001: local_rdata = PARAMS_VALUE;
-      14'h0002: local_rdata = {29'b0, trigger_on_transition, trigger_on_uncorrectable, hold_all};
+      14'h0002: local_rdata = {28'b0, trigger_on_drop, trigger_on_transition, trigger_on_uncorrectable, hold_all};
       14'h0003: local_rdata = {21'b0, window_length};
       14'h0005: local_rdata = {5'b0, 1'b0, up_lane_count, 1'b0, 1'b0, down_lane_count, lane_locked, lane_map_status};
       14'h0006: local_rdata = {16'b0, trace_status};
diff --git a/rtl/falsterbo_lea.sv b/rtl/falsterbo_lea.sv
index 8f314af..43335fe 100644
--- a/rtl/falsterbo_lea.sv
+++ b/rtl/falsterbo_lea.sv
@@ -263,6 +263,7 @@ module falsterbo_lea #(
   logic [1:0][31:0] dropped_beats;
   logic [1:0][31:0] dropped_codewords;
   logic [1:0][31:0] dropped_results;
+  logic [1:0] drop_event;
 
   logic [1:0] res_valid;
   logic [1:0][15:0] res_seq;
@@ -394,6 +395,7 @@ module falsterbo_lea #(
       .dropped_beats     (dropped_beats[dir]),
       .dropped_codewords (dropped_codewords[dir]),
       .dropped_results   (dropped_results[dir]),
+      .drop_event        (drop_event[dir]),
       .busy              (stream_busy)
     );
 
@@ -421,6 +423,7 @@ module falsterbo_lea #(
   // counters and trace, gate cnt
   logic trigger_on_uncorrectable;
   logic trigger_on_transition;
+  logic trigger_on_drop;
   logic [10:0] window_length;
   logic counters_request;
   logic trace_request;
@@ -486,6 +489,8 @@ module falsterbo_lea #(
     .res_first_serial         (res_first_serial),
     .trigger_on_uncorrectable (trigger_on_uncorrectable),
     .trigger_on_transition    (trigger_on_transition),
+    .trigger_on_drop          (trigger_on_drop),
+    .drop_event               (drop_event),
     .access_request           (trace_request),
     .access_write             (access_write),
     .access_address           (access_address),
@@ -523,6 +528,7 @@ module falsterbo_lea #(
     .hold_all                 (hold_all),
     .trigger_on_uncorrectable (trigger_on_uncorrectable),
     .trigger_on_transition    (trigger_on_transition),
+    .trigger_on_drop          (trigger_on_drop),
     .window_length            (window_length),
     .clear_drop_counters      (clear_drop_counters),
     .clear_lane_map           (clear_lane_map),
diff --git a/rtl/stream_out.sv b/rtl/stream_out.sv
index 0909399..57f2bec 100644
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -42,6 +42,7 @@ module stream_out (
   output logic [31:0]     dropped_beats,
   output logic [31:0]     dropped_codewords,
   output logic [31:0]     dropped_results,
+  output logic            drop_event,
 
   output logic            busy
 );
@@ -294,6 +295,9 @@ module stream_out (
     end
   end
 
+  // every beat or result that a counter takes, saturated or not
+  assign drop_event = drop_beat || (res_valid && queue_count == 2'd2);
+
   assign busy = out_valid || skid_count != 2'd0 || queue_count != 2'd0 || in_packet || err_valid;
 
 endmodule
diff --git a/rtl/trace_trigger.sv b/rtl/trace_trigger.sv
index 0da4dc0..89ebe93 100644
--- a/rtl/trace_trigger.sv
+++ b/rtl/trace_trigger.sv
@@ -22,6 +22,8 @@ module trace_trigger (
 
   input  logic                  trigger_on_uncorrectable,
   input  logic                  trigger_on_transition,
+  input  logic                  trigger_on_drop,
+  input  logic [1:0]            drop_event,
 
   input  logic                  access_request,
   input  logic                  access_write,
@@ -320,7 +322,8 @@ module trace_trigger (
       uncorrectable_seen <= |(res_valid & res_uncorrectable & ~res_abandoned);
       freeze_request <= software_trigger
                         || (trigger_on_uncorrectable && uncorrectable_seen)
-                        || (trigger_on_transition && |transition_seen);
+                        || (trigger_on_transition && |transition_seen)
+                        || (trigger_on_drop && |drop_event);
       rearm <= software_rearm;
     end
   end
