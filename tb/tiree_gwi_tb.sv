`timescale 1ns/1ps

module tiree_gwi_tb;

    localparam int MAX_IN = 65536;
    localparam int MAX_OUT = 65536;
    localparam int MAX_MARKS = 256;
    localparam int MAX_TRACES = 4096;
    localparam int MAX_INJECT = 64;
    localparam int IMAGE_BEATS = 1537;
    localparam real ACQ_PERIOD = 25.0;
    localparam real LO_PERIOD = 40.0;
    localparam real SCAN_PERIOD = 50.0;
    localparam real SAMPLE_LEAD = 1.0;
    localparam real DRIVE_DELAY = 2.0;
    localparam real RESET_NS = 400.0;
    localparam real SWITCH_NS = 200.0;
    localparam real CORE_WAKE_NS = 100.0;
    localparam real STALL_LIMIT_NS = 2500000.0;
    localparam real RUN_LIMIT_NS = 30000000.0;
    localparam real TAIL_NS = 30000.0;

    // ports
    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_acq = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_sel = 1'b1;
    logic rst_core_n = 1'b1;
    logic rst_acq_n = 1'b1;
    logic in_valid = 1'b0;
    logic [63:0] in_data = 64'd0;
    logic in_last = 1'b0;
    logic out_ready = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire in_ready;
    wire out_valid;
    wire [31:0] out_data;
    wire out_last;
    wire [7:0] scan_out;

    tiree_gwi dut (
        .clk_hi     (clk_hi),
        .clk_lo     (clk_lo),
        .clk_acq    (clk_acq),
        .scan_clk   (scan_clk),
        .rate_sel   (rate_sel),
        .rst_core_n (rst_core_n),
        .rst_acq_n  (rst_acq_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .in_last    (in_last),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_last   (out_last),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // run settings
    string test_name = "workload";
    string case_dir = "";
    int unsigned seed = 1;
    int unsigned random_state = 32'h1234_5678;
    real hi_period = 12.12;
    bit monitor_mode = 1'b0;
    bit stall_streams = 1'b0;

    // case files
    logic [67:0] in_beats [0:MAX_IN-1];
    logic [35:0] out_beats [0:MAX_OUT-1];
    logic [95:0] marks [0:MAX_MARKS-1];
    logic [31:0] lengths [0:1];
    int in_total = 0;
    int out_total = 0;
    int mark_total = 0;

    // input stream
    int in_index = 0;
    int in_limit = 0;
    int offer_kind = 0;
    bit reoffer = 1'b0;
    int gap_cycles = 0;
    bit junk_mode = 1'b0;
    bit packet_open = 1'b0;
    logic [7:0] packet_type = 8'd0;
    logic [64:0] inject_beats [0:MAX_INJECT-1];
    int inject_count = 0;
    int inject_sent = 0;

    // output stream
    int out_index = 0;
    int discarded = 0;
    bit hold_pending = 1'b0;
    logic [31:0] held_data = 32'd0;
    logic held_last = 1'b0;
    int out_stall = 0;

    // samples taken just before each clk_acq edge
    logic s_in_ready = 1'b0;
    logic s_out_valid = 1'b0;
    logic [31:0] s_out_data = 32'd0;
    logic s_out_last = 1'b0;

    // timing and reset state
    real acq_rise = -1.0;
    real last_progress = 0.0;
    real reset_assert_time = 0.0;
    real reset_release_time = 0.0;
    real core_release_time = 0.0;
    real rate_change_time = -1.0e9;
    int edges_since_assert = 0;
    bit reset_active = 1'b0;
    bit edge_checks = 1'b0;
    bit stream_checks = 1'b0;
    bit ready_watch = 1'b0;
    bit wake_watch = 1'b0;
    real ready_bound = 0.0;
    int resets_done = 0;
    int rate_changes = 0;
    real worst_ready_ns = 0.0;
    real first_wake_ns = 1.0e9;

    // figures
    real trace_end [0:MAX_TRACES-1];
    int trace_count = 0;

    int error_count = 0;
    int error_limit = 8;
    bit finished = 1'b0;
    string reset_names [1:3] = '{"core", "acq", "both"};

    // reset plan of the current mark
    real plan_delay = 0.0;
    int plan_cut = -1;
    int plan_inject = 0;
    int plan_after = 0;
    real plan_phase = 0.0;
    real plan_hold = RESET_NS;
    real plan_stagger = 0.0;
    bit plan_rate_flip = 1'b0;
    bit plan_window = 1'b0;
    bit plan_stop = 1'b0;
    bit acq_stopped = 1'b0;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(next_random() % limit);
    endfunction

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
            $error("tiree_gwi_tb: test %s failed", test_name);
        end
        $finish;
    endtask

    task automatic fail(input string message);
        error_count++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (error_count >= error_limit)
            finish_run();
    endtask

    // case files

    task automatic read_case();
        int terminator;
        lengths[0] = 32'hFFFF_FFFF;
        lengths[1] = 32'hFFFF_FFFF;
        $readmemh({case_dir, "len.hex"}, lengths);
        if (lengths[0] == 32'hFFFF_FFFF || lengths[1] == 32'hFFFF_FFFF || lengths[0] == 0 ||
            lengths[0] > MAX_IN || lengths[1] > MAX_OUT) begin
            fail({"cannot read ", case_dir, "len.hex"});
            finish_run();
        end
        in_total = int'(lengths[0]);
        out_total = int'(lengths[1]);

        // a beat whose last field is not 0 or 1 was never read
        for (int i = 0; i < in_total; i++)
            in_beats[i] = {4'hF, 64'd0};
        for (int i = 0; i < out_total; i++)
            out_beats[i] = {4'hF, 32'd0};
        for (int i = 0; i < MAX_MARKS; i++)
            marks[i] = 96'd0;
        $readmemh({case_dir, "in.hex"}, in_beats, 0, in_total - 1);
        if (out_total > 0)
            $readmemh({case_dir, "out.hex"}, out_beats, 0, out_total - 1);
        $readmemh({case_dir, "marks.hex"}, marks);
        for (int i = 0; i < in_total; i++)
            if (in_beats[i][67:65] != 3'd0) begin
                fail($sformatf("in.hex line %0d is missing or malformed", i + 1));
                finish_run();
            end
        for (int i = 0; i < out_total; i++)
            if (out_beats[i][35:33] != 3'd0) begin
                fail($sformatf("out.hex line %0d is missing or malformed", i + 1));
                finish_run();
            end
        terminator = -1;
        for (int i = MAX_MARKS - 1; i >= 0; i--)
            if (marks[i] == {96{1'b1}})
                terminator = i;
        if (terminator < 0) begin
            fail({"no terminator in ", case_dir, "marks.hex"});
            finish_run();
        end
        mark_total = terminator;
        $display("case %s: %0d input beats, %0d output beats, %0d resets", test_name, in_total, out_total,
                 mark_total);
    endtask

    // clocks

    initial begin
        #0.37;
        forever begin
            #(LO_PERIOD / 2.0);
            clk_lo = ~clk_lo;
        end
    end

    initial begin
        #3.1;
        forever begin
            #(SCAN_PERIOD / 2.0);
            scan_clk = ~scan_clk;
        end
    end

    // clk_hi starts once the plusargs are read
    task automatic run_clk_hi();
        forever begin
            #(hi_period / 2.0);
            clk_hi = ~clk_hi;
        end
    endtask

    // clk_acq and both streams
    // outputs are sampled 1 ns before each rising edge and inputs change 2 ns after it, to avoid
    // any race at the edge
    task automatic run_clk_acq();
        #(7.77 - SAMPLE_LEAD);
        forever begin
            sample_outputs();
            #(SAMPLE_LEAD);
            acq_rise = $realtime;
            clk_acq = 1'b1;
            acq_edge();
            #(DRIVE_DELAY);
            drive_inputs();
            #(ACQ_PERIOD / 2.0 - DRIVE_DELAY);
            clk_acq = 1'b0;
            #(ACQ_PERIOD / 2.0 - SAMPLE_LEAD);
            while (acq_stopped)
                #(ACQ_PERIOD / 2.0);
        end
    endtask

    task automatic sample_outputs();
        s_in_ready = in_ready;
        s_out_valid = out_valid;
        s_out_data = out_data;
        s_out_last = out_last;
        if (!stream_checks)
            return;

        if (reset_active && edges_since_assert >= 3) begin
            if (in_ready !== 1'b0)
                fail($sformatf("in_ready is %b %0d clk_acq edges after reset assertion", in_ready,
                               edges_since_assert));
            if (out_valid !== 1'b0)
                fail($sformatf("out_valid is %b %0d clk_acq edges after reset assertion", out_valid,
                               edges_since_assert));
        end

        if (!reset_active) begin
            if (in_ready !== 1'b0 && in_ready !== 1'b1)
                fail("in_ready is unknown");
            if (out_valid !== 1'b0 && out_valid !== 1'b1)
                fail("out_valid is unknown");
        end

        // in_ready waits for the core to leave reset, seen through a synchronizer
        if (wake_watch && in_ready === 1'b1) begin
            wake_watch = 1'b0;
            if (acq_rise - core_release_time < first_wake_ns)
                first_wake_ns = acq_rise - core_release_time;
            if (acq_rise - core_release_time < CORE_WAKE_NS)
                fail($sformatf("in_ready rose %0.1f ns after rst_core_n release, before the core left reset",
                               acq_rise - core_release_time));
        end

        if (ready_watch) begin
            if (in_ready === 1'b1) begin
                ready_watch = 1'b0;
                if (acq_rise - reset_release_time > worst_ready_ns)
                    worst_ready_ns = acq_rise - reset_release_time;
                if (acq_rise - reset_release_time > ready_bound)
                    fail($sformatf("in_ready rose %0.1f ns after reset release, limit %0.1f ns",
                                   acq_rise - reset_release_time, ready_bound));
            end else if ($realtime - reset_release_time > ready_bound + ACQ_PERIOD) begin
                ready_watch = 1'b0;
                fail($sformatf("in_ready still low %0.1f ns after reset release",
                               $realtime - reset_release_time));
            end
        end
    endtask

    task automatic acq_edge();
        bit taken;
        if (reset_active)
            edges_since_assert++;

        // input handshake
        if (in_valid && s_in_ready === 1'b1) begin
            last_progress = $realtime;
            if (offer_kind == 2) begin
                inject_sent++;
            end else if (offer_kind == 1) begin
                if (!packet_open)
                    packet_type = in_data[63:56];
                if (in_last) begin
                    packet_open = 1'b0;
                    if (packet_type == 8'h01 && trace_count < MAX_TRACES) begin
                        trace_end[trace_count] = $realtime;
                        trace_count++;
                    end
                end else begin
                    packet_open = 1'b1;
                end
                in_index++;
            end
            offer_kind = 0;
        end

        // output handshake
        if (!stream_checks)
            return;
        if (hold_pending) begin
            if (s_out_valid !== 1'b1)
                fail("out_valid fell before its beat was taken");
            else if (s_out_data !== held_data || s_out_last !== held_last)
                fail($sformatf("held beat changed from %0d:%08h to %0d:%08h", held_last, held_data,
                               s_out_last, s_out_data));
        end
        // a reset may drop a waiting beat, and beats taken before it has acted are not judged
        taken = (s_out_valid === 1'b1) && out_ready;
        hold_pending = (s_out_valid === 1'b1) && !out_ready && !reset_active;
        held_data = s_out_data;
        held_last = s_out_last;
        if (taken && reset_active) begin
            discarded++;
        end else if (taken) begin
            last_progress = $realtime;
            check_beat();
        end
    endtask

    task automatic check_beat();
        logic [35:0] expected;
        int image;
        int beat;
        if (out_index >= out_total) begin
            fail($sformatf("unexpected output beat %0d:%08h after the last expected beat", s_out_last,
                           s_out_data));
            return;
        end
        expected = out_beats[out_index];
        image = out_index / IMAGE_BEATS;
        beat = out_index % IMAGE_BEATS;
        if (s_out_last !== expected[32] || s_out_data !== expected[31:0]) begin
            if (beat == IMAGE_BEATS - 1)
                fail($sformatf("image %0d status beat: got %0d:%08h, expected %0d:%08h", image,
                               s_out_last, s_out_data, expected[32], expected[31:0]));
            else
                fail($sformatf("image %0d pixel %0d (row %0d column %0d): got %0d:%08h, expected %0d:%08h",
                               image, beat, beat / 16, beat % 16, s_out_last, s_out_data, expected[32],
                               expected[31:0]));
        end
        out_index++;
    endtask

    task automatic drive_inputs();
        if (junk_mode) begin
            in_valid = next_random() % 4 != 0;
            in_data = {next_random(), next_random()};
            in_data[63:56] = 8'(next_random() % 5);
            in_last = next_random() % 6 == 0;
            out_ready = next_random() % 3 != 0;
            return;
        end

        // out_ready
        if (!stall_streams) begin
            out_ready = 1'b1;
        end else if (out_stall > 0) begin
            out_stall--;
            out_ready = 1'b0;
        end else if (random_below(64) == 0) begin
            out_stall = 20 + random_below(300);
            out_ready = 1'b0;
        end else begin
            out_ready = random_below(4) != 0;
        end

        // an offered beat is held until it is taken
        if (offer_kind != 0 && !reoffer)
            return;
        reoffer = 1'b0;
        offer_kind = 0;
        if (inject_sent < inject_count) begin
            offer_kind = 2;
            in_valid = 1'b1;
            in_data = inject_beats[inject_sent][63:0];
            in_last = inject_beats[inject_sent][64];
        end else if (in_index < in_limit && gap_cycles == 0) begin
            offer_kind = 1;
            in_valid = 1'b1;
            in_data = in_beats[in_index][63:0];
            in_last = in_beats[in_index][64];
            if (stall_streams && random_below(8) == 0)
                gap_cycles = 1 + random_below(12);
        end else begin
            if (gap_cycles > 0)
                gap_cycles--;
            in_valid = 1'b0;
            in_data = 64'd0;
            in_last = 1'b0;
        end
    endtask

    // only clk_acq edges may move the stream outputs
    always @(in_ready or out_valid or out_last or out_data) begin
        if (edge_checks && $realtime != acq_rise)
            fail($sformatf("stream output changed away from a clk_acq edge (in_ready %b out_valid %b)",
                           in_ready, out_valid));
    end

    // watchdog
    initial begin
        forever begin
            #10000.0;
            if (!finished && $realtime - last_progress > STALL_LIMIT_NS) begin
                fail($sformatf("watchdog: no beat moved for %0.0f ns (input %0d of %0d, output %0d of %0d)",
                               $realtime - last_progress, in_index, in_total, out_index, out_total));
                finish_run();
            end
            if (!finished && $realtime > RUN_LIMIT_NS) begin
                fail("watchdog: run time limit");
                finish_run();
            end
        end
    end

    // waits

    task automatic wait_ns(input real duration);
        real end_time;
        end_time = $realtime + duration;
        while (end_time - $realtime >= 0.001) begin
            #(end_time - $realtime > 1000.0 ? 1000.0 : end_time - $realtime);
            last_progress = $realtime;
        end
    endtask

    task automatic wait_streams(input int in_target, input int out_target);
        while (in_index < in_target || out_index < out_target)
            @(posedge clk_acq);
    endtask

    // resets

    task automatic plan_reset(input int mark, input int kind);
        plan_delay = 1000.0;
        plan_cut = -1;
        plan_inject = 0;
        plan_after = 0;
        plan_phase = 3.3;
        plan_hold = RESET_NS;
        plan_stagger = 0.0;
        plan_rate_flip = 1'b0;
        plan_window = 1'b0;
        plan_stop = 1'b0;
        case (test_name)
            "reset_core": begin
                // pairs in flight and a cut packet, then a readout cut at beat 700
                if (mark == 0) begin
                    plan_delay = 20000.0;
                    plan_inject = 4;
                    plan_after = 3;
                    plan_phase = 7.3;
                end else if (mark == 1) begin
                    plan_cut = 700;
                    plan_hold = 530.0;
                end else begin
                    plan_inject = 2;
                    plan_after = 2;
                end
                plan_window = 1'b1;
            end
            "reset_acq": begin
                // the trace must have left the clock-crossing FIFO before the reset, or it would be lost
                if (mark == 0) begin
                    plan_delay = 15000.0;
                    plan_inject = 3;
                    plan_after = 2;
                    plan_phase = 11.9;
                end else if (mark == 1) begin
                    plan_cut = 300;
                    plan_window = 1'b1;
                end else begin
                    plan_cut = 900;
                    plan_stop = 1'b1;
                end
            end
            "reset_sweep": begin
                plan_delay = 200.0 + 37.0 * (mark % 7);
                plan_inject = 1 + mark % 6;
                plan_after = plan_inject - (mark / 6) % 2;
                plan_phase = 0.3 + 3.125 * ((mark * 37) % 64);
                plan_hold = mark % 5 == 4 ? RESET_NS + 23.0 * mark : RESET_NS;
                if (kind == 3)
                    plan_stagger = mark % 3 == 0 ? 0.0 : (mark % 3 == 1 ? 130.0 : -170.0);
                plan_rate_flip = mark == 5 || mark == 8 || mark == 17 || mark == 20;
                plan_window = 1'b1;
            end
            "reset_backlog": begin
                // null packets queued in the input FIFO ahead of a cut trace, so that the core side
                // still has words to read when rst_acq_n is asserted
                plan_delay = 300.0;
                plan_inject = 31 + random_below(32);
                plan_after = plan_inject - 6 + random_below(4);
                plan_phase = 0.3 + 0.1 * random_below(244);
            end
            default: ;
        endcase
    endtask

    task automatic apply_reset(input int mark);
        int kind;
        int in_before;
        int out_before;
        int next_limit;
        real release_at;
        kind = int'(marks[mark][95:64]);
        in_before = int'(marks[mark][63:32]);
        out_before = int'(marks[mark][31:0]);
        next_limit = mark + 1 < mark_total ? int'(marks[mark + 1][63:32]) : in_total;
        if (kind < 1 || kind > 3 || in_before >= in_total || out_before > out_total) begin
            fail($sformatf("marks.hex line %0d is malformed", mark + 1));
            finish_run();
        end
        plan_reset(mark, kind);

        in_limit = in_before;
        if (plan_cut >= 0) begin
            if (out_before < IMAGE_BEATS || out_beats[out_before - 1][32] !== 1'b1) begin
                fail($sformatf("reset %0d cannot cut an image: none ends at beat %0d", mark, out_before));
                finish_run();
            end
            wait_streams(in_before, out_before - IMAGE_BEATS + plan_cut);
            if (out_index >= out_before) begin
                fail($sformatf("reset %0d came after the image it was to cut", mark));
                finish_run();
            end
        end else begin
            wait_streams(in_before, out_before);
            wait_ns(plan_delay);
        end

        // a partial trace that the reset cuts, unknown to the model
        if (plan_inject > 0) begin
            inject_beats[0] = {1'b0, 8'h01, 48'd0, 8'(random_below(256))} & ~65'h100;
            for (int i = 1; i < 8; i++)
                inject_beats[i] = {1'b0, next_random(), next_random()};
            if (test_name == "reset_backlog") begin
                for (int i = 0; i < plan_inject - 11; i++)
                    inject_beats[i] = {1'b1, 64'd0};
                inject_beats[plan_inject - 11] = {1'b0, 8'h01, 48'd0, 8'(random_below(256))} & ~65'h100;
                for (int i = plan_inject - 10; i < plan_inject; i++)
                    inject_beats[i] = {1'b0, next_random(), next_random()};
            end
            inject_sent = 0;
            inject_count = plan_inject;
            while (inject_sent < plan_after)
                @(posedge clk_acq);
        end
        #(plan_phase);

        if (plan_rate_flip) begin
            rate_sel = ~rate_sel;
            rate_change_time = $realtime;
            #10.0;
        end

        // clk_acq is parked low through the whole reset, so that only the asynchronous reset can
        // clear the stream side
        if (plan_stop) begin
            acq_stopped = 1'b1;
            @(negedge clk_acq);
            #(ACQ_PERIOD);
        end

        // assertion
        reset_active = 1'b1;
        edges_since_assert = 0;
        hold_pending = 1'b0;
        ready_watch = 1'b0;
        wake_watch = 1'b0;
        reset_assert_time = $realtime;
        if (kind != 2)
            rst_core_n = 1'b0;
        if (kind != 1)
            rst_acq_n = 1'b0;
        if (plan_cut >= 0)
            out_index = out_before;

        // whole register writes (FWD_SCALE 0) taken after assertion must never apply
        if (plan_window) begin
            for (int i = 0; i < 8; i++)
                inject_beats[i] = {1'b1, 8'h02, 8'h00, 8'h01, 8'h00, 32'h0000_0000};
            inject_sent = 0;
            inject_count = 4;
            reoffer = 1'b1;
        end
        $display("reset %0d (%s) asserted at %0.3f ns, input beat %0d, output beat %0d", mark,
                 reset_names[kind], $realtime, in_index, out_index);

        // the clock returns one period after the release
        if (plan_stop) begin
            #(plan_hold);
            rst_core_n = 1'b1;
            rst_acq_n = 1'b1;
            #(ACQ_PERIOD);
            release_at = $realtime;
            acq_stopped = 1'b0;
        end

        // the null packet waits on the bus from the third edge, so the first cycle after release
        // is an access
        while (edges_since_assert < 3)
            @(posedge clk_acq);
        inject_count = inject_sent;
        in_limit = next_limit;
        packet_open = 1'b0;
        reoffer = 1'b1;

        // release
        if (!plan_stop)
            release_at = reset_assert_time + plan_hold;
        if ($realtime < release_at)
            #(release_at - $realtime);
        if (kind == 3 && plan_stagger > 0.0) begin
            rst_core_n = 1'b1;
            core_release_time = $realtime;
            #(plan_stagger);
        end else if (kind == 3 && plan_stagger < 0.0) begin
            rst_acq_n = 1'b1;
            #(-plan_stagger);
        end
        if (kind != 2 && rst_core_n === 1'b0)
            core_release_time = $realtime;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        reset_release_time = plan_stop ? release_at : $realtime;
        wake_watch = kind != 2;
        reset_active = 1'b0;
        ready_bound = 8.0 * ACQ_PERIOD + 8.0 * LO_PERIOD;
        if (kind != 2 && rate_sel)
            ready_bound = ready_bound + SWITCH_NS;
        if ($realtime - rate_change_time < 2.0 * SWITCH_NS)
            ready_bound = ready_bound + SWITCH_NS;
        ready_watch = 1'b1;
        last_progress = $realtime;
        resets_done++;
    endtask

    // power-on reset
    // reset_sweep first drives random beats with the resets released, so that its first reset
    // starts from an arbitrary state
    task automatic power_on();
        real hold;
        // the resets start high and fall after half a nanosecond, so that a two-state simulator sees
        // the falling edge that fires every asynchronous reset
        // test_mode starts high too, because a random start can leave a synchronized reset low with
        // no falling edge to come, and a register behind a shut clock gate then keeps its start value
        #0.5;
        test_mode = 1'b0;
        if (test_name == "reset_sweep") begin
            #(RESET_NS);
            rst_core_n = 1'b1;
            rst_acq_n = 1'b1;
            junk_mode = 1'b1;
            #(1500.0 + 0.1 * random_below(5000));
            junk_mode = 1'b0;
        end
        rst_core_n = 1'b0;
        rst_acq_n = 1'b0;
        reset_active = 1'b1;
        edges_since_assert = 0;
        reset_assert_time = $realtime;
        #1.0;
        edge_checks = 1'b1;
        stream_checks = 1'b1;
        in_valid = 1'b0;
        in_last = 1'b0;
        out_ready = 1'b0;
        offer_kind = 0;
        while (edges_since_assert < 3)
            @(posedge clk_acq);
        in_limit = mark_total > 0 ? int'(marks[0][63:32]) : in_total;
        reoffer = 1'b1;
        hold = RESET_NS + 100.0;
        if ($realtime < reset_assert_time + hold)
            #(reset_assert_time + hold - $realtime);
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        reset_release_time = $realtime;
        core_release_time = $realtime;
        wake_watch = 1'b1;
        reset_active = 1'b0;
        ready_bound = 8.0 * ACQ_PERIOD + 8.0 * LO_PERIOD + (rate_sel ? SWITCH_NS : 0.0);
        ready_watch = 1'b1;
        last_progress = $realtime;
    endtask

    // rate changes under traffic
    // every third change is reversed early, which the interface allows at the cost of a longer
    // hand-over
    task automatic run_rate_changes();
        int change;
        real offset;
        real dwell;
        change = 0;
        wait (in_index > 600);
        while (!finished) begin
            @(posedge clk_lo);
            offset = 0.45 + 5.71 * (change % 7) + 0.9 * (change / 7);
            if (offset >= LO_PERIOD)
                offset = offset - LO_PERIOD;
            #(offset);
            rate_sel = ~rate_sel;
            rate_change_time = $realtime;
            if (out_index < out_total)
                rate_changes++;
            if (change % 3 == 2) begin
                #(15.0 + 23.0 * (change % 8));
                rate_sel = ~rate_sel;
                rate_change_time = $realtime;
            end
            dwell = rate_sel ? 9000.0 + 700.0 * (change % 5) : 22000.0 + 1900.0 * (change % 4);
            #(dwell);
            change++;
        end
    endtask

    // figures

    task automatic report_pair_interval();
        int cycles;
        int worst;
        int intervals;
        worst = 0;
        intervals = 0;
        // the third trace waits for the first free forward buffer, so the steady state starts there
        for (int i = 3; i < trace_count; i++) begin
            cycles = int'((trace_end[i] - trace_end[i - 1]) / hi_period);
            intervals++;
            if (cycles > worst)
                worst = cycles;
        end
        if (intervals < 4) begin
            fail($sformatf("only %0d steady-state pair intervals measured", intervals));
            return;
        end
        $display("FIGURE pair_cycles %0d", worst);
        $display("FIGURE steady_start_ns %0d", int'(trace_end[2]));
        $display("FIGURE steady_end_ns %0d", int'(trace_end[trace_count - 1]));
        if (worst > 4800)
            fail($sformatf("pair interval %0d clk_core cycles exceeds 4800", worst));
    endtask

    // run

    initial begin
        int mark;
        int first_trace;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_errors=%d", error_limit))
            error_limit = 8;
        if (!$value$plusargs("period_ns=%f", hi_period))
            hi_period = 12.12;
        if (hi_period < 5.0 || hi_period > 100.0) begin
            fail($sformatf("period_ns %0.3f is out of range", hi_period));
            finish_run();
        end
        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        if (random_state == 0)
            random_state = 1;
        case_dir = {"tests/cases/", test_name, "/"};
        monitor_mode = test_name == "monitor" || test_name == "reset_backlog";
        stall_streams = test_name == "stalls";
        rate_sel = !monitor_mode;
        $display("test %s seed %0d clk_hi period %0.3f ns", test_name, seed, hi_period);
        read_case();

        fork
            run_clk_hi();
            run_clk_acq();
        join_none
        if (test_name == "rate_switch")
            fork
                run_rate_changes();
            join_none

        power_on();

        if (test_name == "idle") begin
            // clocks run with no traffic before the first trace
            first_trace = in_total;
            for (int i = in_total - 1; i >= 0; i--)
                if (in_beats[i][63:56] == 8'h01 && (i == 0 || in_beats[i - 1][64]))
                    first_trace = i;
            in_limit = first_trace;
            wait_streams(first_trace, 0);
            wait_ns(20000.0);
            $display("FIGURE idle_start_ns %0d", int'($realtime));
            wait_ns(200000.0);
            $display("FIGURE idle_end_ns %0d", int'($realtime));
            in_limit = in_total;
        end

        for (mark = 0; mark < mark_total; mark++)
            apply_reset(mark);

        in_limit = in_total;
        wait_streams(in_total, out_total);

        // nothing may follow the last expected beat
        wait_ns(TAIL_NS);
        if (hold_pending || s_out_valid === 1'b1)
            fail("out_valid is high after the last expected beat");
        if (discarded > 0)
            $display("%0d beats taken during resets or from cut images, not compared", discarded);
        if (resets_done > 0)
            $display("%0d resets, in_ready back at most %0.1f ns after release", resets_done, worst_ready_ns);
        $display("in_ready first high %0.1f ns after a release of rst_core_n at the soonest", first_wake_ns);
        if (test_name == "workload")
            report_pair_interval();
        if (test_name == "rate_switch") begin
            $display("%0d rate changes under traffic", rate_changes);
            if (rate_changes < 12)
                fail($sformatf("only %0d rate changes happened during the traffic", rate_changes));
        end
        $display("test %s: %0d input beats, %0d output beats checked, %0.1f us simulated", test_name, in_index,
                 out_index, $realtime / 1000.0);
        finish_run();
    end

endmodule
