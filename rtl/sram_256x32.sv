module sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [7:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [7:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    logic        clk0;
    logic        clk1;
    logic        clk_capture0;
    logic        clk_capture1;
    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        p0_reading;
    logic        p0_writing;
    logic        p1_reading;

    // Port 0 gets one idle clock after a write. A macro whose clock stops right after a write
    // keeps that write selected, and a later read of the word on port 1 would collide with it.
    clock_gate u_cg_p0 (
        .clk(clk),
        .enable(p0_en | p0_writing),
        .scan_en(scan_en),
        .gclk(clk0)
    );

    // port 1 clock runs only for a read
    clock_gate u_cg_p1 (
        .clk(clk),
        .enable(p1_en),
        .scan_en(scan_en),
        .gclk(clk1)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0(clk0),
        .csb0(~p0_en),
        .web0(~p0_we),
        .wmask0(4'hF),
        .addr0(p0_addr),
        .din0(p0_wdata),
        .dout0(dout0),
        .clk1(clk1),
        .csb1(~p1_en),
        .addr1(p1_addr),
        .dout1(dout1)
    );

    // The capture registers of each port have a gate of their own, open only in the cycle
    // in which that port's read data arrives.
    clock_gate u_cg_capture0 (
        .clk(clk),
        .enable(p0_reading),
        .scan_en(scan_en),
        .gclk(clk_capture0)
    );

    clock_gate u_cg_capture1 (
        .clk(clk),
        .enable(p1_reading),
        .scan_en(scan_en),
        .gclk(clk_capture1)
    );

    // read data capture at the dout pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_reading <= 1'b0;
            p0_writing <= 1'b0;
            p1_reading <= 1'b0;
        end else begin
            p0_reading <= p0_en & ~p0_we;
            p0_writing <= p0_en & p0_we;
            p1_reading <= p1_en;
        end
    end

    always_ff @(posedge clk_capture0) begin
        p0_rdata <= dout0;
    end

    always_ff @(posedge clk_capture1) begin
        p1_rdata <= dout1;
    end

endmodule
