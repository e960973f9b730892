--- a/rtl/das.sv
+++ b/rtl/das.sv
@@ -29,7 +29,8 @@
   /* verilator lint_on UNUSEDSIGNAL */
   output logic        iw_en,
   output logic [10:0] iw_addr,
-  output logic [31:0] iw_data
+  output logic [31:0] iw_data,
+  output logic        clamp
 );
 
   localparam logic [10:0] LastPixel = 11'd1535;
@@ -254,6 +255,16 @@
     end
   end
 
+  // clamped writes
+  // clamp is qualified exactly as the write enable, so it marks only writes that are made
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp <= 1'b0;
+    end else begin
+      clamp <= valid[11] && (first_pair || in_range[11]) && sum[24] != sum[23];
+    end
+  end
+
   assign iw_data = {{8{stored[23]}}, stored};
 
 endmodule
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -36,6 +36,7 @@
     output logic [3:0]  das_rx,
     output logic        das_first,
     input  logic        das_done,
+    input  logic        das_clamp,
 
     // image output
     output logic        output_start,
@@ -146,6 +147,7 @@
     logic       close_pop;
     close_t     close_entry;
     logic       head_ready;
+    logic       frame_saturated;
 
     logic       clk_count;
     logic       clk_close;
@@ -622,7 +624,25 @@
     );
 
     always_ff @(posedge clk_status) begin
-        output_status <= {close_queue[0].errors, 8'd0, close_queue[0].pairs};
+        output_status <= {close_queue[0].errors, frame_saturated, 7'd0, close_queue[0].pairs};
+    end
+
+    // saturation flag of the frame at the head
+    // The head frame's last pair has been summed when its readout starts, and the next frame's
+    // first pair waits for that start, so no clamp can arrive in the cycle that clears the flag.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_saturated <= 1'b0;
+        end else begin
+            // an unknown operand passes, because a four-state run starts before any reset
+            assert ((output_go && das_clamp) !== 1'b1);
+
+            if (output_go) begin
+                frame_saturated <= 1'b0;
+            end else if (das_clamp) begin
+                frame_saturated <= 1'b1;
+            end
+        end
     end
 
     // configuration waits for an empty pipeline
--- a/rtl/tiree_gwi.sv
+++ b/rtl/tiree_gwi.sv
@@ -134,6 +134,7 @@
     logic [3:0]  das_rx;
     logic        das_first;
     logic        das_done;
+    logic        das_clamp;
     logic        pa_en;
     logic [8:0]  pa_addr;
     logic        pb_en;
@@ -284,6 +285,7 @@
         .das_rx(das_rx),
         .das_first(das_first),
         .das_done(das_done),
+        .das_clamp(das_clamp),
         .output_start(output_start),
         .output_status(output_status),
         .output_done(output_done),
@@ -595,7 +597,8 @@
         .ir_data(ir_data),
         .iw_en(iw_en),
         .iw_addr(iw_addr),
-        .iw_data(iw_data)
+        .iw_data(iw_data),
+        .clamp(das_clamp)
     );
 
     assign ya_data = das_source ? inv_p0_rdata[1] : inv_p0_rdata[0];
