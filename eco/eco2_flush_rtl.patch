diff -ruN a/rtl/packet_parser.sv b/rtl/packet_parser.sv
--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -157,10 +157,9 @@
                     trace_done <= 1'b1;
                     trace_ok <= 1'b0;
                 end
-                if (cfg_req) begin
-                    cfg_done <= 1'b1;
-                    cfg_req <= 1'b0;
-                end
+                // a configuration packet that has not taken effect is lost, so it
+                // raises no cfg_done and the open frame stays open
+                cfg_req <= 1'b0;
             end else begin
                 if (flush) begin
                     resync <= 1'b1;
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -176,9 +176,10 @@
     assign dropped = trace_done && !trace_ok;
 
     // frame close
-    // A configuration packet ends the frame only once it has been applied, because a dropped
-    // packet has no effect. The parser marks a drop with err_inc and a flush with core_flush.
-    assign config_applied = cfg_done && !err_inc && !core_flush;
+    // A configuration packet ends the frame once it has taken effect, even when a flush comes
+    // with its cfg_done. A packet dropped for its length raises cfg_done with err_inc, and one
+    // lost to a flush raises none.
+    assign config_applied = cfg_done && !err_inc;
     assign reopen = accept && trace_first;
 
     // A close for the count or a configuration packet waits one cycle after an accepted trace,
