diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -138,6 +138,7 @@
     logic [1:0] error_step;
     logic [16:0] error_sum;
     logic       config_applied;
+    logic       count_reached;
     logic       close_frame;
     logic       reopen;
 
@@ -181,8 +182,9 @@
     assign reopen = accept && trace_first;
 
     // A close for the count or a configuration packet waits one cycle after an accepted trace,
-    // so that a cycle never closes two frames.
-    assign close_frame = frame_open && (reopen || (!accept && (config_applied || pair_count >= pairs_per_frame)));
+    // so that a cycle never closes two frames. A limit of 0 sets no count close.
+    assign count_reached = pairs_per_frame != 8'd0 && pair_count >= pairs_per_frame;
+    assign close_frame = frame_open && (reopen || (!accept && (config_applied || count_reached)));
     assign close_push = close_frame;
     assign close_entry = '{last_pair: accepted, errors: errors, pairs: pair_count};
 
@@ -234,7 +236,7 @@
                 pair_count <= 8'd1;
             end else if (close_frame) begin
                 pair_count <= '0;
-            end else if (accept) begin
+            end else if (accept && pair_count != 8'hFF) begin
                 pair_count <= pair_count + 8'd1;
             end
 
