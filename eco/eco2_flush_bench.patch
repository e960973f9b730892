diff -ruN a/tb/tiree_gwi_tb.sv b/tb/tiree_gwi_tb.sv
--- a/tb/tiree_gwi_tb.sv
+++ b/tb/tiree_gwi_tb.sv
@@ -167,8 +167,20 @@
     bit plan_rate_flip = 1'b0;
     bit plan_window = 1'b0;
     bit plan_stop = 1'b0;
+    int plan_edges = 0;
+    int plan_packet = 0;
     bit acq_stopped = 1'b0;
 
+    // packets that a reset plan injects, unknown to the model
+    localparam int INJECT_TRACE = 0;
+    localparam int INJECT_REGISTER = 1;
+    localparam int INJECT_LOAD = 2;
+
+    // clock edges, for resets timed in clk_hi cycles
+    int hi_edges = 0;
+    int acq_edges = 0;
+    int take_acq_edge = 0;
+
     function automatic int unsigned next_random();
         random_state = random_state ^ (random_state << 13);
         random_state = random_state ^ (random_state >> 17);
@@ -272,6 +284,8 @@
         forever begin
             #(hi_period / 2.0);
             clk_hi = ~clk_hi;
+            if (clk_hi)
+                hi_edges++;
         end
     endtask
 
@@ -285,6 +299,7 @@
             #(SAMPLE_LEAD);
             acq_rise = $realtime;
             clk_acq = 1'b1;
+            acq_edges++;
             acq_edge();
             #(DRIVE_DELAY);
             drive_inputs();
@@ -356,6 +371,7 @@
             last_progress = $realtime;
             if (offer_kind == 2) begin
                 inject_sent++;
+                take_acq_edge = acq_edges;
             end else if (offer_kind == 1) begin
                 if (!packet_open) begin
                     packet_type = in_data[63:56];
@@ -375,6 +391,7 @@
                     packet_open = 1'b1;
                 end
                 in_index++;
+                take_acq_edge = acq_edges;
             end
             offer_kind = 0;
         end
@@ -536,6 +553,8 @@
         plan_rate_flip = 1'b0;
         plan_window = 1'b0;
         plan_stop = 1'b0;
+        plan_edges = 0;
+        plan_packet = INJECT_TRACE;
         case (test_name)
             "reset_core": begin
                 // pairs in flight and a cut packet, then a readout cut at beat 700
@@ -579,6 +598,32 @@
                 plan_rate_flip = mark == 5 || mark == 8 || mark == 17 || mark == 20;
                 plan_window = 1'b1;
             end
+            "flush_write": begin
+                // the flush reaches the core in the cycle after the write's REGISTER_APPLY, which
+                // raises its cfg_done
+                plan_edges = 7;
+                plan_phase = 1.0;
+            end
+            "flush_load": begin
+                // the copy of the staged table ends while rst_acq_n is held
+                plan_edges = 40;
+                plan_phase = 1.0;
+                plan_hold = 7000.0;
+            end
+            "flush_lost": begin
+                // A register write, then the header and four words of a table load, wait at the
+                // parser behind the open frame's pair. With the pipeline idle, a second such load
+                // has started its data, and a write is in its REGISTER_APPLY cycle.
+                plan_packet = mark == 0 || mark == 3 ? INJECT_REGISTER : INJECT_LOAD;
+                plan_inject = plan_packet == INJECT_REGISTER ? 1 : 5;
+                plan_after = plan_inject;
+                plan_delay = mark == 2 ? 150000.0 : 2000.0;
+                plan_phase = 200.0;
+                if (mark == 3) begin
+                    plan_edges = 6;
+                    plan_phase = 1.0;
+                end
+            end
             "reset_backlog": begin
                 // null packets queued in the input FIFO ahead of a cut trace, so that the core side
                 // still has words to read when rst_acq_n is asserted
@@ -646,6 +691,16 @@
         in_limit = next_input_limit(mark);
     endtask
 
+    // Count clk_hi cycles from the clk_acq edge that writes the last beat taken into the input
+    // FIFO, one edge after its take, so that the flush reaches the core in the same clk_core
+    // cycle at any clk_hi period.
+    task automatic wait_hi_cycles(input int cycles);
+        int start;
+        wait (acq_edges > take_acq_edge);
+        start = hi_edges;
+        wait (hi_edges >= start + cycles);
+    endtask
+
     task automatic apply_reset(input int mark, input int kind, input int argument, input int in_before,
                                input int out_before);
         int next_limit;
@@ -664,6 +719,10 @@
                 fail($sformatf("reset %0d came after the image it was to cut", mark));
                 finish_run();
             end
