`timescale 1ps / 1ps

module tb_clocks;

    localparam longint HI_HALF = 6060;
    localparam longint LO_HALF = 20000;
    localparam longint ACQ_HALF = 12500;
    localparam longint SCAN_HALF = 25000;
    localparam longint MIN_PHASE = 6060;
    localparam longint SWITCH_LIMIT = 200000;
    // A reversal that only one side's synchronizer sees sends the token round once more. The
    // worst case, monitor to full and back, shows the first clk_lo phase just under 200 ns
    // after the reversal (five clk_lo periods from the clk_lo edge that sampled the pulse).
    localparam longint REVERSAL_LIMIT = 200000;
    localparam longint RESET_HOLD = 400000;
    localparam longint RECOVERY_LIMIT = 1000000;
    localparam int OFFSETS = 200;
    localparam int HI_RESET_STEPS = 100;
    localparam longint HI_RESET_STEP = 121;
    localparam int CHANGE_RESET_STEPS = 101;
    localparam longint CHANGE_RESET_STEP = 2500;
    localparam int TEST_OFFSETS = 20;
    localparam int HELD_HIGH_TRIALS = 8;

    localparam int NONE = 0;
    localparam int FULL = 1;
    localparam int MONITOR = 2;
    localparam int SCAN = 3;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_acq = 1'b0;
    logic scan_clk = 1'b0;
    logic rate_sel = 1'b0;
    logic rst_core_n;
    logic rst_acq_n = 1'b0;
    logic test_mode = 1'b0;
    logic clk_core;
    logic clk_acq_int;
    logic core_rst_n;
    logic acq_rst_n;
    logic core_flush;
    logic acq_hold;

    // source control; a stopped clock stays on its own grid, so that no two sources ever
    // share an edge time
    logic hi_run = 1'b1;
    logic hi_hold_high = 1'b0;
    logic lo_run = 1'b1;
    longint hi_rise = -1;
    longint hi_fall = -1;
    longint lo_rise = -1;
    longint lo_fall = -1;
    longint scan_rise = -1;
    longint scan_fall = -1;

    // reset and test_mode events
    longint reset_at = 0;
    int lo_falls_in_reset = 0;
    longint test_change = -1;
    logic clocks_stopped = 1'b0;

    // clk_core observation
    logic checking = 1'b0;
    int core_source = NONE;
    longint core_rise = 0;
    longint core_fall = 0;
    longint min_high = 1000000000;
    longint min_low = 1000000000;
    int edges_from[4] = '{0, 0, 0, 0};
    int async_clears = 0;
    int cut_phases = 0;
    int stopped_changes = 0;

    // hand-over measurement
    logic waiting = 1'b0;
    int wanted = NONE;
    longint change_time = 0;
    longint new_edge_time = 0;
    longint max_switch[4] = '{0, 0, 0, 0};
    longint max_reversal[4] = '{0, 0, 0, 0};
    longint max_pulse[4] = '{0, 0, 0, 0};
    longint max_recovery = 0;

    int failures = 0;
    int reset_trials = 0;
    int test_trials = 0;

    // sources
    initial begin
        #1370;
        forever begin
            #HI_HALF;
            if (clk_hi ? !hi_hold_high : hi_run) begin
                if (clk_hi) hi_fall = $time;
                else hi_rise = $time;
                clk_hi = ~clk_hi;
            end
        end
    end

    initial begin
        forever begin
            #LO_HALF;
            if (clk_lo || lo_run) begin
                if (clk_lo) begin
                    lo_fall = $time;
                    if (!rst_core_n) lo_falls_in_reset++;
                end else begin
                    lo_rise = $time;
                end
                clk_lo = ~clk_lo;
            end
        end
    end

    initial begin
        #3100;
        forever begin
            #SCAN_HALF;
            if (scan_clk) scan_fall = $time;
            else scan_rise = $time;
            scan_clk = ~scan_clk;
        end
    end

    always #ACQ_HALF clk_acq = ~clk_acq;

    clocks dut (
        .clk_hi(clk_hi),
        .clk_lo(clk_lo),
        .clk_acq(clk_acq),
        .scan_clk(scan_clk),
        .rate_sel(rate_sel),
        .rst_core_n(rst_core_n),
        .rst_acq_n(rst_acq_n),
        .test_mode(test_mode),
        .clk_core(clk_core),
        .clk_acq_int(clk_acq_int),
        .core_rst_n(core_rst_n),
        .acq_rst_n(acq_rst_n),
        .core_flush(core_flush),
        .acq_hold(acq_hold)
    );

    wire hi_gated = ~dut.u_core_mux.hi_gated_n;
    wire lo_gated = ~dut.u_core_mux.lo_gated_n;
    wire test_gated = ~dut.u_core_mux.test_gated_n;
    wire hi_enable = dut.u_core_mux.hi_enable;
    wire lo_enable = dut.u_core_mux.lo_enable;

    function automatic string source_name(input int source);
        case (source)
            FULL: return "clk_hi";
            MONITOR: return "clk_lo";
            SCAN: return "scan_clk";
            default: return "no source";
        endcase
    endfunction

    function automatic string mode_name(input int source);
        if (source == FULL) return "full";
        return "monitor";
    endfunction

    function automatic string ns(input longint time_ps);
        return $sformatf("%0.3f ns", real'(time_ps) / 1000.0);
    endfunction

    int failed_checks[string];

    task automatic fail(input string check, input string message);
        failures++;
        failed_checks[check]++;
        if (failures > 20) return;
        $display("FAIL at %s: %s", ns($time), message);
        $display("     clk_hi %b clk_lo %b scan_clk %b test_mode %b rst_core_n %b rate_sel %b", clk_hi, clk_lo, scan_clk,
                 test_mode, rst_core_n, rate_sel);
        $display("     hi_enable %b lo_enable %b gated %b%b%b clk_core %b", hi_enable, lo_enable, hi_gated, lo_gated,
                 test_gated, clk_core);
    endtask

    // From the second falling edge of clk_lo after a reset's assertion only clk_lo drives clk_core.
    function automatic logic monitor_window();
        return !rst_core_n && lo_falls_in_reset >= 2 && !test_mode;
    endfunction

    function automatic logic allowed_source(input int source);
        if (test_mode) return source == SCAN;
        if (monitor_window()) return source == MONITOR;
        return source == FULL || source == MONITOR;
    endfunction

    task automatic phase_ended(input longint width, input longint started, input string what);
        if (started == test_change || $time == test_change) return;
        if (what == "high" && width < min_high) min_high = width;
        if (what == "low" && width < min_low) min_low = width;
        if (width < MIN_PHASE) fail("phase", $sformatf("clk_core %s phase of %s, from %s", what, ns(width), ns(started)));
    endtask

    // every clk_core edge is an edge of the source that drives it
    always @(posedge clk_core) begin
        automatic longint now = $time;
        automatic int source = NONE;
        if (now == hi_rise) source = FULL;
        else if (now == lo_rise) source = MONITOR;
        else if (now == scan_rise) source = SCAN;
        if (checking) begin
            if (now == test_change) begin
                if (clocks_stopped)
                    fail("test-change", "clk_core rose at a test_mode change with clk_hi and clk_lo stopped low");
                else cut_phases++;
            end else if (source == NONE) begin
                fail("rise-source", "clk_core rose on no rising edge of clk_hi, clk_lo or scan_clk");
            end else if (!allowed_source(source)) begin
                if (monitor_window())
                    fail("rise-allowed", $sformatf("clk_core rose on an edge of %s two clk_lo falling edges into a reset",
                                                   source_name(source)));
                else
                    fail("rise-allowed", $sformatf("clk_core rose on an edge of %s", source_name(source)));
            end
            phase_ended(now - core_fall, core_fall, "low");
            edges_from[source]++;
        end
        if (source == NONE) source = hi_gated ? FULL : lo_gated ? MONITOR : test_gated ? SCAN : NONE;
        core_source = source;
        core_rise = now;
        if (!test_mode && rst_core_n && (source == FULL || source == MONITOR) && source != wanted) waiting = 1'b1;
    end

    // A hand-over is complete from the rising edge of the selected source after which every
    // rising edge of that source reaches clk_core, and no edge of the other source does.
    task automatic selected_rose();
        automatic longint now = $time;
        #1;
        if (test_mode || !rst_core_n) return;
        if (core_rise != now) begin
            waiting = 1'b1;
        end else if (waiting) begin
            new_edge_time = now;
            waiting = 1'b0;
        end
    endtask

    always @(posedge clk_hi) if (wanted == FULL) selected_rose();
    always @(posedge clk_lo) if (wanted == MONITOR) selected_rose();

    always @(negedge clk_core) begin
        automatic longint now = $time;
        automatic logic whole = (core_source == FULL && now == hi_fall) || (core_source == MONITOR && now == lo_fall)
            || (core_source == SCAN && now == scan_fall);
        if (checking) begin
            if (now == test_change) begin
                if (clocks_stopped)
                    fail("test-change", "clk_core fell at a test_mode change with clk_hi and clk_lo stopped low");
                else cut_phases++;
            end else if (!whole) begin
                // the asynchronous clear ends a phase of a clk_hi stopped high
                if (core_source == FULL && hi_hold_high && !rst_core_n && lo_falls_in_reset == 2 && now == lo_fall) begin
                    async_clears++;
                end else begin
                    fail("fall-source", $sformatf("clk_core fell on no falling edge of %s, its source since %s",
                                                  source_name(core_source), ns(core_rise)));
                end
            end else if (!allowed_source(core_source)) begin
                fail("fall-allowed", $sformatf("clk_core fell on an edge of %s", source_name(core_source)));
            end
            phase_ended(now - core_rise, core_rise, "high");
        end
        core_fall = now;
    end

    // clk_core follows clk_lo from the second falling edge of clk_lo into a reset
    always @(clk_lo) begin
        #1;
        if (monitor_window() && clk_core !== clk_lo)
            fail("follow-lo", "clk_core does not follow clk_lo two clk_lo falling edges into a reset");
    end

    // clk_core follows scan_clk in test
    always @(scan_clk or clk_core or test_mode) begin
        #1;
        if (checking && test_mode && clk_core !== scan_clk) fail("follow-scan", "clk_core differs from scan_clk in test");
    end

    // The gated clocks are never high together. The enables may overlap during a reset, and
    // a clk_hi stopped high stays gated until the asynchronous clear.
    always @(hi_gated or lo_gated or test_gated) begin
        if (checking && !hi_hold_high && (hi_gated + lo_gated + test_gated) > 1)
            fail("gated-overlap", "two gated clocks high together");
    end

    always @(hi_enable or lo_enable) begin
        if (checking && rst_core_n && hi_enable && lo_enable) fail("enable-overlap", "both enables set outside a reset");
    end

    // a side opens its gate only while it holds the token; the owner flags change on
    // rising edges only, so they are steady at the falling edge that loads the enables
    always @(negedge clk_hi) begin
        automatic logic owns = dut.u_core_mux.hi_owns;
        #1;
        if (checking && hi_enable && !owns) fail("token", "full gate opened without the token");
    end

    always @(negedge clk_lo) begin
        automatic logic owns = dut.u_core_mux.lo_owns;
        automatic logic in_reset = !dut.u_core_mux.lo_rst_n;
        #1;
        if (checking && lo_enable && !owns && !in_reset) fail("token", "monitor gate opened without the token");
    end

    function automatic int side(input logic value);
        return value ? FULL : MONITOR;
    endfunction

    task automatic change_rate(input logic value);
        rate_sel = value;
        wanted = side(value);
        change_time = $time;
        new_edge_time = 0;
        waiting = 1'b1;
    endtask

    task automatic wait_switch(input longint limit, input string what, output longint taken);
        #(limit + 100000);
        taken = waiting ? -1 : new_edge_time - change_time;
        if (taken < 0 || taken > limit) begin
            fail(what, $sformatf("%s to %s: clk_core not from %s within %s of the change at %s (took %s)", what,
                                 mode_name(wanted), source_name(wanted), ns(limit), ns(change_time),
                                 taken < 0 ? "longer" : ns(taken)));
        end
    endtask

    task automatic go_to(input logic value);
        longint taken;
        if (rate_sel != value) begin
            change_rate(value);
            wait_switch(SWITCH_LIMIT, "change", taken);
        end
    endtask

    task automatic assert_reset();
        rst_core_n = 1'b0;
        reset_at = $time;
        lo_falls_in_reset = 0;
    endtask

    // after a release the block returns to the side that rate_sel selects
    task automatic release_reset();
        longint taken;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        change_rate(rate_sel);
        wait_switch(RECOVERY_LIMIT, "return-after-reset", taken);
        if (taken > max_recovery) max_recovery = taken;
    endtask

    task automatic stop_clocks();
        hi_run = 1'b0;
        lo_run = 1'b0;
        wait (!clk_hi && !clk_lo);
        #1;
        clocks_stopped = 1'b1;
    endtask

    task automatic start_clocks();
        clocks_stopped = 1'b0;
        hi_run = 1'b1;
        lo_run = 1'b1;
    endtask

    // test_mode changes only while scan_clk is low
    task automatic set_test_mode(input logic value, input longint offset);
        @(negedge scan_clk);
        #offset;
        test_mode = value;
        test_change = $time;
        if (clocks_stopped) stopped_changes++;
    endtask

    task automatic power_on_case();
        longint offset;
        if (!$value$plusargs("offset_ps=%d", offset)) offset = 0;

        // The reset is asserted 200 ns after the start, once lo_reset_seen has left its random
        // value: the model's asynchronous clear acts on a rising edge only, where the cell acts
        // on the level.
        #(200000 + offset);
        $display("power-on state at the reset: hi_enable %b lo_enable %b lo_reset_seen %b clk_core %b", hi_enable,
                 lo_enable, dut.u_core_mux.lo_reset_seen, clk_core);
        $display("FIGURE power_on_hi_enable %b", hi_enable);
        assert_reset();
        wait (lo_falls_in_reset == 2);
        #1;
        checking = 1'b1;
        if (clk_core !== clk_lo)
            fail("power-on", "clk_core not from clk_lo two clk_lo periods after the reset's assertion");
        #(RESET_HOLD - ($time - reset_at));

        // then up to full mode
        hi_hold_high = 1'b0;
        #100000;
        release_reset();
        go_to(1'b1);
        #200000;
        $display("power-on: %0d clk_core edges from clk_lo, %0d from clk_hi", edges_from[MONITOR], edges_from[FULL]);
    endtask

    task automatic report();
        $display("clk_core narrowest high phase %s, low phase %s", ns(min_high), ns(min_low));
        $display("clk_core edges from clk_hi %0d, clk_lo %0d, scan_clk %0d", edges_from[FULL], edges_from[MONITOR],
                 edges_from[SCAN]);
        $display("FIGURE min_phase_ns %0.3f", real'(min_high < min_low ? min_high : min_low) / 1000.0);
        foreach (failed_checks[check]) $display("FAIL count %s %0d", check, failed_checks[check]);
        if (failures != 0) begin
            $fatal(1, "tb_clocks: %0d failures", failures);
        end
        $display("tb_clocks: 1 passed, 0 failed");
        $finish;
    endtask

    initial begin
        if ($test$plusargs("power_on")) begin
            rst_core_n = 1'b1;
            clk_hi = 1'b1;
            hi_hold_high = 1'b1;
            power_on_case();
        end else begin
            sequence_cases();
        end
        report();
    end

    task automatic sequence_cases();
        longint taken;
        longint offset;
        longint hold;
        longint width;
        logic start;
        logic stopped;

        // reset
        rst_core_n = 1'b0;
        #500000;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        #400000;
        if (!core_rst_n || !acq_rst_n || core_flush || acq_hold) begin
            fail("resets", $sformatf("resets not released: core_rst_n %b acq_rst_n %b core_flush %b acq_hold %b",
                                     core_rst_n, acq_rst_n, core_flush, acq_hold));
        end
        wanted = MONITOR;
        checking = 1'b1;

        // single changes at every offset against clk_lo
        for (int trial = 0; trial < 2 * OFFSETS; trial++) begin
            offset = longint'(trial / 2) * (2 * LO_HALF) / OFFSETS;
            @(posedge clk_lo);
            #offset;
            change_rate(~rate_sel);
            wait_switch(SWITCH_LIMIT, "change", taken);
            if (taken > max_switch[wanted]) max_switch[wanted] = taken;
        end

        // reversals 5 ns to 200 ns after a change
        for (int trial = 0; trial < 2 * OFFSETS; trial++) begin
            offset = longint'(trial / 2) * (2 * LO_HALF) / OFFSETS;
            hold = 5000 + longint'((trial * 7919) % OFFSETS) * 195000 / (OFFSETS - 1);
            @(posedge clk_lo);
            #offset;
            rate_sel = ~rate_sel;
            #hold;
            change_rate(~rate_sel);
            wait_switch(REVERSAL_LIMIT, "reversal", taken);
            if (taken > max_reversal[wanted]) max_reversal[wanted] = taken;
            // leave the block on the other side for the next trial
            change_rate(~rate_sel);
            wait_switch(SWITCH_LIMIT, "return", taken);
        end

        // short pulses of rate_sel that end just after a rising edge of one source, so that
        // only that side's synchronizer may see them
        for (int trial = 0; trial < 96; trial++) begin
            start = trial < 48;
            go_to(start);
            hold = 1000 + longint'(trial % 6) * 3500;
            width = hold + 200 + longint'((trial / 6) % 4) * 900;
            if ((trial / 24) % 2 == 0) begin
                @(posedge clk_lo);
                #(2 * LO_HALF - hold);
            end else begin
                @(posedge clk_hi);
                #(2 * HI_HALF - hold % (2 * HI_HALF));
            end
            rate_sel = ~start;
            #width;
            change_rate(start);
            wait_switch(REVERSAL_LIMIT, "pulse-reversal", taken);
            if (taken > max_pulse[wanted]) max_pulse[wanted] = taken;
        end
        $display("longest change %s to full, %s to monitor", ns(max_switch[FULL]), ns(max_switch[MONITOR]));
        $display("longest hand-over after a reversal %s to full, %s to monitor", ns(max_reversal[FULL]),
                 ns(max_reversal[MONITOR]));
        $display("longest hand-over after a short pulse %s to full, %s to monitor", ns(max_pulse[FULL]),
                 ns(max_pulse[MONITOR]));

        // resets in full mode across a clk_hi period
        go_to(1'b1);
        for (int step = 0; step < HI_RESET_STEPS; step++) begin
            @(posedge clk_hi);
            #(step * HI_RESET_STEP);
            assert_reset();
            #RESET_HOLD;
            release_reset();
            reset_trials++;
        end

        // resets during changes, both ways
        for (int trial = 0; trial < 2 * CHANGE_RESET_STEPS; trial++) begin
            start = trial < CHANGE_RESET_STEPS;
            go_to(start);
            #(longint'(trial % 7) * 3100);
            change_rate(~start);
            #(longint'(trial % CHANGE_RESET_STEPS) * CHANGE_RESET_STEP);
            assert_reset();
            #RESET_HOLD;
            release_reset();
            reset_trials++;
        end

        // clk_hi stopped high in full mode, then a reset
        for (int trial = 0; trial < HELD_HIGH_TRIALS; trial++) begin
            go_to(1'b1);
            #(longint'(trial) * 5000);
            hi_hold_high = 1'b1;
            wait (clk_hi);
            #(longint'(trial) * 4700 + 30000);
            assert_reset();
            wait (lo_falls_in_reset == 2);
            #1;
            if (clk_core !== clk_lo || hi_gated)
                fail("held-high", "clk_core still from a clk_hi stopped high at the second falling edge of clk_lo");
            #100000;
            hi_hold_high = 1'b0;
            #(RESET_HOLD - ($time - reset_at));
            release_reset();
            reset_trials++;
        end
        if (async_clears == 0) fail("clear-seen", "no long clk_hi phase ended by the asynchronous clear");
        $display("%0d resets, longest return to the selected side %s after release", reset_trials, ns(max_recovery));
        $display("%0d long clk_hi phases ended by the asynchronous clear", async_clears);

        // test_mode entry and exit in both modes, with the functional clocks running and stopped low
        for (int trial = 0; trial < 4 * TEST_OFFSETS; trial++) begin
            stopped = (trial / TEST_OFFSETS) % 2;
            offset = 600 + longint'(trial % TEST_OFFSETS) * 1150;
            go_to(trial < 2 * TEST_OFFSETS);
            #(longint'(trial) * 1300);
            if (stopped) stop_clocks();
            set_test_mode(1'b1, offset);
            #250000;
            assert_reset();
            rst_acq_n = 1'b0;
            #100000;
            set_test_mode(1'b0, offset);
            if (stopped) begin
                #20000;
                start_clocks();
            end
            #(RESET_HOLD - ($time - test_change));
            release_reset();
            test_trials++;
        end
        $display("%0d test_mode entries and exits, %0d with clk_hi and clk_lo stopped low", 2 * test_trials,
                 stopped_changes);
        $display("%0d cut or started clk_core phases at test_mode changes with the clocks running", cut_phases);

        // flush and hold follow the resets
        @(posedge clk_acq);
        #3000;
        rst_acq_n = 1'b0;
        repeat (3) @(posedge clk_acq);
        #1;
        if (!acq_hold || acq_rst_n)
            fail("resets", $sformatf("acq reset: acq_hold %b acq_rst_n %b after 3 clk_acq edges", acq_hold, acq_rst_n));
        #320000;
        if (!core_flush) fail("resets", "core_flush not set 320 ns into an acq reset");
        rst_acq_n = 1'b1;
        #400000;
        if (core_flush || acq_hold || !acq_rst_n) fail("resets", "acq reset not released");
        assert_reset();
        repeat (3) @(posedge clk_acq);
        #1;
        if (!acq_hold || core_rst_n)
            fail("resets", $sformatf("core reset: acq_hold %b core_rst_n %b", acq_hold, core_rst_n));
        #400000;
        release_reset();
        #400000;
        if (acq_hold || !core_rst_n) fail("resets", "core reset not released");

        $display("FIGURE switch_ns %0.1f", real'(max_switch[FULL] > max_switch[MONITOR] ? max_switch[FULL]
                                                                                        : max_switch[MONITOR]) / 1000.0);
        $display("FIGURE switch_to_full_ns %0.1f", real'(max_switch[FULL]) / 1000.0);
        $display("FIGURE switch_to_monitor_ns %0.1f", real'(max_switch[MONITOR]) / 1000.0);
        for (int source = FULL; source <= MONITOR; source++) begin
            if (max_pulse[source] > max_reversal[source]) max_reversal[source] = max_pulse[source];
        end
        $display("FIGURE reversal_to_full_ns %0.1f", real'(max_reversal[FULL]) / 1000.0);
        $display("FIGURE reversal_to_monitor_ns %0.1f", real'(max_reversal[MONITOR]) / 1000.0);
        $display("FIGURE reset_trials %0d", reset_trials);
        $display("FIGURE test_mode_changes %0d", 2 * test_trials);
        $display("FIGURE test_mode_cut_phases %0d", cut_phases);
    endtask

endmodule
