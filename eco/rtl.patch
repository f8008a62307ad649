--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -116,7 +116,7 @@
         push = 1'b1;
       end else begin
         push = 1'b1;
-        push_entry = {2'b10, 1'b1, 128'd0};
+        push_entry = {2'b10, 1'b1, 112'd0, beat_seq};
         close_packet = 1'b1;
         cut_packet = 1'b1;
         drop_beat = 1'b1;
@@ -125,7 +125,7 @@
       drop_beat = discarding;
     end else if (beat_abort && in_packet) begin
       push = 1'b1;
-      push_entry = {2'b10, 1'b1, 128'd0};
+      push_entry = {2'b10, 1'b1, 112'd0, beat_seq};
       close_packet = 1'b1;
     end else if (!beat_abort && !in_packet && queue_count != 2'd0 && free >= 3'd1) begin
       push = 1'b1;
@@ -154,6 +154,8 @@
       if (finish_packet) begin
         complete_valid <= 1'b1;
         complete_seq <= beat_seq;
+      end else if (res_valid && complete_seq == res_seq) begin
+        complete_valid <= 1'b0;
       end
     end
   end
@@ -206,7 +208,8 @@
   assign tuser = out_entry[130:129];
 
   // a result always arrives before the next codeword can complete, so the last complete sequence number
-  // is enough to tell a truncated codeword
+  // is enough to tell a truncated codeword. It is forgotten once its result has passed, so that a
+  // number that wraps around cannot match it again.
   assign truncated = !((complete_valid && complete_seq == res_seq) || (finish_packet && beat_seq == res_seq));
 
   always_comb begin
