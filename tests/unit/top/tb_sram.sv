`timescale 1ns / 1ps

module tb_sram;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        p0_en;
    logic        p0_we;
    logic [8:0]  p0_addr;
    logic [31:0] p0_wdata;
    logic [31:0] p0_rdata;
    logic        p1_en;
    logic [8:0]  p1_addr;
    logic [31:0] p1_rdata;
    int          cycle;
    int          errors = 0;
    int          checks = 0;

    always #6.06 clk = ~clk;

    sram_512x32 dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .p0_en(p0_en),
        .p0_we(p0_we),
        .p0_addr(p0_addr),
        .p0_wdata(p0_wdata),
        .p0_rdata(p0_rdata),
        .p1_en(p1_en),
        .p1_addr(p1_addr),
        .p1_rdata(p1_rdata)
    );

    function automatic logic [31:0] pattern(input int address);
        return 32'h5A00_0000 ^ (address * 32'h0001_0203);
    endfunction

    // requests come from registers, as in a unit
    // cycles 0-511 write every word, 600-1111 read port 1, 1200-1711 read port 0
    // The port 1 reads start after a pause, so the first of them meets a port 0 clock that
    // stopped after a write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 0;
            p0_en <= 1'b0;
            p0_we <= 1'b0;
            p0_addr <= '0;
            p0_wdata <= '0;
            p1_en <= 1'b0;
            p1_addr <= '0;
        end else begin
            cycle <= cycle + 1;
            p0_en <= (cycle < 512) || (cycle >= 1200 && cycle < 1712);
            p0_we <= cycle < 512;
            p0_addr <= 9'(cycle < 512 ? 511 - cycle : cycle - 1200);
            p0_wdata <= pattern(511 - cycle);
            p1_en <= cycle >= 600 && cycle < 1112;
            p1_addr <= 9'(cycle - 600);
        end
    end

    // data requested in cycle t is checked in cycle t + 2
    always_ff @(posedge clk) begin
        if (rst_n && cycle >= 603 && cycle < 1115) begin
            checks <= checks + 1;
            if (p1_rdata !== pattern(cycle - 603)) begin
                errors <= errors + 1;
            end
        end
        if (rst_n && cycle >= 1203 && cycle < 1715) begin
            checks <= checks + 1;
            if (p0_rdata !== pattern(cycle - 1203)) begin
                errors <= errors + 1;
            end
        end
    end

    initial begin
        #1 rst_n = 1'b0;
        #30 rst_n = 1'b1;
        #25000;
        if (errors != 0 || checks != 1024) begin
            $fatal(1, "tb_sram: %0d checks, %0d errors", checks, errors);
        end
        $display("tb_sram: %0d checks, 1 passed, 0 failed", checks);
        $finish;
    end

endmodule
