module tiree_gwi #(
    parameter int FFT_ENGINES = 2
) (
    input  logic        clk_hi,
    input  logic        clk_lo,
    input  logic        clk_acq,
    input  logic        scan_clk,
    input  logic        rate_sel,
    input  logic        rst_core_n,
    input  logic        rst_acq_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic        in_last,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    output logic        out_last,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // clocks and resets
    logic clk_core;
    logic clk_acq_int;
    logic core_rst_n;
    logic acq_rst_n;
    logic core_flush;
    logic acq_hold;

    // gated unit clocks
    logic clk_input;
    logic clk_config;
    logic clk_fft_fwd;
    logic clk_fft_inv;
    logic clk_warp;
    logic clk_das;
    logic clk_output;
    logic clk_memory;
    logic cg_input_en;
    logic cg_config_en;
    logic cg_fft_fwd_en;
    logic cg_fft_inv_en;
    logic cg_warp_en;
    logic cg_das_en;
    logic cg_output_en;
    logic cg_memory_en;

    // input unit
    logic        data_cg_req;
    logic        cfg_cg_req;
    logic        fill_ready;
    logic        fill_buf;
    logic        fill_start;
    logic        trace_done;
    logic        trace_ok;
    logic [3:0]  trace_tx;
    logic [3:0]  trace_rx;
    logic        trace_first;
    logic        cfg_req;
    logic        cfg_grant;
    logic        cfg_done;
    logic        err_inc;
    logic [7:0]  pairs_per_frame;
    logic [8:0]  fwd_scale;
    logic [8:0]  inv_scale;
    logic        fw_en;
    logic        fw_buf;
    logic [8:0]  fw_addr;
    logic [31:0] fw_data;
    logic        fr_en;
    logic [8:0]  fr_addr;
    logic        tw_en;
    logic [1:0]  tw_table;
    logic [8:0]  tw_addr;
    logic [31:0] tw_data;

    // forward engine, or the only engine
    logic        fft_fwd_start;
    logic        fft_fwd_inverse;
    logic        fft_fwd_done;
    logic        fwd_engine_rd_en;
    logic [8:0]  fwd_engine_rd_addr;
    logic [31:0] fwd_engine_rd_data;
    logic        fwd_engine_wr_en;
    logic [8:0]  fwd_engine_wr_addr;
    logic [31:0] fwd_engine_wr_data;
    logic        fwd_engine_tw_en;
    logic [7:0]  fwd_engine_tw_addr;

    // inverse engine
    logic        fft_inv_start;
    logic        fft_inv_done;
    logic        inv_unit_rd_en;
    logic [8:0]  inv_unit_rd_addr;
    logic        inv_unit_wr_en;
    logic [8:0]  inv_unit_wr_addr;
    logic [31:0] inv_unit_wr_data;
    logic        inv_unit_tw_en;
    logic [7:0]  inv_unit_tw_addr;

    // engine serving the inverse buffers
    logic        inv_engine_rd_en;
    logic [8:0]  inv_engine_rd_addr;
    logic        inv_engine_wr_en;
    logic [8:0]  inv_engine_wr_addr;
    logic [31:0] inv_engine_wr_data;
    logic        inv_engine_tw_en;
    logic [7:0]  inv_engine_tw_addr;

    // warp
    logic        warp_start;
    logic        warp_done;
    logic        d_en;
    logic [8:0]  d_addr;
    logic        s_en;
    logic [8:0]  s_addr;
    logic [31:0] s_data;
    logic        s_en_far;
    logic [8:0]  s_addr_far;
    logic [31:0] s_data_far;
    logic        t_en;
    logic [8:0]  t_addr;
    logic [31:0] t_data;
    logic        warp_wr_en;
    logic [8:0]  warp_wr_addr;
    logic [31:0] warp_wr_data;

    // delay-and-sum
    logic        das_start;
    logic [3:0]  das_tx;
    logic [3:0]  das_rx;
    logic        das_first;
    logic        das_done;
    logic        pa_en;
    logic [8:0]  pa_addr;
    logic        pb_en;
    logic [8:0]  pb_addr;
    logic        ya_en;
    logic [8:0]  ya_addr;
    logic [31:0] ya_data;
    logic        yb_en;
    logic [8:0]  yb_addr;
    logic [31:0] yb_data;
    logic        ir_en;
    logic [10:0] ir_addr;
    logic [31:0] ir_data;
    logic        iw_en;
    logic [10:0] iw_addr;
    logic [31:0] iw_data;

    // image output
    logic        output_start;
    logic [31:0] output_status;
    logic        output_done;
    logic        output_cg_req;
    logic        readout_active;
    logic [10:0] readout_count;
    logic        or_en;
    logic [10:0] or_addr;
    logic [31:0] or_data;

    // buffer owners
    logic [1:0] fwd_fft;
    logic [1:0] fwd_warp;
    logic [1:0] inv_fft;
    logic [1:0] inv_warp;
    logic [1:0] inv_das;
    logic       image_readout;

    // owners as the memory multiplexers see them
    logic [1:0] fwd_fft_select;
    logic [1:0] fwd_warp_select;
    logic [1:0] inv_fft_select;
    logic [1:0] inv_warp_select;
    logic [1:0] inv_das_select;
    logic       image_readout_select;
    logic       fwd_engine_source;
    logic       inv_engine_source;
    logic       warp_source;
    logic       das_source;

    // memory ports
    logic [1:0]  fwd_p0_en;
    logic [1:0]  fwd_p0_we;
    logic [8:0]  fwd_p0_addr [2];
    logic [31:0] fwd_p0_wdata [2];
    logic [31:0] fwd_p0_rdata [2];
    logic [1:0]  fwd_p1_en;
    logic [8:0]  fwd_p1_addr [2];
    logic [31:0] fwd_p1_rdata [2];
    logic [1:0]  inv_p0_en;
    logic [1:0]  inv_p0_we;
    logic [8:0]  inv_p0_addr [2];
    logic [31:0] inv_p0_wdata [2];
    logic [31:0] inv_p0_rdata [2];
    logic [1:0]  inv_p1_en;
    logic [8:0]  inv_p1_addr [2];
    logic [31:0] inv_p1_rdata [2];
    logic [2:0]  image_p0_en;
    logic [2:0]  image_p1_en;
    logic [8:0]  image_p1_addr;
    logic [31:0] image_p1_rdata [3];
    logic [31:0] unused_image_p0_rdata [3];
    logic        disp_load;
    logic        path_load;
    logic        twiddle_load;
    logic        path_p0_en;
    logic [8:0]  path_p0_addr;
    logic [31:0] path_p0_rdata;
    logic [31:0] path_p1_rdata;
    logic [31:0] disp_p1_rdata;
    logic [31:0] unused_disp_p0_rdata;
    logic        twiddle_p0_en;
    logic [7:0]  twiddle_p0_addr;
    logic [31:0] twiddle_p0_rdata;
    logic [31:0] twiddle_p1_rdata;
    logic [1:0]  ir_image;
    logic [1:0]  ir_image_next;
    logic [1:0]  ir_image_late;
    logic [1:0]  or_image;
    logic [1:0]  or_image_next;
    logic [1:0]  or_image_late;

    // outputs with no reader
    logic [4:0] unused_busy;
    logic [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;

    // The scan chains are stitched in the layout, so the RTL leaves them open.
    assign scan_out = 8'd0;

    clocks u_clocks (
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

    sequencer #(
        .FFT_ENGINES(FFT_ENGINES)
    ) u_sequencer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .core_flush(core_flush),
        .scan_en(scan_en),
        .fill_ready(fill_ready),
        .fill_buf(fill_buf),
        .fill_start(fill_start),
        .trace_done(trace_done),
        .trace_ok(trace_ok),
        .trace_tx(trace_tx),
        .trace_rx(trace_rx),
        .trace_first(trace_first),
        .cfg_req(cfg_req),
        .cfg_grant(cfg_grant),
        .cfg_done(cfg_done),
        .err_inc(err_inc),
        .pairs_per_frame(pairs_per_frame),
        .data_cg_req(data_cg_req),
        .cfg_cg_req(cfg_cg_req),
        .fft_fwd_start(fft_fwd_start),
        .fft_fwd_inverse(fft_fwd_inverse),
        .fft_fwd_done(fft_fwd_done),
        .fft_inv_start(fft_inv_start),
        .fft_inv_done(fft_inv_done),
        .warp_start(warp_start),
        .warp_done(warp_done),
        .das_start(das_start),
        .das_tx(das_tx),
        .das_rx(das_rx),
        .das_first(das_first),
        .das_done(das_done),
        .output_start(output_start),
        .output_status(output_status),
        .output_done(output_done),
        .readout_active(readout_active),
        .output_cg_req(output_cg_req),
        .fwd_fft(fwd_fft),
        .fwd_warp(fwd_warp),
        .inv_fft(inv_fft),
        .inv_warp(inv_warp),
        .inv_das(inv_das),
        .image_readout(image_readout),
        .cg_input_en(cg_input_en),
        .cg_config_en(cg_config_en),
        .cg_fft_fwd_en(cg_fft_fwd_en),
        .cg_fft_inv_en(cg_fft_inv_en),
        .cg_warp_en(cg_warp_en),
        .cg_das_en(cg_das_en),
        .cg_output_en(cg_output_en),
        .cg_memory_en(cg_memory_en)
    );

    // owner selects
    // Every multiplexer takes its owner from a register of its own, one cycle after the
    // sequencer, so that the owner states do not fan out across the die. Ownership changes
    // only at a unit start, which comes at least two cycles after the change, and after a
    // done, which comes after the unit's last request and the return of its last read.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fwd_fft_select <= 2'b00;
            fwd_warp_select <= 2'b00;
            inv_fft_select <= 2'b00;
            inv_warp_select <= 2'b00;
            inv_das_select <= 2'b00;
            image_readout_select <= 1'b0;
            fwd_engine_source <= 1'b0;
            inv_engine_source <= 1'b0;
            warp_source <= 1'b0;
            das_source <= 1'b0;
        end else begin
            fwd_fft_select <= fwd_fft;
            fwd_warp_select <= fwd_warp;
            inv_fft_select <= inv_fft;
            inv_warp_select <= inv_warp;
            inv_das_select <= inv_das;
            image_readout_select <= image_readout;
            fwd_engine_source <= fwd_fft[1];
            inv_engine_source <= inv_fft[1];
            warp_source <= fwd_warp[1];
            das_source <= inv_das[1];
        end
    end

    // unit clock gates
    clock_gate u_cg_input (
        .clk(clk_core),
        .enable(cg_input_en),
        .scan_en(scan_en),
        .gclk(clk_input)
    );

    clock_gate u_cg_config (
        .clk(clk_core),
        .enable(cg_config_en),
        .scan_en(scan_en),
        .gclk(clk_config)
    );

    clock_gate u_cg_fft_fwd (
        .clk(clk_core),
        .enable(cg_fft_fwd_en),
        .scan_en(scan_en),
        .gclk(clk_fft_fwd)
    );

    clock_gate u_cg_warp (
        .clk(clk_core),
        .enable(cg_warp_en),
        .scan_en(scan_en),
        .gclk(clk_warp)
    );

    clock_gate u_cg_das (
        .clk(clk_core),
        .enable(cg_das_en),
        .scan_en(scan_en),
        .gclk(clk_das)
    );

    clock_gate u_cg_output (
        .clk(clk_core),
        .enable(cg_output_en),
        .scan_en(scan_en),
        .gclk(clk_output)
    );

    // every memory wrapper, with its port and capture gates, is behind this one
    clock_gate u_cg_memory (
        .clk(clk_core),
        .enable(cg_memory_en),
        .scan_en(scan_en),
        .gclk(clk_memory)
    );

    // units
    input_unit u_input (
        .clk_acq(clk_acq_int),
        .clk(clk_core),
        .clk_data(clk_input),
        .clk_cfg(clk_config),
        .acq_rst_n(acq_rst_n),
        .rst_n(core_rst_n),
        .acq_hold(acq_hold),
        .core_flush(core_flush),
        .scan_en(scan_en),
        .data_cg_req(data_cg_req),
        .cfg_cg_req(cfg_cg_req),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_last(in_last),
        .fill_ready(fill_ready),
        .fill_buf(fill_buf),
        .fill_start(fill_start),
        .trace_done(trace_done),
        .trace_ok(trace_ok),
        .trace_tx(trace_tx),
        .trace_rx(trace_rx),
        .trace_first(trace_first),
        .cfg_req(cfg_req),
        .cfg_grant(cfg_grant),
        .cfg_done(cfg_done),
        .err_inc(err_inc),
        .ppf(pairs_per_frame),
        .fwd_scale(fwd_scale),
        .inv_scale(inv_scale),
        .fw_en(fw_en),
        .fw_buf(fw_buf),
        .fw_addr(fw_addr),
        .fw_data(fw_data),
        .fr_en(fr_en),
        .fr_addr(fr_addr),
        .fr_data(fwd_p1_rdata[0]),
        .tw_en(tw_en),
        .tw_table(tw_table),
        .tw_addr(tw_addr),
        .tw_data(tw_data)
    );

    fft_engine u_fft_fwd (
        .clk(clk_fft_fwd),
        .rst_n(core_rst_n),
        .start(fft_fwd_start),
        .inverse(fft_fwd_inverse),
        .scale(fft_fwd_inverse ? inv_scale : fwd_scale),
        .busy(unused_busy[0]),
        .done(fft_fwd_done),
        .rd_en(fwd_engine_rd_en),
        .rd_addr(fwd_engine_rd_addr),
        .rd_data(fwd_engine_rd_data),
        .wr_en(fwd_engine_wr_en),
        .wr_addr(fwd_engine_wr_addr),
        .wr_data(fwd_engine_wr_data),
        .tw_en(fwd_engine_tw_en),
        .tw_addr(fwd_engine_tw_addr),
        .tw_data(twiddle_p0_rdata)
    );

    // With one engine the inverse engine is left without a start and without a reader, and
    // synthesis removes it. Its instances stay outside the generate blocks to keep their names.
    clock_gate u_cg_fft_inv (
        .clk(clk_core),
        .enable(cg_fft_inv_en),
        .scan_en(scan_en),
        .gclk(clk_fft_inv)
    );

    fft_engine u_fft_inv (
        .clk(clk_fft_inv),
        .rst_n(core_rst_n),
        .start(fft_inv_start),
        .inverse(1'b1),
        .scale(inv_scale),
        .busy(unused_busy[1]),
        .done(fft_inv_done),
        .rd_en(inv_unit_rd_en),
        .rd_addr(inv_unit_rd_addr),
        .rd_data(inv_engine_source ? inv_p1_rdata[1] : inv_p1_rdata[0]),
        .wr_en(inv_unit_wr_en),
        .wr_addr(inv_unit_wr_addr),
        .wr_data(inv_unit_wr_data),
        .tw_en(inv_unit_tw_en),
        .tw_addr(inv_unit_tw_addr),
        .tw_data(twiddle_p1_rdata)
    );

    if (FFT_ENGINES == 2) begin : g_two_engines
        assign inv_engine_rd_en = inv_unit_rd_en;
        assign inv_engine_rd_addr = inv_unit_rd_addr;
        assign inv_engine_wr_en = inv_unit_wr_en;
        assign inv_engine_wr_addr = inv_unit_wr_addr;
        assign inv_engine_wr_data = inv_unit_wr_data;
        assign inv_engine_tw_en = inv_unit_tw_en;
        assign inv_engine_tw_addr = inv_unit_tw_addr;
        assign fwd_engine_rd_data = fwd_engine_source ? fwd_p1_rdata[1] : fwd_p1_rdata[0];
    end else begin : g_one_engine
        logic        unused_inv_unit_rd_en;
        logic [8:0]  unused_inv_unit_rd_addr;
        logic        unused_inv_unit_wr_en;
        logic [8:0]  unused_inv_unit_wr_addr;
        logic [31:0] unused_inv_unit_wr_data;
        logic        unused_inv_unit_tw_en;
        logic [7:0]  unused_inv_unit_tw_addr;
        logic        unused_fwd_engine_source;

        assign unused_inv_unit_rd_en = inv_unit_rd_en;
        assign unused_inv_unit_rd_addr = inv_unit_rd_addr;
        assign unused_inv_unit_wr_en = inv_unit_wr_en;
        assign unused_inv_unit_wr_addr = inv_unit_wr_addr;
        assign unused_inv_unit_wr_data = inv_unit_wr_data;
        assign unused_inv_unit_tw_en = inv_unit_tw_en;
        assign unused_inv_unit_tw_addr = inv_unit_tw_addr;
        assign unused_fwd_engine_source = fwd_engine_source;

        // the forward engine serves the inverse buffers too
        assign inv_engine_rd_en = fwd_engine_rd_en;
        assign inv_engine_rd_addr = fwd_engine_rd_addr;
        assign inv_engine_wr_en = fwd_engine_wr_en;
        assign inv_engine_wr_addr = fwd_engine_wr_addr;
        assign inv_engine_wr_data = fwd_engine_wr_data;
        assign inv_engine_tw_en = 1'b0;
        assign inv_engine_tw_addr = '0;

        always_comb begin
            if (fwd_fft_select[0]) begin
                fwd_engine_rd_data = fwd_p1_rdata[0];
            end else if (fwd_fft_select[1]) begin
                fwd_engine_rd_data = fwd_p1_rdata[1];
            end else if (inv_fft_select[1]) begin
                fwd_engine_rd_data = inv_p1_rdata[1];
            end else begin
                fwd_engine_rd_data = inv_p1_rdata[0];
            end
        end
    end

    warp u_warp (
        .clk(clk_warp),
        .rst_n(core_rst_n),
        .start(warp_start),
        .busy(unused_busy[2]),
        .done(warp_done),
        .d_en(d_en),
        .d_addr(d_addr),
        .d_data(disp_p1_rdata),
        .s_en(s_en),
        .s_addr(s_addr),
        .s_data(s_data),
        .t_en(t_en),
        .t_addr(t_addr),
        .t_data(t_data),
        .wr_en(warp_wr_en),
        .wr_addr(warp_wr_addr),
        .wr_data(warp_wr_data)
    );

    // The port for bin s faces the south band, so its request and its data each take one
    // transport register and the warp sees a latency of four cycles.
    always_ff @(posedge clk_warp or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s_en_far <= 1'b0;
        end else begin
            s_en_far <= s_en;
        end
    end

    always_ff @(posedge clk_warp) begin
        s_addr_far <= s_addr;
        s_data <= s_data_far;
    end

    assign s_data_far = warp_source ? fwd_p1_rdata[1] : fwd_p1_rdata[0];
    assign t_data = warp_source ? fwd_p0_rdata[1] : fwd_p0_rdata[0];

    das u_das (
        .clk(clk_das),
        .rst_n(core_rst_n),
        .start(das_start),
        .tx(das_tx),
        .rx(das_rx),
        .first(das_first),
        .busy(unused_busy[3]),
        .done(das_done),
        .readout_active(readout_active),
        .readout_count(readout_count),
        .pa_en(pa_en),
        .pa_addr(pa_addr),
        .pa_data(path_p0_rdata),
        .pb_en(pb_en),
        .pb_addr(pb_addr),
        .pb_data(path_p1_rdata),
        .ya_en(ya_en),
        .ya_addr(ya_addr),
        .yb_en(yb_en),
        .yb_addr(yb_addr),
        .ir_en(ir_en),
        .ir_addr(ir_addr),
        .ya_data(ya_data),
        .yb_data(yb_data),
        .ir_data(ir_data),
        .iw_en(iw_en),
        .iw_addr(iw_addr),
        .iw_data(iw_data)
    );

    assign ya_data = das_source ? inv_p0_rdata[1] : inv_p0_rdata[0];
    assign yb_data = das_source ? inv_p1_rdata[1] : inv_p1_rdata[0];

    output_unit u_output (
        .clk(clk_output),
        .clk_core_free(clk_core),
        .clk_acq(clk_acq_int),
        .rst_n(core_rst_n),
        .acq_rst_n(acq_rst_n),
        .acq_hold(acq_hold),
        .core_flush(core_flush),
        .scan_en(scan_en),
        .cg_req(output_cg_req),
        .start(output_start),
        .status(output_status),
        .busy(unused_busy[4]),
        .done(output_done),
        .readout_active(readout_active),
        .readout_count(readout_count),
        .or_en(or_en),
        .or_addr(or_addr),
        .or_data(or_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_last(out_last)
    );

    // forward buffers
    always_comb begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (fwd_fft_select[buffer]) begin
                fwd_p0_en[buffer] = fwd_engine_wr_en;
                fwd_p0_we[buffer] = 1'b1;
                fwd_p0_addr[buffer] = fwd_engine_wr_addr;
            end else if (fwd_warp_select[buffer]) begin
                fwd_p0_en[buffer] = t_en;
                fwd_p0_we[buffer] = 1'b0;
                fwd_p0_addr[buffer] = t_addr;
            end else begin
                fwd_p0_en[buffer] = fw_en && fw_buf == 1'(buffer);
                fwd_p0_we[buffer] = 1'b1;
                fwd_p0_addr[buffer] = fw_addr;
            end
            fwd_p0_wdata[buffer] = fwd_fft_select[buffer] ? fwd_engine_wr_data : fw_data;

            if (fwd_fft_select[buffer]) begin
                fwd_p1_en[buffer] = fwd_engine_rd_en;
                fwd_p1_addr[buffer] = fwd_engine_rd_addr;
            end else if (fwd_warp_select[buffer]) begin
                fwd_p1_en[buffer] = s_en_far;
                fwd_p1_addr[buffer] = s_addr_far;
            end else begin
                fwd_p1_en[buffer] = fr_en && buffer == 0;
                fwd_p1_addr[buffer] = fr_addr;
            end
        end
    end

    sram_512x32 u_fwd_buf0 (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(fwd_p0_en[0]),
        .p0_we(fwd_p0_we[0]),
        .p0_addr(fwd_p0_addr[0]),
        .p0_wdata(fwd_p0_wdata[0]),
        .p0_rdata(fwd_p0_rdata[0]),
        .p1_en(fwd_p1_en[0]),
        .p1_addr(fwd_p1_addr[0]),
        .p1_rdata(fwd_p1_rdata[0])
    );

    sram_512x32 u_fwd_buf1 (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(fwd_p0_en[1]),
        .p0_we(fwd_p0_we[1]),
        .p0_addr(fwd_p0_addr[1]),
        .p0_wdata(fwd_p0_wdata[1]),
        .p0_rdata(fwd_p0_rdata[1]),
        .p1_en(fwd_p1_en[1]),
        .p1_addr(fwd_p1_addr[1]),
        .p1_rdata(fwd_p1_rdata[1])
    );

    // inverse buffers
    always_comb begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (inv_warp_select[buffer]) begin
                inv_p0_en[buffer] = warp_wr_en;
                inv_p0_we[buffer] = 1'b1;
                inv_p0_addr[buffer] = warp_wr_addr;
            end else if (inv_fft_select[buffer]) begin
                inv_p0_en[buffer] = inv_engine_wr_en;
                inv_p0_we[buffer] = 1'b1;
                inv_p0_addr[buffer] = inv_engine_wr_addr;
            end else begin
                inv_p0_en[buffer] = ya_en && inv_das_select[buffer];
                inv_p0_we[buffer] = 1'b0;
                inv_p0_addr[buffer] = ya_addr;
            end
            inv_p0_wdata[buffer] = inv_warp_select[buffer] ? warp_wr_data : inv_engine_wr_data;

            if (inv_fft_select[buffer]) begin
                inv_p1_en[buffer] = inv_engine_rd_en;
                inv_p1_addr[buffer] = inv_engine_rd_addr;
            end else begin
                inv_p1_en[buffer] = yb_en && inv_das_select[buffer];
                inv_p1_addr[buffer] = yb_addr;
            end
        end
    end

    sram_512x32 u_inv_buf0 (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(inv_p0_en[0]),
        .p0_we(inv_p0_we[0]),
        .p0_addr(inv_p0_addr[0]),
        .p0_wdata(inv_p0_wdata[0]),
        .p0_rdata(inv_p0_rdata[0]),
        .p1_en(inv_p1_en[0]),
        .p1_addr(inv_p1_addr[0]),
        .p1_rdata(inv_p1_rdata[0])
    );

    sram_512x32 u_inv_buf1 (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(inv_p0_en[1]),
        .p0_we(inv_p0_we[1]),
        .p0_addr(inv_p0_addr[1]),
        .p0_wdata(inv_p0_wdata[1]),
        .p0_rdata(inv_p0_rdata[1]),
        .p1_en(inv_p1_en[1]),
        .p1_addr(inv_p1_addr[1]),
        .p1_rdata(inv_p1_rdata[1])
    );

    // tables, written only while no pair is in flight
    assign disp_load = tw_en && tw_table == 2'd0;
    assign path_load = tw_en && tw_table == 2'd1;
    assign twiddle_load = tw_en && tw_table == 2'd2;

    sram_512x32 u_disp_table (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(disp_load),
        .p0_we(1'b1),
        .p0_addr(tw_addr),
        .p0_wdata(tw_data),
        .p0_rdata(unused_disp_p0_rdata),
        .p1_en(d_en),
        .p1_addr(d_addr),
        .p1_rdata(disp_p1_rdata)
    );

    assign path_p0_en = path_load || pa_en;
    assign path_p0_addr = path_load ? tw_addr : pa_addr;

    sram_512x32 u_path_table (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(path_p0_en),
        .p0_we(path_load),
        .p0_addr(path_p0_addr),
        .p0_wdata(tw_data),
        .p0_rdata(path_p0_rdata),
        .p1_en(pb_en),
        .p1_addr(pb_addr),
        .p1_rdata(path_p1_rdata)
    );

    assign twiddle_p0_en = twiddle_load || fwd_engine_tw_en;
    assign twiddle_p0_addr = twiddle_load ? tw_addr[7:0] : fwd_engine_tw_addr;

    sram_256x32 u_twiddle (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(twiddle_p0_en),
        .p0_we(twiddle_load),
        .p0_addr(twiddle_p0_addr),
        .p0_wdata(tw_data),
        .p0_rdata(twiddle_p0_rdata),
        .p1_en(inv_engine_tw_en),
        .p1_addr(inv_engine_tw_addr),
        .p1_rdata(twiddle_p1_rdata)
    );

    // images, pixel p at word p mod 512 of image p / 512
    assign ir_image = ir_addr[10:9];
    assign or_image = or_addr[10:9];

    always_comb begin
        for (int image = 0; image < 3; image++) begin
            image_p0_en[image] = iw_en && iw_addr[10:9] == 2'(image);
            if (image_readout_select) begin
                image_p1_en[image] = or_en && or_image == 2'(image);
            end else begin
                image_p1_en[image] = ir_en && ir_image == 2'(image);
            end
        end
    end

    assign image_p1_addr = image_readout_select ? or_addr[8:0] : ir_addr[8:0];

    sram_512x32 u_image0 (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(image_p0_en[0]),
        .p0_we(1'b1),
        .p0_addr(iw_addr[8:0]),
        .p0_wdata(iw_data),
        .p0_rdata(unused_image_p0_rdata[0]),
        .p1_en(image_p1_en[0]),
        .p1_addr(image_p1_addr),
        .p1_rdata(image_p1_rdata[0])
    );

    sram_512x32 u_image1 (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(image_p0_en[1]),
        .p0_we(1'b1),
        .p0_addr(iw_addr[8:0]),
        .p0_wdata(iw_data),
        .p0_rdata(unused_image_p0_rdata[1]),
        .p1_en(image_p1_en[1]),
        .p1_addr(image_p1_addr),
        .p1_rdata(image_p1_rdata[1])
    );

    sram_512x32 u_image2 (
        .clk(clk_memory),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .p0_en(image_p0_en[2]),
        .p0_we(1'b1),
        .p0_addr(iw_addr[8:0]),
        .p0_wdata(iw_data),
        .p0_rdata(unused_image_p0_rdata[2]),
        .p1_en(image_p1_en[2]),
        .p1_addr(image_p1_addr),
        .p1_rdata(image_p1_rdata[2])
    );

    // read data returns from the image addressed two cycles before
    always_ff @(posedge clk_das) begin
        ir_image_next <= ir_image;
        ir_image_late <= ir_image_next;
    end

    always_ff @(posedge clk_output) begin
        or_image_next <= or_image;
        or_image_late <= or_image_next;
    end

    assign ir_data = ir_image_late[1] ? image_p1_rdata[2] : ir_image_late[0] ? image_p1_rdata[1] : image_p1_rdata[0];
    assign or_data = or_image_late[1] ? image_p1_rdata[2] : or_image_late[0] ? image_p1_rdata[1] : image_p1_rdata[0];

endmodule
