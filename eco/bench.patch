diff -ruN a/tb/tiree_gwi_tb.sv b/tb/tiree_gwi_tb.sv
--- a/tb/tiree_gwi_tb.sv
+++ b/tb/tiree_gwi_tb.sv
@@ -2,11 +2,14 @@
 
 module tiree_gwi_tb;
 
-    localparam int MAX_IN = 65536;
+    localparam int MAX_IN = 262144;
     localparam int MAX_OUT = 65536;
     localparam int MAX_MARKS = 256;
     localparam int MAX_TRACES = 4096;
     localparam int MAX_INJECT = 64;
+    localparam int MAX_CASES = 8;
+    localparam int MAX_IMAGES = 64;
+    localparam int QUEUE_MIN = 3;
     localparam int IMAGE_BEATS = 1537;
     localparam real ACQ_PERIOD = 25.0;
     localparam real LO_PERIOD = 40.0;
@@ -18,6 +21,7 @@
     localparam real CORE_WAKE_NS = 100.0;
     localparam real STALL_LIMIT_NS = 2500000.0;
     localparam real RUN_LIMIT_NS = 30000000.0;
+    localparam real TRACE_LIMIT_NS = 300000.0;
     localparam real TAIL_NS = 30000.0;
 
     // ports
@@ -65,7 +69,13 @@
 
     // run settings
     string test_name = "workload";
+    string test_list = "workload";
+    string case_names [0:MAX_CASES-1];
+    int case_count = 0;
+    string cases_root = "tests/cases/";
     string case_dir = "";
+    real case_start = 0.0;
+    real run_limit = RUN_LIMIT_NS;
     int unsigned seed = 1;
     int unsigned random_state = 32'h1234_5678;
     real hi_period = 12.12;
@@ -131,11 +141,21 @@
     real trace_end [0:MAX_TRACES-1];
     int trace_count = 0;
 
+    // frames that have ended but whose image has not started, seen from the streams
+    bit trace_first = 1'b0;
+    int first_traces = 0;
+    real first_trace_end = 0.0;
+    int queued_frames [0:MAX_IMAGES-1];
+
     int error_count = 0;
     int error_limit = 8;
     bit finished = 1'b0;
     string reset_names [1:3] = '{"core", "acq", "both"};
 
+    // marks.hex kinds beside the resets; bits 31:8 of the kind field carry the argument
+    localparam int MARK_PAUSE = 4;
+    localparam int MARK_RATE = 5;
+
     // reset plan of the current mark
     real plan_delay = 0.0;
     int plan_cut = -1;
@@ -225,7 +245,7 @@
             finish_run();
         end
         mark_total = terminator;
