`timescale 1ps / 1ps

module tb_clocks;

    localparam longint HI_HALF = 6060;
    localparam longint LO_HALF = 20000;
    localparam longint ACQ_HALF = 12500;
    localparam longint MIN_PHASE = 6060;
    localparam longint SWITCH_LIMIT = 200000;
    localparam longint REVERSAL_LIMIT = 400000;
    localparam int OFFSETS = 200;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_acq = 1'b0;
    logic rate_sel = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_acq_n = 1'b0;
    logic clk_core;
    logic clk_acq_int;
    logic core_rst_n;
    logic acq_rst_n;
    logic core_flush;
    logic acq_hold;

    logic   measuring = 1'b0;
    longint last_rise = 0;
    longint last_fall = 0;
    longint min_high = 1000000;
    longint min_low = 1000000;
    longint max_switch = 0;
    longint max_settle = 0;
    longint change_time = 0;
    longint new_edge_time = 0;
    logic   want_hi = 1'b0;
    logic   waiting = 1'b0;
    int     overlaps = 0;
    int     failures = 0;

    // sources, clk_hi started off the clk_lo grid
    initial begin
        #1370;
        forever #HI_HALF clk_hi = ~clk_hi;
    end

    always #LO_HALF clk_lo = ~clk_lo;
    always #ACQ_HALF clk_acq = ~clk_acq;

    clocks dut (
        .clk_hi(clk_hi),
        .clk_lo(clk_lo),
        .clk_acq(clk_acq),
        .scan_clk(1'b0),
        .rate_sel(rate_sel),
        .rst_core_n(rst_core_n),
        .rst_acq_n(rst_acq_n),
        .test_mode(1'b0),
        .clk_core(clk_core),
        .clk_acq_int(clk_acq_int),
        .core_rst_n(core_rst_n),
        .acq_rst_n(acq_rst_n),
        .core_flush(core_flush),
        .acq_hold(acq_hold)
    );

    // phase widths of clk_core
    always @(posedge clk_core) begin
        if (measuring && $time - last_fall < min_low) begin
            min_low = $time - last_fall;
        end
        last_rise = $time;
    end

    always @(negedge clk_core) begin
        if (measuring && $time - last_rise < min_high) begin
            min_high = $time - last_rise;
        end
        last_fall = $time;
    end

    // gated clocks of the two sides
    wire hi_gated = ~dut.u_core_mux.hi_gated_n;
    wire lo_gated = ~dut.u_core_mux.lo_gated_n;

    // first edge from the newly selected side
    always @(posedge hi_gated) begin
        if (waiting && want_hi) begin
            new_edge_time = $time;
            waiting = 1'b0;
        end
    end

    always @(posedge lo_gated) begin
        if (waiting && !want_hi) begin
            new_edge_time = $time;
            waiting = 1'b0;
        end
    end

    // the two gates are never open together
    always @(dut.u_core_mux.hi_enable or dut.u_core_mux.lo_enable or hi_gated or lo_gated) begin
        if ((dut.u_core_mux.hi_enable && dut.u_core_mux.lo_enable) || (hi_gated && lo_gated)) begin
            overlaps++;
        end
    end

    // a side opens its gate only while it holds the token; the owner flags change on
    // rising edges only, so they are steady at the falling edge that loads the enables
    always @(negedge clk_hi) begin
        automatic logic owns = dut.u_core_mux.hi_owns;
        #1;
        if (measuring && dut.u_core_mux.hi_enable && !owns) begin
            failures++;
            $display("FAIL full gate opened at %0t without the token", $time);
        end
    end

    always @(negedge clk_lo) begin
        automatic logic owns = dut.u_core_mux.lo_owns;
        automatic logic in_reset = !dut.u_core_mux.lo_rst_n;
        #1;
        if (measuring && dut.u_core_mux.lo_enable && !owns && !in_reset) begin
            failures++;
            $display("FAIL monitor gate opened at %0t without the token", $time);
        end
    end

    task automatic change_rate(input logic value);
        rate_sel = value;
        want_hi = value;
        change_time = $time;
        new_edge_time = 0;
        waiting = 1'b1;
    endtask

    task automatic wait_switch(input longint limit, input string what, input int trial, output longint taken);
        #(limit + 100000);
        taken = waiting ? -1 : new_edge_time - change_time;
        if (taken < 0 || taken > limit) begin
            failures++;
            $display("FAIL %s trial %0d: no edge from the %s side within %0d ps (took %0d)", what, trial, want_hi ? "full" : "monitor", limit, taken);
        end
    endtask

    initial begin
        longint taken;
        longint offset;
        longint hold;

        // reset
        #500000;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        #400000;
        if (!core_rst_n || !acq_rst_n || core_flush || acq_hold) begin
            failures++;
            $display("FAIL resets not released: core_rst_n %b acq_rst_n %b core_flush %b acq_hold %b", core_rst_n, acq_rst_n, core_flush, acq_hold);
        end
        measuring = 1'b1;

        // single changes at every offset against clk_lo
        for (int trial = 0; trial < 2 * OFFSETS; trial++) begin
            offset = longint'(trial / 2) * (2 * LO_HALF) / OFFSETS;
            @(posedge clk_lo);
            #offset;
            change_rate(~rate_sel);
            wait_switch(SWITCH_LIMIT, "change", trial, taken);
            if (taken > max_switch) begin
                max_switch = taken;
            end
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
            wait_switch(REVERSAL_LIMIT, "reversal", trial, taken);
            if (taken > max_settle) begin
                max_settle = taken;
            end
            // leave the block on the other side for the next trial
            change_rate(~rate_sel);
            wait_switch(SWITCH_LIMIT, "return", trial, taken);
        end

        // flush and hold follow the resets
        @(posedge clk_acq);
        #3000;
        rst_acq_n = 1'b0;
        repeat (3) @(posedge clk_acq);
        #1;
        if (!acq_hold || acq_rst_n) begin
            failures++;
            $display("FAIL acq reset: acq_hold %b acq_rst_n %b after 3 clk_acq edges", acq_hold, acq_rst_n);
        end
        #320000;
        if (!core_flush) begin
            failures++;
            $display("FAIL core_flush not set 320 ns into an acq reset");
        end
        rst_acq_n = 1'b1;
        #400000;
        if (core_flush || acq_hold || !acq_rst_n) begin
            failures++;
            $display("FAIL acq reset not released");
        end
        rst_core_n = 1'b0;
        repeat (3) @(posedge clk_acq);
        #1;
        if (!acq_hold || core_rst_n) begin
            failures++;
            $display("FAIL core reset: acq_hold %b core_rst_n %b", acq_hold, core_rst_n);
        end
        #400000;
        rst_core_n = 1'b1;
        #400000;
        if (acq_hold || !core_rst_n) begin
            failures++;
            $display("FAIL core reset not released");
        end

        $display("clk_core narrowest high phase %0d ps, low phase %0d ps", min_high, min_low);
        $display("longest switch %0d ps (rate_sel held), longest settle after a reversal %0d ps", max_switch, max_settle);
        $display("gate overlaps %0d", overlaps);
        if (min_high < MIN_PHASE || min_low < MIN_PHASE) begin
            failures++;
            $display("FAIL a clk_core phase is shorter than %0d ps", MIN_PHASE);
        end
        if (overlaps != 0) begin
            failures++;
            $display("FAIL the gates were open together");
        end
        if (failures != 0) begin
            $fatal(1, "tb_clocks: %0d failures", failures);
        end
        $display("tb_clocks: 1 passed, 0 failed");
        $finish;
    end

endmodule
