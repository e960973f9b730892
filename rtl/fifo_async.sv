module fifo_async #(
    parameter int WIDTH = 65,
    parameter int DEPTH = 8,
    localparam int ADDRESS_WIDTH = $clog2(DEPTH),
    localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1
) (
    input  logic                     scan_en,

    input  logic                     wr_clk,
    input  logic                     wr_rst_n,
    input  logic                     wr_flush,
    input  logic                     wr_en,
    input  logic [WIDTH-1:0]         wr_data,
    output logic [POINTER_WIDTH-1:0] wr_count,

    input  logic                     rd_clk,
    input  logic                     rd_rst_n,
    input  logic                     rd_flush,
    input  logic                     rd_en,
    output logic                     rd_valid,
    output logic [WIDTH-1:0]         rd_data
);

    // Each word is written by a block of its own on its own gated clock. The words form a
    // packed array, because an unpacked one is read as a memory with a write port per clock.
    /* verilator lint_off MULTIDRIVEN */
    logic [DEPTH-1:0][WIDTH-1:0] storage;
    /* verilator lint_on MULTIDRIVEN */
    logic                     write;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_next;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] write_gray_synced;
    logic [POINTER_WIDTH-1:0] write_gray_seen;
    logic                     read;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_next;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] read_gray_synced;
    logic [POINTER_WIDTH-1:0] read_pointer_seen;

    // write side
    // The pointer returns to word 0 as soon as the write side's reset is asserted, while the
    // read side still holds the old pointer for two edges of its clock, so no word is written
    // during the reset.
    assign write = wr_en & ~wr_flush & wr_rst_n;
    assign write_next = write_pointer + 1'b1;

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
        logic clk_word;

        clock_gate u_cg_word (
            .clk(wr_clk),
            .enable(write && write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(word)),
            .scan_en(scan_en),
            .gclk(clk_word)
        );

        always_ff @(posedge clk_word) begin
            storage[word] <= wr_data;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (wr_flush) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH(POINTER_WIDTH)
    ) u_read_sync (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    // gray to binary
    always_comb begin
        read_pointer_seen[POINTER_WIDTH-1] = read_gray_synced[POINTER_WIDTH-1];
        for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
            read_pointer_seen[i] = read_pointer_seen[i+1] ^ read_gray_synced[i];
        end
    end

    assign wr_count = write_pointer - read_pointer_seen;

    // read side
    sync_2ff #(
        .WIDTH(POINTER_WIDTH)
    ) u_write_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    // the write pointer jumps to zero when the write side is reset, and this
    // extra stage makes the reader see that jump only after its own flush
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            write_gray_seen <= '0;
        end else begin
            write_gray_seen <= write_gray_synced;
        end
    end

    assign rd_valid = ~rd_flush & (read_gray != write_gray_seen);
    assign rd_data = storage[read_pointer[ADDRESS_WIDTH-1:0]];
    assign read = rd_en & rd_valid;
    assign read_next = read_pointer + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (rd_flush) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

endmodule
