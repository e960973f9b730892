`timescale 1ns/1ps

module tiree_gwi_readout_tb;

    localparam int MAX_IN = 262144;
    localparam int MAX_OUT = 65536;
    localparam int MAX_MARKS = 256;
    localparam int IMAGE_BEATS = 1537;
    localparam int SKIPPED_BEAT = 700;
    localparam real ACQ_PERIOD = 25.0;
    localparam real LO_PERIOD = 40.0;
    localparam real SCAN_PERIOD = 50.0;
    localparam real SAMPLE_LEAD = 1.0;
    localparam real DRIVE_DELAY = 2.0;
    localparam real RESET_HOLD_NS = 500.0;
    localparam real TAIL_NS = 30000.0;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_acq = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_sel = 1'b0;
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

    string case_dir = "";
    string fault = "";
    real hi_period = 10.0;
    real limit_us = 5000.0;

    logic [67:0] in_beats [0:MAX_IN-1];
    logic [35:0] out_beats [0:MAX_OUT-1];
    logic [95:0] marks [0:MAX_MARKS-1];
    logic [31:0] lengths [0:1];
    int in_total = 0;
    int out_total = 0;
    int images_expected = 0;

    // stream state
    int in_index = 0;
    bit offered = 1'b0;
    bit traffic = 1'b0;
    logic s_in_ready = 1'b0;
    logic s_out_valid = 1'b0;
    logic [31:0] s_out_data = 32'd0;
    logic s_out_last = 1'b0;

    // an image's length counts the clk_acq edges from its first beat to its status beat, both included
    longint acq_edges = 0;
    longint first_edge = 0;
    real first_ns = 0.0;
    int beat = 0;
    int out_index = 0;
    int images = 0;
    int idle_edges = 0;

    int error_count = 0;
    bit finished = 1'b0;

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("readout: %0d of %0d images, %0d output beats, %0.1f us simulated", images, images_expected,
                 out_index, $realtime / 1000.0);
        if (error_count == 0) begin
            $display("READOUT PASS");
            $finish;
        end else begin
            $display("READOUT FAIL: %0d errors", error_count);
            $fatal(1, "tiree_gwi_readout_tb failed");
        end
    endtask

    task automatic fail(input string message);
        error_count++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (error_count >= 8)
            finish_run();
    endtask

    task automatic read_case();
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
        if (out_total % IMAGE_BEATS != 0) begin
            fail($sformatf("len.hex gives %0d output beats, not a whole number of images", out_total));
            finish_run();
        end
        images_expected = out_total / IMAGE_BEATS;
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
        // resets and pauses are not driven here
        if (marks[0] !== {96{1'b1}}) begin
            fail({case_dir, "marks.hex holds marks; this bench drives cases without them"});
            finish_run();
        end
        $display("case %s: %0d input beats, %0d images expected", case_dir, in_total, images_expected);
    endtask

    // clocks, with the phases of the release bench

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

    task automatic run_clk_hi();
        forever begin
            #(hi_period / 2.0);
            clk_hi = ~clk_hi;
        end
    endtask

    // outputs are sampled 1 ns before each rising edge of clk_acq and inputs change 2 ns after it
    task automatic run_clk_acq();
        #(7.77 - SAMPLE_LEAD);
        forever begin
            s_in_ready = in_ready;
            s_out_valid = out_valid;
            s_out_data = out_data;
            s_out_last = fault == "drop_last" ? 1'b0 : out_last;
            #(SAMPLE_LEAD);
            clk_acq = 1'b1;
            acq_edge();
            #(DRIVE_DELAY);
            drive_inputs();
            #(ACQ_PERIOD / 2.0 - DRIVE_DELAY);
            clk_acq = 1'b0;
            #(ACQ_PERIOD / 2.0 - SAMPLE_LEAD);
        end
    endtask

    task automatic acq_edge();
        acq_edges++;
        if (!traffic)
            return;
        if (s_in_ready !== 1'b0 && s_in_ready !== 1'b1)
            fail("in_ready is unknown");
        if (s_out_valid !== 1'b0 && s_out_valid !== 1'b1)
            fail("out_valid is unknown");
        if (offered && s_in_ready === 1'b1) begin
            in_index++;
            offered = 1'b0;
        end
        if (out_ready !== 1'b1)
            fail("out_ready is not high");
        if (s_out_valid === 1'b1)
            take_beat();
        else if (beat > 0)
            idle_edges++;
    endtask

    task automatic take_beat();
        logic [35:0] expected;
        if (fault == "skip_beat" && beat == SKIPPED_BEAT && !s_out_last) begin
            // hidden from the count, with its expected value stepped over
            fault = "";
            out_index++;
            return;
        end
        if (beat == 0) begin
            first_edge = acq_edges;
            first_ns = $realtime;
            idle_edges = 0;
        end
        beat++;
        if (out_index >= out_total) begin
            fail($sformatf("output beat %0d:%08h after the last expected beat", s_out_last, s_out_data));
        end else begin
            expected = out_beats[out_index];
            if (s_out_data !== expected[31:0] || s_out_last !== expected[32])
                fail($sformatf("image %0d beat %0d: got %0d:%08h, expected %0d:%08h", images, beat - 1, s_out_last,
                               s_out_data, expected[32], expected[31:0]));
        end
        out_index++;
        if (s_out_last === 1'b1) begin
            $display("readout image %0d: %0d beats from %0.3f ns to %0.3f ns, %0d periods apart, %0d idle cycles",
                     images, beat, first_ns, $realtime, acq_edges - first_edge, idle_edges);
            $display("readout clk_acq cycles %0d", acq_edges - first_edge + 1);
            if (beat != IMAGE_BEATS)
                fail($sformatf("image %0d has %0d beats, not %0d", images, beat, IMAGE_BEATS));
            images++;
            beat = 0;
        end else if (beat == IMAGE_BEATS) begin
            fail($sformatf("image %0d: no out_last on beat %0d", images, IMAGE_BEATS));
            finish_run();
        end
    endtask

    task automatic drive_inputs();
        if (!traffic)
            return;
        out_ready = 1'b1;
        if (offered)
            return;
        if (in_index < in_total) begin
            offered = 1'b1;
            in_valid = 1'b1;
            in_data = in_beats[in_index][63:0];
            in_last = in_beats[in_index][64];
        end else begin
            in_valid = 1'b0;
            in_data = 64'd0;
            in_last = 1'b0;
        end
    endtask

    // time limit
    initial begin
        forever begin
            #10000.0;
            if (!finished && $realtime > 1000.0 * limit_us) begin
                if (images == 0)
                    fail($sformatf("no image arrived within %0.0f us (input beat %0d of %0d, %0d output beats)",
                                   limit_us, in_index, in_total, out_index));
                else
                    fail($sformatf("time limit of %0.0f us: %0d of %0d images", limit_us, images, images_expected));
                finish_run();
            end
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            fail("no +case=DIR/ given");
            finish_run();
        end
        void'($value$plusargs("period_ns=%f", hi_period));
        void'($value$plusargs("limit_us=%f", limit_us));
        // +fault corrupts only what the testbench observes, to show that its checks fail
        void'($value$plusargs("fault=%s", fault));
        if (hi_period < 5.0 || hi_period > 100.0) begin
            fail($sformatf("period_ns %0.3f is out of range", hi_period));
            finish_run();
        end
        if (fault != "" && fault != "drop_last" && fault != "skip_beat") begin
            fail({"unknown +fault=", fault});
            finish_run();
        end
        $display("readout bench: clk_hi %0.3f ns, rate_sel 0 (monitor mode), out_ready high%s", hi_period,
                 fault == "" ? "" : {", self-test fault ", fault});
        read_case();

        fork
            run_clk_hi();
            run_clk_acq();
        join_none

        // the resets fall after half a nanosecond, so that a two-state simulator sees the edge
        #0.5;
        test_mode = 1'b0;
        rst_core_n = 1'b0;
        rst_acq_n = 1'b0;
        #(RESET_HOLD_NS);
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        @(posedge clk_acq);
        traffic = 1'b1;

        wait (in_index == in_total && images == images_expected && beat == 0);
        #(TAIL_NS);
        if (s_out_valid === 1'b1 || beat != 0)
            fail("output beats after the last expected image");
        if (images == 0)
            fail("no image arrived");
        finish_run();
    end

endmodule