+        end else if (plan_edges > 0 && plan_inject == 0) begin
+            // an image that the packets before the mark end is not waited for
+            wait_streams(in_before, 0);
+            wait_hi_cycles(plan_edges);
         end else begin
             wait_streams(in_before, out_before);
             wait_ns(plan_delay);
@@ -681,10 +740,16 @@
                 for (int i = plan_inject - 10; i < plan_inject; i++)
                     inject_beats[i] = {1'b0, next_random(), next_random()};
             end
+            if (plan_packet == INJECT_REGISTER)
+                inject_beats[0] = {1'b1, 8'h02, 8'h00, 8'h02, 8'h00, 32'h0000_0039};
+            else if (plan_packet == INJECT_LOAD)
+                inject_beats[0] = {1'b0, 8'h03, 48'd0, 8'h01};
             inject_sent = 0;
             inject_count = plan_inject;
             while (inject_sent < plan_after)
                 @(posedge clk_acq);
+            if (plan_edges > 0)
+                wait_hi_cycles(plan_edges);
         end
         #(plan_phase);
 
diff -ruN a/tb/tiree_gwi_internal_tb.sv b/tb/tiree_gwi_internal_tb.sv
--- a/tb/tiree_gwi_internal_tb.sv
+++ b/tb/tiree_gwi_internal_tb.sv
@@ -18,6 +18,12 @@
     int resets_with_read_flag = 0;
     int readout_position_checks = 0;
     int config_ends = 0;
+    int write_ends = 0;
+    int flushed_write_ends = 0;
+    int copy_ends = 0;
+    int flushed_copy_ends = 0;
+    int lost_packets = 0;
+    int lost_in_frame = 0;
     int flushed_write_offers = 0;
     int flushed_readouts = 0;
     int warp_starts = 0;
@@ -107,24 +113,110 @@
     end
 
     // configuration request
-    // the request stays up from the header until the packet is applied, dropped or flushed, which
-    // for a table load includes the copy, and falls in the cycle that reports the end
+    // The request stays up from the header until the packet is applied or dropped, which for a
+    // table load includes the copy, and falls in the cycle that reports the end. A flush outside
+    // the copy withdraws it with no end reported, because the packet is lost.
     logic config_request_before = 1'b0;
+    logic config_flush_before = 1'b0;
 
     always @(posedge bench.dut.u_input.u_parser.clk) begin
         config_request_before <= bench.dut.u_input.u_parser.cfg_req;
+        config_flush_before <= bench.dut.u_input.u_parser.flush === 1'b1 &&
+                               bench.dut.u_input.u_parser.copying !== 1'b1;
     end
 
     always @(negedge bench.dut.u_input.u_parser.clk) begin
+        bit withdrawn;
+        withdrawn = config_request_before === 1'b1 && bench.dut.u_input.u_parser.cfg_req === 1'b0;
         if (bench.dut.u_input.u_parser.cfg_done === 1'b1)
             config_ends++;
-        if (started && bench.dut.u_input.u_parser.rst_n === 1'b1 &&
-            (config_request_before === 1'b1 && bench.dut.u_input.u_parser.cfg_req === 1'b0) !==
-            (bench.dut.u_input.u_parser.cfg_done === 1'b1)) begin
-            if (bench.dut.u_input.u_parser.cfg_done === 1'b1)
+        if (started && bench.dut.u_input.u_parser.rst_n === 1'b1) begin
+            if (bench.dut.u_input.u_parser.cfg_done === 1'b1 && !withdrawn)
                 bench.fail("configuration request still up in the cycle that ends the packet");
-            else
+            else if (withdrawn && bench.dut.u_input.u_parser.cfg_done !== 1'b1 && !config_flush_before)
                 bench.fail("configuration request withdrawn while the packet is still held");
+            else if (config_flush_before && bench.dut.u_input.u_parser.cfg_req !== 1'b0)
+                bench.fail("configuration request still up after a flush outside a table copy");
+        end
+    end
+
+    // frame ends of configuration packets
+    // A register write or a completed table copy ends the open frame, with a flush or without,
+    // in its own cycle or one of the two after. A packet that the flush withdraws ends none.
+    int frame_end_wait = 0;
+    bit frame_end_copy = 1'b0;
+    int lost_wait = 0;
+    bit copying_before = 1'b0;
+
+    always @(posedge bench.dut.u_sequencer.clk) begin
+        copying_before <= bench.dut.u_input.u_parser.copying === 1'b1;
+    end
+
+    task automatic count_frame_end(input bit copy);
+        if (copy) begin
+            copy_ends++;
+            if (bench.dut.u_sequencer.core_flush === 1'b1)
+                flushed_copy_ends++;
+        end else begin
+            write_ends++;
+            if (bench.dut.u_sequencer.core_flush === 1'b1)
+                flushed_write_ends++;
+        end
+    endtask
+
+    always @(negedge bench.dut.u_sequencer.clk) begin
+        bit ended;
+        bit config_ended;
+        bit write;
+        bit copy;
+        bit lost;
+        if (!started || bench.dut.u_sequencer.rst_n !== 1'b1) begin
+            frame_end_wait = 0;
+            lost_wait = 0;
+        end else begin
+            ended = bench.dut.u_sequencer.close_frame === 1'b1;
+            config_ended = ended && bench.dut.u_sequencer.reopen !== 1'b1 &&
+                           bench.dut.u_sequencer.count_reached !== 1'b1;
+            write = bench.dut.u_input.reg_write === 1'b1;
+            copy = copying_before && bench.dut.u_input.u_parser.copying === 1'b0;
+            lost = config_request_before === 1'b1 && bench.dut.u_input.u_parser.cfg_req === 1'b0 &&
+                   config_flush_before;
+
+            if (frame_end_wait > 0) begin
+                frame_end_wait--;
+                if (ended) begin
+                    count_frame_end(frame_end_copy);
+                    frame_end_wait = 0;
+                end else if (frame_end_wait == 0 && frame_end_copy) begin
+                    bench.fail("a table copy completed and left its frame open");
+                end else if (frame_end_wait == 0) begin
+                    bench.fail("a register write took effect and left its frame open");
+                end
+            end
+
+            if (lost_wait > 0) begin
+                lost_wait--;
+                if (config_ended)
+                    bench.fail("a configuration packet lost to the flush ended the frame");
+            end
+
+            if ((write || copy) && bench.dut.u_sequencer.frame_open === 1'b1) begin
+                if (ended) begin
+                    count_frame_end(copy);
+                end else begin
+                    frame_end_wait = 2;
+                    frame_end_copy = copy;
+                end
+            end
+
+            if (lost) begin
+                lost_packets++;
+                if (bench.dut.u_sequencer.frame_open === 1'b1)
+                    lost_in_frame++;
+                if (config_ended)
+                    bench.fail("a configuration packet lost to the flush ended the frame");
+                lost_wait = 2;
+            end
         end
     end
 
@@ -196,8 +288,10 @@
     `undef UNIT_GATE_CHECK
 
     // configuration gate
-    // the configuration registers load only on a register write, so their gate is open only in the
-    // cycle that applies one and the cycle after, apart from the cycle after a reset or a flush
+    // The configuration registers load only on a register write, so their gate is open only in
+    // the cycle that applies one and the cycle after, apart from the cycle after a reset or a
+    // flush. A flush that arrives in the REGISTER_APPLY cycle cuts the write after the gate has
+    // opened for it, so that cycle is excused too.
     bit register_write_before = 1'b0;
     bit config_gate_excused = 1'b1;
 
@@ -208,7 +302,8 @@
 
     always @(negedge bench.dut.u_sequencer.clk) begin
         if (started && bench.dut.u_sequencer.rst_n === 1'b1 && bench.dut.u_sequencer.cg_config_en !== 1'b0 &&
-            !config_gate_excused) begin
+            !config_gate_excused && !(bench.dut.u_input.u_parser.flush === 1'b1 &&
+                                      bench.dut.u_input.u_parser.cfg_cg_req === 1'b1)) begin
             config_gate_cycles++;
             if (bench.dut.u_input.reg_write !== 1'b1 && !register_write_before)
                 bench.fail("configuration gate open with no register write");
@@ -295,6 +390,10 @@
                  capture_checks, reset_checks, resets_with_read_flag, readout_position_checks);
         $display("internal checks: %0d configuration ends, %0d flushed write offers, %0d flushed readouts",
                  config_ends, flushed_write_offers, flushed_readouts);
+        $display("internal checks: %0d register writes and %0d table copies ended their frame (%0d and %0d under a flush)",
+                 write_ends, copy_ends, flushed_write_ends, flushed_copy_ends);
+        $display("internal checks: %0d configuration packets lost to a flush (%0d in an open frame)",
+                 lost_packets, lost_in_frame);
         $display("internal checks: %0d warp starts, %0d unit gate closes, %0d configuration gate cycles",
                  warp_starts, unit_gate_closes, config_gate_cycles);
         $display("internal checks: %0d test clock samples, %0d test clock samples of the copy",