-        $display("case %s: %0d input beats, %0d output beats, %0d resets", test_name, in_total, out_total,
+        $display("case %s: %0d input beats, %0d output beats, %0d marks", test_name, in_total, out_total,
                  mark_total);
     endtask
 
@@ -337,14 +357,20 @@
             if (offer_kind == 2) begin
                 inject_sent++;
             end else if (offer_kind == 1) begin
-                if (!packet_open)
+                if (!packet_open) begin
                     packet_type = in_data[63:56];
+                    trace_first = in_data[8];
+                end
                 if (in_last) begin
                     packet_open = 1'b0;
                     if (packet_type == 8'h01 && trace_count < MAX_TRACES) begin
                         trace_end[trace_count] = $realtime;
                         trace_count++;
                     end
+                    if (packet_type == 8'h01 && trace_first) begin
+                        first_traces++;
+                        first_trace_end = $realtime;
+                    end
                 end else begin
                     packet_open = 1'b1;
                 end
@@ -388,10 +414,19 @@
         expected = out_beats[out_index];
         image = out_index / IMAGE_BEATS;
         beat = out_index % IMAGE_BEATS;
+        if (beat == 0) begin
+            // counts only the frames that a first-of-frame trace ended, which is every frame of
+            // saturation_queue before its last
+            if (image < MAX_IMAGES)
+                queued_frames[image] = first_traces - 1 - image;
+            $display("image %0d starts at %0.3f ns, %0d traces taken, %0d first-of-frame (last %0.3f ns)",
+                     image, $realtime, trace_count, first_traces, first_trace_end);
+        end
         if (s_out_last !== expected[32] || s_out_data !== expected[31:0]) begin
             if (beat == IMAGE_BEATS - 1)
-                fail($sformatf("image %0d status beat: got %0d:%08h, expected %0d:%08h", image,
-                               s_out_last, s_out_data, expected[32], expected[31:0]));
+                fail($sformatf("image %0d status beat: got %0d:%08h, expected %0d:%08h (SATURATED got %0d, expected %0d)",
+                               image, s_out_last, s_out_data, expected[32], expected[31:0], s_out_data[15],
+                               expected[15]));
             else
                 fail($sformatf("image %0d pixel %0d (row %0d column %0d): got %0d:%08h, expected %0d:%08h",
                                image, beat, beat / 16, beat % 16, s_out_last, s_out_data, expected[32],
@@ -465,7 +500,7 @@
                                $realtime - last_progress, in_index, in_total, out_index, out_total));
                 finish_run();
             end
-            if (!finished && $realtime > RUN_LIMIT_NS) begin
+            if (!finished && $realtime - case_start > run_limit) begin
                 fail("watchdog: run time limit");
                 finish_run();
             end
@@ -490,7 +525,7 @@
 
     // resets
 
-    task automatic plan_reset(input int mark, input int kind);
+    task automatic plan_reset(input int mark, input int kind, input int argument);
         plan_delay = 1000.0;
         plan_cut = -1;
         plan_inject = 0;
@@ -554,23 +589,69 @@
             end
             default: ;
         endcase
+        if (argument > 0 && plan_cut < 0) begin
+            plan_cut = argument;
+            plan_window = 1'b1;
+        end
     endtask
 
-    task automatic apply_reset(input int mark);
+    task automatic apply_mark(input int mark);
         int kind;
+        int argument;
         int in_before;
         int out_before;
-        int next_limit;
-        real release_at;
-        kind = int'(marks[mark][95:64]);
+        kind = int'(marks[mark][71:64]);
+        argument = int'(marks[mark][95:72]);
         in_before = int'(marks[mark][63:32]);
         out_before = int'(marks[mark][31:0]);
-        next_limit = mark + 1 < mark_total ? int'(marks[mark + 1][63:32]) : in_total;
-        if (kind < 1 || kind > 3 || in_before >= in_total || out_before > out_total) begin
+        if (kind < 1 || kind > MARK_RATE || in_before > in_total || out_before > out_total ||
+            (kind <= 3 && in_before == in_total) || (kind == MARK_RATE && argument > 1) ||
+            (kind == MARK_PAUSE && argument == 0)) begin
             fail($sformatf("marks.hex line %0d is malformed", mark + 1));
             finish_run();
         end
-        plan_reset(mark, kind);
+        if (kind == MARK_PAUSE)
+            apply_pause(mark, in_before, out_before, argument);
+        else if (kind == MARK_RATE)
+            apply_rate(mark, in_before, argument);
+        else
+            apply_reset(mark, kind, argument, in_before, out_before);
+    endtask
+
+    function automatic int next_input_limit(input int mark);
+        return mark + 1 < mark_total ? int'(marks[mark + 1][63:32]) : in_total;
+    endfunction
+
+    // traffic stops until every beat before the mark has moved, then the clocks run on alone
+    task automatic apply_pause(input int mark, input int in_before, input int out_before, input int micro);
+        in_limit = in_before;
+        wait_streams(in_before, out_before);
+        $display("pause %0d of %0d us at %0.3f ns, input beat %0d, output beat %0d", mark, micro, $realtime,
+                 in_index, out_index);
+        wait_ns(1000.0 * micro);
+        in_limit = next_input_limit(mark);
+    endtask
+
+    // rate_sel moves once every beat before the mark has been taken, with the pairs still in flight
+    task automatic apply_rate(input int mark, input int in_before, input int full);
+        in_limit = in_before;
+        wait_streams(in_before, 0);
+        if ($realtime - rate_change_time < SWITCH_NS)
+            #(SWITCH_NS - ($realtime - rate_change_time));
+        #(3.7);
+        rate_sel = full[0];
+        rate_change_time = $realtime;
+        rate_changes++;
+        $display("rate_sel %0d at %0.3f ns, input beat %0d, output beat %0d", full, $realtime, in_index, out_index);
+        in_limit = next_input_limit(mark);
+    endtask
+
+    task automatic apply_reset(input int mark, input int kind, input int argument, input int in_before,
+                               input int out_before);
+        int next_limit;
+        real release_at;
+        next_limit = next_input_limit(mark);
+        plan_reset(mark, kind, argument);
 
         in_limit = in_before;
         if (plan_cut >= 0) begin
@@ -753,7 +834,7 @@
         real dwell;
         change = 0;
         wait (in_index > 600);
-        while (!finished) begin
+        while (!finished && test_name == "rate_switch") begin
             @(posedge clk_lo);
             offset = 0.45 + 5.71 * (change % 7) + 0.9 * (change / 7);
             if (offset >= LO_PERIOD)
@@ -800,44 +881,105 @@
             fail($sformatf("pair interval %0d clk_core cycles exceeds 4800", worst));
     endtask
 
+    // each clamping frame of saturation_queue must find its short frames already closed behind it
+    // when its readout starts, or the case no longer tests a queue
+    task automatic check_queue();
+        int clamping [0:1] = '{0, 4};
+        foreach (clamping[i]) begin
+            if (out_total < (clamping[i] + 1) * IMAGE_BEATS || queued_frames[clamping[i]] < QUEUE_MIN)
+                fail($sformatf("image %0d started with %0d closed frames waiting, at least %0d needed",
+                               clamping[i], queued_frames[clamping[i]], QUEUE_MIN));
+            else
+                $display("image %0d started with %0d closed frames waiting", clamping[i],
+                         queued_frames[clamping[i]]);
+        end
+    endtask
+
     // run
 
-    initial begin
-        int mark;
-        int first_trace;
-        if (!$value$plusargs("test=%s", test_name))
-            test_name = "workload";
-        if (!$value$plusargs("seed=%d", seed))
-            seed = 1;
-        if (!$value$plusargs("max_errors=%d", error_limit))
-            error_limit = 8;
-        if (!$value$plusargs("period_ns=%f", hi_period))
-            hi_period = 12.12;
-        if (hi_period < 5.0 || hi_period > 100.0) begin
-            fail($sformatf("period_ns %0.3f is out of range", hi_period));
-            finish_run();
-        end
-        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
-        if (random_state == 0)
-            random_state = 1;
-        case_dir = {"tests/cases/", test_name, "/"};
+    // +test takes one case or several separated by commas, run in turn on one simulation
+    task automatic split_tests();
+        int start;
+        start = 0;
+        case_count = 0;
+        for (int i = 0; i <= test_list.len(); i++)
+            if (i == test_list.len() || test_list[i] == ",") begin
+                if (i == start || case_count == MAX_CASES) begin
+                    fail({"cannot read +test=", test_list});
+                    finish_run();
+                end
+                case_names[case_count] = test_list.substr(start, i - 1);
+                case_count++;
+                start = i + 1;
+            end
+    endtask
+
+    task automatic open_case();
+        case_dir = {cases_root, test_name, "/"};
         monitor_mode = test_name == "monitor" || test_name == "reset_backlog";
         stall_streams = test_name == "stalls";
-        rate_sel = !monitor_mode;
-        $display("test %s seed %0d clk_hi period %0.3f ns", test_name, seed, hi_period);
         read_case();
+        case_start = $realtime;
+        run_limit = RUN_LIMIT_NS + TRACE_LIMIT_NS * (in_total / 129);
+        in_index = 0;
+        out_index = 0;
+        offer_kind = 0;
+        reoffer = 1'b0;
+        gap_cycles = 0;
+        packet_open = 1'b0;
+        inject_count = 0;
+        inject_sent = 0;
+        discarded = 0;
+        out_stall = 0;
+        trace_count = 0;
+        first_traces = 0;
+        first_trace_end = 0.0;
+        for (int i = 0; i < MAX_IMAGES; i++)
+            queued_frames[i] = 0;
+        resets_done = 0;
+        rate_changes = 0;
+        worst_ready_ns = 0.0;
+        first_wake_ns = 1.0e9;
+    endtask
 
-        fork
-            run_clk_hi();
-            run_clk_acq();
-        join_none
-        if (test_name == "rate_switch")
-            fork
-                run_rate_changes();
-            join_none
-
-        power_on();
+    // a later case starts from both resets, as at power-on
+    task automatic restart();
+        real hold;
+        in_limit = 0;
+        while (offer_kind != 0)
+            @(posedge clk_acq);
+        open_case();
+        rate_sel = !monitor_mode;
+        rate_change_time = $realtime;
+        #(SWITCH_NS);
+        rst_core_n = 1'b0;
+        rst_acq_n = 1'b0;
+        reset_active = 1'b1;
+        edges_since_assert = 0;
+        reset_assert_time = $realtime;
+        hold_pending = 1'b0;
+        ready_watch = 1'b0;
+        wake_watch = 1'b0;
+        while (edges_since_assert < 3)
+            @(posedge clk_acq);
+        in_limit = mark_total > 0 ? int'(marks[0][63:32]) : in_total;
+        reoffer = 1'b1;
+        hold = RESET_NS + 100.0;
+        if ($realtime < reset_assert_time + hold)
+            #(reset_assert_time + hold - $realtime);
+        rst_core_n = 1'b1;
+        rst_acq_n = 1'b1;
+        reset_release_time = $realtime;
+        core_release_time = $realtime;
+        wake_watch = 1'b1;
+        reset_active = 1'b0;
+        ready_bound = 8.0 * ACQ_PERIOD + 8.0 * LO_PERIOD + (rate_sel ? SWITCH_NS : 0.0);
+        ready_watch = 1'b1;
+        last_progress = $realtime;
+    endtask
 
+    task automatic run_case();
+        int first_trace;
         if (test_name == "idle") begin
             // clocks run with no traffic before the first trace
             first_trace = in_total;
@@ -853,8 +995,8 @@
             in_limit = in_total;
         end
 
-        for (mark = 0; mark < mark_total; mark++)
-            apply_reset(mark);
+        for (int mark = 0; mark < mark_total; mark++)
+            apply_mark(mark);
 
         in_limit = in_total;
         wait_streams(in_total, out_total);
@@ -870,13 +1012,57 @@
         $display("in_ready first high %0.1f ns after a release of rst_core_n at the soonest", first_wake_ns);
         if (test_name == "workload")
             report_pair_interval();
+        if (test_name == "saturation_queue")
+            check_queue();
         if (test_name == "rate_switch") begin
             $display("%0d rate changes under traffic", rate_changes);
             if (rate_changes < 12)
                 fail($sformatf("only %0d rate changes happened during the traffic", rate_changes));
         end
         $display("test %s: %0d input beats, %0d output beats checked, %0.1f us simulated", test_name, in_index,
-                 out_index, $realtime / 1000.0);
+                 out_index, ($realtime - case_start) / 1000.0);
+    endtask
+
+    initial begin
+        if (!$value$plusargs("test=%s", test_list))
+            test_list = "workload";
+        if (!$value$plusargs("cases=%s", cases_root))
+            cases_root = "tests/cases/";
+        if (!$value$plusargs("seed=%d", seed))
+            seed = 1;
+        if (!$value$plusargs("max_errors=%d", error_limit))
+            error_limit = 8;
+        if (!$value$plusargs("period_ns=%f", hi_period))
+            hi_period = 12.12;
+        if (hi_period < 5.0 || hi_period > 100.0) begin
+            fail($sformatf("period_ns %0.3f is out of range", hi_period));
+            finish_run();
+        end
+        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
+        if (random_state == 0)
+            random_state = 1;
+        split_tests();
+        test_name = case_names[0];
+        open_case();
+        rate_sel = !monitor_mode;
+        $display("test %s seed %0d clk_hi period %0.3f ns", test_list, seed, hi_period);
+
+        fork
+            run_clk_hi();
+            run_clk_acq();
+        join_none
+        if (test_name == "rate_switch")
+            fork
+                run_rate_changes();
+            join_none
+
+        power_on();
+        run_case();
+        for (int number = 1; number < case_count; number++) begin
+            test_name = case_names[number];
+            restart();
+            run_case();
+        end
         finish_run();
     end
 
