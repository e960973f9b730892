module input_unit (
    input  logic        clk_acq,
    input  logic        clk,
    input  logic        clk_data,
    input  logic        clk_cfg,
    input  logic        acq_rst_n,
    input  logic        rst_n,
    input  logic        acq_hold,
    input  logic        core_flush,
    input  logic        scan_en,
    output logic        data_cg_req,
    output logic        cfg_cg_req,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic        in_last,

    input  logic        fill_ready,
    input  logic        fill_buf,
    output logic        fill_start,
    output logic        trace_done,
    output logic        trace_ok,
    output logic [3:0]  trace_tx,
    output logic [3:0]  trace_rx,
    output logic        trace_first,
    output logic        cfg_req,
    input  logic        cfg_grant,
    output logic        cfg_done,
    output logic        err_inc,
    output logic [7:0]  ppf,
    output logic [8:0]  fwd_scale,
    output logic [8:0]  inv_scale,

    output logic        fw_en,
    output logic        fw_buf,
    output logic [8:0]  fw_addr,
    output logic [31:0] fw_data,
    output logic        fr_en,
    output logic [8:0]  fr_addr,
    input  logic [31:0] fr_data,
    output logic        tw_en,
    output logic [1:0]  tw_table,
    output logic [8:0]  tw_addr,
    output logic [31:0] tw_data
);

    localparam int DEPTH = 8;

    logic        clk_pins;
    logic        clk_head;
    logic        pin_valid;
    logic        pin_accepted;
    logic [63:0] pin_data;
    logic        pin_last;
    logic        beat_write;
    logic [3:0]  fifo_count;
    logic [4:0]  fifo_claimed;
    logic        core_up;
    logic        core_up_seen;
    logic        fifo_valid;
    logic [64:0] fifo_data;
    logic        fifo_read;
    logic        head_valid;
    logic [64:0] head;
    logic        beat_valid;
    logic        beat_pop;
    logic        reg_write;
    logic [7:0]  reg_address;
    logic [8:0]  reg_value;

    // stream pins
    // The beat registers take a clock edge only with in_valid high. A beat left in them
    // otherwise is never written to the FIFO, because pin_valid is then low.
    clock_gate u_cg_pins (
        .clk(clk_acq),
        .enable(in_valid),
        .scan_en(scan_en),
        .gclk(clk_pins)
    );

    always_ff @(posedge clk_pins) begin
        pin_data <= in_data;
        pin_last <= in_last;
    end

    // port registers are cleared by acq_hold, not by an asynchronous reset,
    // so that in_ready moves only on a clk_acq edge
    always_ff @(posedge clk_acq) begin
        if (acq_hold) begin
            pin_valid <= 1'b0;
            pin_accepted <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            pin_valid <= in_valid;
            pin_accepted <= in_ready;
            in_ready <= core_up_seen & (fifo_claimed <= 5'(DEPTH));
        end
    end

    assign beat_write = pin_valid & pin_accepted;

    // in_ready is a register, so one more beat may arrive after it falls
    assign fifo_claimed = 5'(fifo_count) + 5'(beat_write) + 5'(in_ready) + 5'd1;

    // core side up
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
        end else begin
            core_up <= ~core_flush;
        end
    end

    sync_2ff #(
        .WIDTH(1)
    ) u_core_up_sync (
        .clk(clk_acq),
        .rst_n(acq_rst_n),
        .d(core_up),
        .q(core_up_seen)
    );

    fifo_async #(
        .WIDTH(65),
        .DEPTH(DEPTH)
    ) u_fifo (
        .scan_en(scan_en),
        .wr_clk(clk_acq),
        .wr_rst_n(acq_rst_n),
        .wr_flush(acq_hold),
        .wr_en(beat_write),
        .wr_data({pin_last, pin_data}),
        .wr_count(fifo_count),
        .rd_clk(clk),
        .rd_rst_n(rst_n),
        .rd_flush(core_flush),
        .rd_en(fifo_read),
        .rd_valid(fifo_valid),
        .rd_data(fifo_data)
    );

    // head beat register
    assign fifo_read = ~head_valid | beat_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (core_flush) begin
            head_valid <= 1'b0;
        end else if (fifo_read) begin
            head_valid <= fifo_valid;
        end
    end

    clock_gate u_cg_head (
        .clk(clk),
        .enable(fifo_read & fifo_valid),
        .scan_en(scan_en),
        .gclk(clk_head)
    );

    always_ff @(posedge clk_head) begin
        head <= fifo_data;
    end

    assign beat_valid = head_valid & ~core_flush;

    packet_parser u_parser (
        .clk(clk),
        .clk_data(clk_data),
        .rst_n(rst_n),
        .flush(core_flush),
        .beat_valid(beat_valid),
        .beat(head),
        .beat_pop(beat_pop),
        .data_cg_req(data_cg_req),
        .cfg_cg_req(cfg_cg_req),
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
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_value(reg_value),
        .fw_en(fw_en),
        .fw_buf(fw_buf),
        .fw_addr(fw_addr),
        .fw_data(fw_data),
        .fr_en(fr_en),
        .fr_addr(fr_addr),
        .fr_data(fr_data),
        .tw_en(tw_en),
        .tw_table(tw_table),
        .tw_addr(tw_addr),
        .tw_data(tw_data)
    );

    config_registers u_config (
        .clk(clk_cfg),
        .rst_n(rst_n),
        .write(reg_write),
        .address(reg_address),
        .value(reg_value),
        .ppf(ppf),
        .fwd_scale(fwd_scale),
        .inv_scale(inv_scale)
    );

endmodule
