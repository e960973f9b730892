`timescale 1ns/1ps

module tiree_gwi_rate_tb;

    localparam int MAX_IN = 65536;
    localparam int MAX_OUT = 65536;
    localparam real LO_PERIOD = 40.0;
    localparam real ACQ_PERIOD = 25.0;
    localparam real SCAN_PERIOD = 50.0;
    localparam real SWITCH_LIMIT_NS = 200.0;
    // A reversal that only one side's synchronizer sees sends the token round once more, and
    // from monitor to full and back the first clk_lo phase comes just under 200 ns after it.
    localparam real REVERSAL_LIMIT_NS = 200.0;
    localparam int OFFSETS = 24;
    localparam real STALL_LIMIT_NS = 2500000.0;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_acq = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_sel = 1'b1;
    logic rst_core_n = 1'b0;
    logic rst_acq_n = 1'b0;
    logic in_valid = 1'b0;
    logic [63:0] in_data = 64'd0;
    logic in_last = 1'b0;
    logic out_ready = 1'b1;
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
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // the multiplexer output, which the ports do not show
    wire clk_core = dut.u_clocks.clk_core;

    real hi_period = 12.12;
    // With +sweep_hi_phase each step of the sweep lengthens one low phase of clk_hi by a
    // 24th of its period, so that the steps cover every phase of clk_hi against clk_lo. This
    // is needed where the periods are commensurate (10 ns against 40 ns), since their edges
    // then keep one alignment for the whole run.
    bit sweep_hi_phase = 1'b0;
    real hi_stretch = 0.0;
    logic [67:0] in_beats [0:MAX_IN-1];
    logic [35:0] out_beats [0:MAX_OUT-1];
    logic [31:0] lengths [0:1];
    int in_total = 0;
    int out_total = 0;
    int in_index = 0;
    int out_index = 0;
    int error_count = 0;
    int data_errors = 0;
    bit finished = 1'b0;
    real last_progress = 0.0;

    // source edge times
    real hi_rise = -1.0;
    real hi_fall = -1.0;
    real lo_rise = -1.0;
    real lo_fall = -1.0;

    // clk_core measurement
    bit measuring = 1'b0;
    real core_rise = -1.0;
    real core_fall = -1.0;
    real min_high = 1.0e9;
    real min_low = 1.0e9;
    real min_high_at = 0.0;
    real min_low_at = 0.0;
    int core_edges_hi = 0;
    int core_edges_lo = 0;

    // the change in progress
    int changes = 0;
    bit changes_done = 1'b0;
    real change_time = 0.0;
    bit event_reversed = 1'b0;
    bit event_to_full = 1'b0;
    real event_offset = 0.0;
    real event_gap = 0.0;
    real event_min_phase = 1.0e9;
    bit complete = 1'b0;
    real completion = 0.0;

    // longest hand-over and narrowest phase by kind and target: index reversed * 2 + to_full
    real worst_switch [0:3] = '{0.0, 0.0, 0.0, 0.0};
    real narrowest [0:3] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
    int completed [0:3] = '{0, 0, 0, 0};

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
            $error("tiree_gwi_rate_tb failed");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        error_count++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (error_count >= 8)
            finish_run();
    endtask

    // clocks

    initial begin
        #0.37;
        forever begin
            #(LO_PERIOD / 2.0);
            if (clk_lo)
                lo_fall = $realtime;
            else
                lo_rise = $realtime;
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
            if (clk_hi) begin
                #(hi_period / 2.0);
            end else begin
                #(hi_period / 2.0 + hi_stretch);
                hi_stretch = 0.0;
            end
            if (clk_hi)
                hi_fall = $realtime;
            else
                hi_rise = $realtime;
            clk_hi = ~clk_hi;
        end
    endtask

    // streams, sampled just before each clk_acq edge
    task automatic run_clk_acq();
        logic ready;
        logic valid;
        logic [31:0] data;
        logic last;
        #(7.77 - 1.0);
        forever begin
            ready = in_ready;
            valid = out_valid;
            data = out_data;
            last = out_last;
            #1.0;
            clk_acq = 1'b1;
            if (in_valid && ready === 1'b1) begin
                in_index++;
                last_progress = $realtime;
            end
            if (valid === 1'b1 && out_ready) begin
                last_progress = $realtime;
                if (out_index >= out_total || {last, data} !== {out_beats[out_index][32], out_beats[out_index][31:0]}) begin
                    data_errors++;
                    if (data_errors <= 8)
                        $display("ERROR at %0.3f ns: output beat %0d is %0d:%08h, expected %0d:%08h", $realtime,
                                 out_index, last, data, out_beats[out_index][32], out_beats[out_index][31:0]);
                end
                out_index++;
            end
            #2.0;
            if (rst_core_n && rst_acq_n && in_index < in_total) begin
                in_valid = 1'b1;
                in_data = in_beats[in_index][63:0];
                in_last = in_beats[in_index][64];
            end else begin
                in_valid = 1'b0;
                in_last = 1'b0;
            end
            #(ACQ_PERIOD / 2.0 - 2.0);
            clk_acq = 1'b0;
            #(ACQ_PERIOD / 2.0 - 1.0);
        end
    endtask

    // clk_core phases and sources
    // with zero-delay models every clk_core edge falls on an edge of the source that drives it
    always @(posedge clk_core) begin
        if (measuring) begin
            if (core_fall >= 0.0 && $realtime - core_fall < min_low) begin
                min_low = $realtime - core_fall;
                min_low_at = $realtime;
            end
            if (core_fall >= 0.0 && $realtime - core_fall < event_min_phase)
                event_min_phase = $realtime - core_fall;
            // an edge shared by both sources says nothing about the source
            if ($realtime == hi_rise && $realtime != lo_rise) begin
                core_edges_hi++;
                source_edge(1'b1);
            end else if ($realtime == lo_rise && $realtime != hi_rise) begin
                core_edges_lo++;
                source_edge(1'b0);
            end else if ($realtime != hi_rise) begin
                fail("clk_core rose on no edge of clk_hi or clk_lo");
            end
        end
        core_rise = $realtime;
    end

    always @(negedge clk_core) begin
        if (measuring && core_rise >= 0.0 && $realtime - core_rise < min_high) begin
            min_high = $realtime - core_rise;
            min_high_at = $realtime;
        end
        if (measuring && core_rise >= 0.0 && $realtime - core_rise < event_min_phase)
            event_min_phase = $realtime - core_rise;
        core_fall = $realtime;
    end

    // An edge of the deselected source undoes a hand-over, and after a plain change it is an error.
    task automatic source_edge(input bit from_hi);
        if (changes == 0 || from_hi == rate_sel)
            return;
        if (complete && !event_reversed)
            fail("clk_core edge from the deselected source after the change completed");
        complete = 1'b0;
    endtask

    // A hand-over is complete from the rising edge of the selected source after which every
    // rising edge of that source reaches clk_core.
    task automatic selected_rose();
        real now;
        now = $realtime;
        #0.001;
        if (!measuring || changes == 0)
            return;
        if (core_rise != now)
            complete = 1'b0;
        else if (!complete) begin
            complete = 1'b1;
            completion = now;
        end
    endtask

    always @(posedge clk_hi) if (rate_sel) selected_rose();
    always @(posedge clk_lo) if (!rate_sel) selected_rose();

    function automatic string change_name(input bit reversed, input bit to_full);
        if (reversed && to_full)
            return "reversal full_monitor_full";
        if (reversed)
            return "reversal monitor_full_monitor";
        if (to_full)
            return "plain monitor_to_full";
        return "plain full_to_monitor";
    endfunction

    // one CHANGE line for each change, read by report.py
    task automatic close_change();
        int group;
        real taken;
        real limit;
        if (changes == 0)
            return;
        group = event_reversed * 2 + event_to_full;
        limit = event_reversed ? REVERSAL_LIMIT_NS : SWITCH_LIMIT_NS;
        taken = complete ? completion - change_time : -1.0;
        $display("CHANGE %0d %s offset_ns %0.3f gap_ns %0.3f switch_ns %0.3f min_phase_ns %0.3f", changes,
                 change_name(event_reversed, event_to_full), event_offset, event_gap, taken, event_min_phase);
        if (!complete)
            fail($sformatf("change %0d at %0.3f ns: clk_core never ran from the selected source alone", changes, change_time));
        else if (taken > limit)
            fail($sformatf("change %0d at %0.3f ns took %0.3f ns", changes, change_time, taken));
        if (taken > worst_switch[group])
            worst_switch[group] = taken;
        if (event_min_phase < narrowest[group])
            narrowest[group] = event_min_phase;
        if (complete)
            completed[group]++;
    endtask

    task automatic change_rate(input real offset);
        close_change();
        rate_sel = ~rate_sel;
        change_time = $realtime;
        event_reversed = 1'b0;
        event_to_full = rate_sel;
        event_offset = offset;
        event_gap = 0.0;
        event_min_phase = 1.0e9;
        complete = 1'b0;
        changes++;
    endtask

    // the change is measured from the reversal, its phases from the first change
    task automatic reverse_rate(input real gap);
        rate_sel = ~rate_sel;
        change_time = $realtime;
        event_reversed = 1'b1;
        event_to_full = rate_sel;
        event_gap = gap;
        complete = 1'b0;
    endtask

    // Every offset against clk_lo is swept in both directions, and a reversal after a swept gap
    // shorter than the 200 ns hold follows each pair, from monitor and from full in turn.
    task automatic run_rate_changes();
        real offset;
        real gap;
        for (int step = 0; step < OFFSETS && !finished; step++) begin
            offset = 0.13 + (LO_PERIOD / OFFSETS) * step;
            gap = 4.0 + 15.0 * (step / 2);
            if (sweep_hi_phase && step > 0)
                hi_stretch = hi_period / OFFSETS;
            for (int part = 0; part < 3; part++) begin
                @(posedge clk_lo);
                #(offset);
                change_rate(offset);
                if (part == 1 + step % 2) begin
                    #(gap);
                    reverse_rate(gap);
                end
                #(rate_sel ? 6000.0 : 14000.0);
            end
        end
        close_change();
        changes_done = 1'b1;
    endtask

    initial begin
        #10000.0;
        forever begin
            #10000.0;
            if (!finished && $realtime - last_progress > STALL_LIMIT_NS) begin
                fail($sformatf("watchdog: input %0d of %0d, output %0d of %0d", in_index, in_total, out_index,
                               out_total));
                finish_run();
            end
        end
    end

    initial begin
        real phase_limit;
        if (!$value$plusargs("period_ns=%f", hi_period))
            hi_period = 12.12;
        sweep_hi_phase = $test$plusargs("sweep_hi_phase");
        lengths[0] = 32'hFFFF_FFFF;
        lengths[1] = 32'hFFFF_FFFF;
        $readmemh("tests/cases/rate_switch/len.hex", lengths);
        if (lengths[0] == 32'hFFFF_FFFF || lengths[0] == 0 || lengths[0] > MAX_IN || lengths[1] > MAX_OUT) begin
            fail("cannot read tests/cases/rate_switch/len.hex");
            finish_run();
        end
        in_total = int'(lengths[0]);
        out_total = int'(lengths[1]);
        $readmemh("tests/cases/rate_switch/in.hex", in_beats, 0, in_total - 1);
        $readmemh("tests/cases/rate_switch/out.hex", out_beats, 0, out_total - 1);

        fork
            run_clk_hi();
            run_clk_acq();
        join_none

        #500.0;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        #1000.0;
        measuring = 1'b1;
        last_progress = $realtime;
        fork
            run_rate_changes();
        join_none

        wait (changes_done && in_index >= in_total && out_index >= out_total);
        #1000.0;
        phase_limit = hi_period / 2.0 < 6.06 ? hi_period / 2.0 : 6.06;
        $display("%0d rate changes (%0d plain, %0d reversed), clk_core edges %0d from clk_hi, %0d from clk_lo", changes,
                 completed[0] + completed[1], completed[2] + completed[3], core_edges_hi, core_edges_lo);
        $display("narrowest high phase %0.3f ns at %0.3f ns, narrowest low phase %0.3f ns at %0.3f ns", min_high,
                 min_high_at, min_low, min_low_at);
        $display("FIGURE switch_ns %0.1f", worst_switch[0] > worst_switch[1] ? worst_switch[0] : worst_switch[1]);
        $display("FIGURE reversal_switch_ns %0.1f", worst_switch[2] > worst_switch[3] ? worst_switch[2] : worst_switch[3]);
        $display("FIGURE min_phase_ns %0.3f", min_high < min_low ? min_high : min_low);
        for (int group = 0; group < 4; group++) begin
            $display("FIGURE %s switch_ns %0.1f", change_name(group / 2, group % 2), worst_switch[group]);
            $display("FIGURE %s min_phase_ns %0.3f", change_name(group / 2, group % 2), narrowest[group]);
        end
        // data errors do not stop the run, so the clock figures are always printed
        if (data_errors > 0)
            fail($sformatf("%0d output beats differ from the expected images", data_errors));
        if (completed[0] + completed[1] != 2 * OFFSETS || completed[2] + completed[3] != OFFSETS)
            fail($sformatf("%0d plain and %0d reversed changes completed, expected %0d and %0d", completed[0] + completed[1],
                           completed[2] + completed[3], 2 * OFFSETS, OFFSETS));
        if (min_high < phase_limit - 0.001 || min_low < phase_limit - 0.001)
            fail("a clk_core phase is shorter than a clk_hi phase");
        finish_run();
    end

endmodule
