`timescale 1ns / 1ps

module tb_top #(
    parameter int FFT_ENGINES = 2
);

    localparam int MAX_BEATS = 65536;

    logic        clk_hi = 1'b0;
    logic        clk_lo = 1'b0;
    logic        clk_acq = 1'b0;
    logic        rate_sel = 1'b1;
    logic        rst_core_n = 1'b1;
    logic        rst_acq_n = 1'b1;
    logic        in_valid;
    logic        in_ready;
    logic [63:0] in_data;
    logic        in_last;
    logic        out_valid;
    logic        out_ready;
    logic [31:0] out_data;
    logic        out_last;
    logic [7:0]  scan_out;

    logic [67:0] in_beats [MAX_BEATS];
    logic [35:0] out_beats [MAX_BEATS];
    logic [31:0] lengths [2];
    int          in_index = 0;
    int          out_index = 0;
    int          mismatches = 0;
    logic        running = 1'b0;
    string       case_dir;
    int          ready_share = 100;
    logic [15:0] random_state = 16'hACE1;

    always #6.06 clk_hi = ~clk_hi;
    always #20 clk_lo = ~clk_lo;
    always #12.5 clk_acq = ~clk_acq;

    tiree_gwi #(
        .FFT_ENGINES(FFT_ENGINES)
    ) dut (
        .clk_hi(clk_hi),
        .clk_lo(clk_lo),
        .clk_acq(clk_acq),
        .scan_clk(1'b0),
        .rate_sel(rate_sel),
        .rst_core_n(rst_core_n),
        .rst_acq_n(rst_acq_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_last(in_last),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_last(out_last),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // input stream
    assign in_valid = running && in_index < int'(lengths[0]);
    assign in_data = in_beats[in_index][63:0];
    assign in_last = in_beats[in_index][64];

    always_ff @(posedge clk_acq) begin
        if (in_valid && in_ready) begin
            in_index <= in_index + 1;
        end
    end

    // output stream, with out_ready high in about ready_share percent of the cycles
    always_ff @(posedge clk_acq) begin
        random_state <= {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    end

    assign out_ready = int'(random_state[6:0]) < ready_share * 128 / 100;

    always_ff @(posedge clk_acq) begin
        if (running && out_valid && out_ready) begin
            if (out_index >= int'(lengths[1])) begin
                mismatches <= mismatches + 1;
                $display("extra beat %0d: %b %08h", out_index, out_last, out_data);
            end else if ({3'd0, out_last, out_data} !== out_beats[out_index]) begin
                mismatches <= mismatches + 1;
                if (mismatches < 10) begin
                    $display("beat %0d: got %b %08h, expected %09h", out_index, out_last, out_data, out_beats[out_index]);
                end
            end
            out_index <= out_index + 1;
        end
    end

    // owner selects
    // The memory multiplexers see each owner one cycle late. No buffer may be requested by
    // its old or its new owner in the cycle after an owner change, and no read may return
    // while a reader's data select differs from the owner.
    int select_errors = 0;

    function automatic logic forward_requests(input int buffer, input logic fft, input logic warp);
        if (fft) begin
            return dut.fwd_engine_rd_en || dut.fwd_engine_wr_en;
        end
        if (warp) begin
            return dut.t_en || dut.s_en_far;
        end
        return (dut.fw_en && dut.fw_buf == 1'(buffer)) || (dut.fr_en && buffer == 0);
    endfunction

    function automatic logic inverse_requests(input logic warp, input logic fft, input logic das);
        if (warp) begin
            return dut.warp_wr_en;
        end
        if (fft) begin
            return dut.inv_engine_rd_en || dut.inv_engine_wr_en;
        end
        return das && (dut.ya_en || dut.yb_en);
    endfunction

    logic [1:0] fwd_read_returns;
    logic [1:0] inv_read_returns;
    logic [1:0] s_read_returns;
    logic [1:0] t_read_returns;
    logic [1:0] das_read_returns;

    always_ff @(posedge dut.clk_core) begin
        fwd_read_returns <= {fwd_read_returns[0], dut.fwd_engine_rd_en};
        inv_read_returns <= {inv_read_returns[0], dut.inv_engine_rd_en};
        s_read_returns <= {s_read_returns[0], dut.s_en_far};
        t_read_returns <= {t_read_returns[0], dut.t_en};
        das_read_returns <= {das_read_returns[0], dut.ya_en || dut.yb_en};
    end

    always_ff @(posedge dut.clk_core) begin
        if (dut.core_rst_n) begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                if ((dut.fwd_fft_select[buffer] != dut.fwd_fft[buffer] || dut.fwd_warp_select[buffer] != dut.fwd_warp[buffer])
                    && (forward_requests(buffer, dut.fwd_fft_select[buffer], dut.fwd_warp_select[buffer])
                        || forward_requests(buffer, dut.fwd_fft[buffer], dut.fwd_warp[buffer]))) begin
                    $display("forward buffer %0d requested in the cycle after an owner change at %0t", buffer, $time);
                    select_errors <= select_errors + 1;
                end
                if ((dut.inv_warp_select[buffer] != dut.inv_warp[buffer] || dut.inv_fft_select[buffer] != dut.inv_fft[buffer]
                     || dut.inv_das_select[buffer] != dut.inv_das[buffer])
                    && (inverse_requests(dut.inv_warp_select[buffer], dut.inv_fft_select[buffer], dut.inv_das_select[buffer])
                        || inverse_requests(dut.inv_warp[buffer], dut.inv_fft[buffer], dut.inv_das[buffer]))) begin
                    $display("inverse buffer %0d requested in the cycle after an owner change at %0t", buffer, $time);
                    select_errors <= select_errors + 1;
                end
            end
            if (dut.image_readout_select != dut.image_readout && (dut.or_en || dut.ir_en)) begin
                $display("image read requested in the cycle after an owner change at %0t", $time);
                select_errors <= select_errors + 1;
            end
            if (FFT_ENGINES == 2 && fwd_read_returns[1] && dut.fwd_engine_source != dut.fwd_fft[1]) begin
                $display("forward engine read returned through a stale select at %0t", $time);
                select_errors <= select_errors + 1;
            end
            if (FFT_ENGINES == 1 && fwd_read_returns[1]
                && (dut.fwd_fft_select != dut.fwd_fft || dut.inv_fft_select != dut.inv_fft)) begin
                $display("engine read returned through a stale select at %0t", $time);
                select_errors <= select_errors + 1;
            end
            if (inv_read_returns[1] && dut.inv_engine_source != dut.inv_fft[1]) begin
                $display("inverse engine read returned through a stale select at %0t", $time);
                select_errors <= select_errors + 1;
            end
            if ((s_read_returns[1] || t_read_returns[1]) && dut.warp_source != dut.fwd_warp[1]) begin
                $display("warp read returned through a stale select at %0t", $time);
                select_errors <= select_errors + 1;
            end
            if (das_read_returns[1] && dut.das_source != dut.inv_das[1]) begin
                $display("delay-and-sum read returned through a stale select at %0t", $time);
                select_errors <= select_errors + 1;
            end
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "tb_top: no +case=DIR");
        end
        if ($value$plusargs("ready=%d", ready_share)) begin
            $display("tb_top: out_ready high in %0d%% of the cycles", ready_share);
        end
        $readmemh({case_dir, "/len.hex"}, lengths);
        $readmemh({case_dir, "/in.hex"}, in_beats, 0, lengths[0] - 1);
        $readmemh({case_dir, "/out.hex"}, out_beats, 0, lengths[1] - 1);

        // a falling edge, so that every asynchronous reset is seen in two-state simulation
        #1;
        rst_core_n = 1'b0;
        rst_acq_n = 1'b0;
        #500;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        @(posedge clk_acq);
        running = 1'b1;

        fork
            wait (out_index == int'(lengths[1]));
            #20ms;
        join_any
        #20us;

        $display("input beats %0d of %0d, output beats %0d of %0d, mismatches %0d, select errors %0d at %0t",
            in_index, lengths[0], out_index, lengths[1], mismatches, select_errors, $time);
        if (in_index != int'(lengths[0]) || out_index != int'(lengths[1]) || mismatches != 0 || select_errors != 0) begin
            $fatal(1, "tb_top: %s failed", case_dir);
        end
        $display("tb_top: %s 1 passed, 0 failed", case_dir);
        $finish;
    end

endmodule
