`timescale 1ns/1ps

module tb;

    localparam real HI_PERIOD = 12.12;
    localparam real LO_PERIOD = 40.0;
    localparam real ACQ_PERIOD = 25.0;
    localparam real SCAN_PERIOD = 50.0;
    localparam real ASSERT_NS = 5.0;
    localparam real RESET_NS = 400.0;
    localparam real SWITCH_NS = 200.0;
    localparam real IDLE_NS = 5000.0;
    localparam int ASSERT_EDGES = 3;
    localparam int RECOVERY_ACQ_CYCLES = 8;
    localparam int RECOVERY_CORE_CYCLES = 8;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_acq = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_sel;
    logic rst_core_n;
    logic rst_acq_n;
    wire in_ready;
    wire out_valid;
    wire [31:0] out_data;
    wire out_last;
    wire [7:0] scan_out;

    // every data input idle, out_ready high so that a stray beat would be taken
    tiree_gwi dut (
        .clk_hi     (clk_hi),
        .clk_lo     (clk_lo),
        .clk_acq    (clk_acq),
        .scan_clk   (scan_clk),
        .rate_sel   (rate_sel),
        .rst_core_n (rst_core_n),
        .rst_acq_n  (rst_acq_n),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_data    (64'd0),
        .in_last    (1'b0),
        .out_valid  (out_valid),
        .out_ready  (1'b1),
        .out_data   (out_data),
        .out_last   (out_last),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    int error_count = 0;
    bit watching = 1'b0;
    bit released = 1'b0;
    real assert_time = 0.0;
    real acq_assert_time = 0.0;
    real release_time = 0.0;
    real known_time = -1.0;
    real ready_time = -1.0;
    real data_known_time = -1.0;
    real watch_start = 0.0;

    task automatic fail(input string message);
        error_count++;
        if (error_count <= 8)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    function automatic string levels();
        return $sformatf("in_ready=%b out_valid=%b out_last=%b", in_ready, out_valid, out_last);
    endfunction

    task automatic check_known(input string moment);
        if ($isunknown({in_ready, out_valid, out_last}))
            fail($sformatf("control output unknown %s: %s", moment, levels()));
    endtask

    // clocks, each from a random phase
    real hi_phase;
    real lo_phase;
    real acq_phase;

    initial begin
        hi_phase = $urandom_range(999) * HI_PERIOD / 1000.0;
        lo_phase = $urandom_range(999) * LO_PERIOD / 1000.0;
        acq_phase = $urandom_range(999) * ACQ_PERIOD / 1000.0;
        fork
            begin
                #(hi_phase);
                forever #(HI_PERIOD / 2.0) clk_hi = ~clk_hi;
            end
            begin
                #(lo_phase);
                forever #(LO_PERIOD / 2.0) clk_lo = ~clk_lo;
            end
            begin
                #(acq_phase);
                forever #(ACQ_PERIOD / 2.0) clk_acq = ~clk_acq;
            end
            forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
        join_none
    end

    // any change of a control output once the window has opened
    always @(in_ready or out_valid or out_last) begin
        if (watching)
            check_known("after a change");
        if (released && ready_time < 0.0 && in_ready === 1'b1)
            ready_time = $realtime - release_time;
        if (known_time < 0.0 && !$isunknown({in_ready, out_valid, out_last}))
            known_time = $realtime;
    end

    // levels at every falling edge of clk_acq, half a cycle from the outputs' own edges
    always @(negedge clk_acq) begin
        if (watching) begin
            check_known("at a falling clk_acq edge");
            if (!released && (in_ready !== 1'b0 || out_valid !== 1'b0))
                fail($sformatf("stream held while reset is asserted: %s", levels()));
            if (released && (out_valid !== 1'b0 || out_last !== 1'b0))
                fail($sformatf("output beat with no traffic: %s", levels()));
            if (data_known_time < 0.0 && !$isunknown(out_data))
                data_known_time = $realtime;
        end
    end

    real recovery_limit;
    string rate_text;

    initial begin
        if (!$value$plusargs("rate_sel=%d", rate_sel)) begin
            $display("ERROR: +rate_sel=0 or +rate_sel=1 is required");
            $error("tb_reset_x: no rate_sel");
            $finish;
        end
        rate_text = rate_sel ? "full" : "monitor";

        // The resets start unknown, like everything else. rst_core_n is asserted a little later so
        // that the asynchronous clears see an edge, and rst_acq_n only when the window opens at
        // the third rising edge of clk_acq, by which the interface has in_ready and out_valid low.
        // An earlier rst_acq_n would clear the stream side while the synchronized hold is still
        // unknown, and the RTL's if/else would then load a known low into a port register that
        // the hold no longer clears.
        #(ASSERT_NS);
        rst_core_n = 1'b0;
        assert_time = $realtime;
        repeat (ASSERT_EDGES) @(posedge clk_acq);
        #0.1;
        watching = 1'b1;
        watch_start = $realtime;
        check_known("at the third clk_acq edge after the assertion of rst_core_n");

        rst_acq_n = 1'b0;
        acq_assert_time = $realtime;

        #(acq_assert_time + RESET_NS - $realtime);
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        release_time = $realtime;
        released = 1'b1;

        // In full mode clk_core restarts from clk_lo and then changes over, so the recovery limit
        // takes one rate change on top of the 8 clk_acq and 8 clk_core cycles.
        recovery_limit = RECOVERY_ACQ_CYCLES * ACQ_PERIOD + RECOVERY_CORE_CYCLES * LO_PERIOD;
        if (rate_sel)
            recovery_limit += SWITCH_NS;

        #(recovery_limit);
        if (ready_time < 0.0)
            fail($sformatf("in_ready not high %0.1f ns after release: %s", recovery_limit, levels()));

        #(IDLE_NS);
        check_known("at the end");

        $display("FIGURE mode %s", rate_text);
        $display("FIGURE assert_ns %0.3f", assert_time);
        $display("FIGURE acq_assert_ns %0.3f", acq_assert_time);
        $display("FIGURE known_ns %0.3f", known_time);
        $display("FIGURE ready_after_release_ns %0.3f", ready_time);
        $display("FIGURE ready_limit_ns %0.3f", recovery_limit);
        $display("FIGURE out_data_known_ns %0.3f", data_known_time);
        $display("FIGURE watch_start_ns %0.3f", watch_start);
        $display("FIGURE watch_end_ns %0.3f", $realtime);
        $display("FIGURE clock_phases_ns %0.3f %0.3f %0.3f", hi_phase, lo_phase, acq_phase);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
            $error("tb_reset_x failed");
        end
        $finish;
    end

endmodule
