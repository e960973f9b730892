module output_unit (
    input  logic        clk,
    input  logic        clk_core_free,
    input  logic        clk_acq,
    input  logic        rst_n,
    input  logic        acq_rst_n,
    input  logic        acq_hold,
    input  logic        core_flush,
    input  logic        scan_en,
    output logic        cg_req,

    input  logic        start,
    input  logic [31:0] status,
    output logic        busy,
    output logic        done,
    output logic        readout_active,
    output logic [10:0] readout_count,

    output logic        or_en,
    output logic [10:0] or_addr,
    input  logic [31:0] or_data,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    output logic        out_last
);

    localparam int DEPTH = 8;

    logic        clk_port;
    logic [3:0]  fifo_count;
    logic        fifo_write;
    logic [32:0] fifo_write_data;
    logic        fifo_valid;
    logic [32:0] fifo_data;
    logic        take;

    image_readout #(
        .DEPTH(DEPTH)
    ) u_readout (
        .clk(clk),
        .clk_core_free(clk_core_free),
        .rst_n(rst_n),
        .flush(core_flush),
        .scan_en(scan_en),
        .cg_req(cg_req),
        .start(start),
        .status(status),
        .busy(busy),
        .done(done),
        .readout_active(readout_active),
        .readout_count(readout_count),
        .or_en(or_en),
        .or_addr(or_addr),
        .or_data(or_data),
        .fifo_count(fifo_count),
        .fifo_write(fifo_write),
        .fifo_data(fifo_write_data)
    );

    fifo_async #(
        .WIDTH(33),
        .DEPTH(DEPTH)
    ) u_fifo (
        .scan_en(scan_en),
        .wr_clk(clk_core_free),
        .wr_rst_n(rst_n),
        .wr_flush(core_flush),
        .wr_en(fifo_write),
        .wr_data(fifo_write_data),
        .wr_count(fifo_count),
        .rd_clk(clk_acq),
        .rd_rst_n(acq_rst_n),
        .rd_flush(acq_hold),
        .rd_en(take),
        .rd_valid(fifo_valid),
        .rd_data(fifo_data)
    );

    // out_ready enables the port registers directly, because a registered
    // ready cannot follow valid/ready without losing or repeating a beat
    assign take = ~out_valid | out_ready;

    always_ff @(posedge clk_acq) begin
        if (acq_hold) begin
            out_valid <= 1'b0;
        end else if (take) begin
            out_valid <= fifo_valid;
        end
    end

    clock_gate u_cg_port (
        .clk(clk_acq),
        .enable(acq_hold | (take & fifo_valid)),
        .scan_en(scan_en),
        .gclk(clk_port)
    );

    always_ff @(posedge clk_port) begin
        if (acq_hold) begin
            out_last <= 1'b0;
            out_data <= '0;
        end else begin
            out_last <= fifo_data[32];
            out_data <= fifo_data[31:0];
        end
    end

endmodule
