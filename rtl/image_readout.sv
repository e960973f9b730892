module image_readout #(
    parameter int DEPTH = 8,
    localparam int COUNT_WIDTH = $clog2(DEPTH) + 1
) (
    input  logic                   clk,
    input  logic                   clk_core_free,
    input  logic                   rst_n,
    input  logic                   flush,
    input  logic                   scan_en,
    output logic                   cg_req,

    input  logic                   start,
    input  logic [31:0]            status,
    output logic                   busy,
    output logic                   done,
    output logic                   readout_active,
    output logic [10:0]            readout_count,

    output logic                   or_en,
    output logic [10:0]            or_addr,
    input  logic [31:0]            or_data,

    input  logic [COUNT_WIDTH-1:0] fifo_count,
    output logic                   fifo_write,
    output logic [32:0]            fifo_data
);

    localparam logic [10:0] PIXELS = 11'd1536;

    typedef enum logic [1:0] {
        IDLE,
        RUNNING,
        FINISHED
    } phase_t;

    phase_t      phase;
    logic        clk_status;
    logic [31:0] status_word;
    logic        active;
    logic [10:0] next_pixel;
    logic        reads_done;
    logic        room;
    logic [4:0]  claimed;
    logic        issue;
    logic [1:0]  pending;
    logic        status_push;

    // readout control on the free-running clock
    always_ff @(posedge clk_core_free or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= RUNNING;
                    end
                end

                RUNNING: begin
                    if (flush || status_push) begin
                        phase <= FINISHED;
                    end
                end

                default: phase <= IDLE;
            endcase
        end
    end

    clock_gate u_cg_status (
        .clk(clk_core_free),
        .enable(phase == IDLE && start),
        .scan_en(scan_en),
        .gclk(clk_status)
    );

    always_ff @(posedge clk_status) begin
        status_word <= status;
    end

    assign busy = phase != IDLE;
    assign done = phase == FINISHED;
    assign cg_req = busy;
    assign readout_active = phase == RUNNING;
    assign active = (phase == RUNNING) & ~flush;

    // pixel reads
    assign reads_done = next_pixel == PIXELS;
    assign issue = active & ~reads_done & room;

    // space is booked one cycle ahead, and every read in flight holds a
    // place in the FIFO because its data returns two cycles later
    assign claimed = 5'(fifo_count) + 5'(pending[1]) + 5'(pending[0]) + 5'(or_en) + 5'(issue) + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b0;
            or_en <= 1'b0;
            pending <= 2'b00;
            next_pixel <= '0;
            or_addr <= '0;
        end else begin
            room <= active & (claimed <= 5'(DEPTH));
            or_en <= issue;
            pending <= {pending[0] & active, or_en & active};
            if (active) begin
                next_pixel <= next_pixel + 11'(issue);
                or_addr <= next_pixel;
            end else begin
                next_pixel <= '0;
                or_addr <= '0;
            end
        end
    end

    // or_addr trails next_pixel by one cycle, so it counts the reads
    // requested before the current cycle
    assign readout_count = or_addr;

    // FIFO writes
    assign status_push = active & reads_done & ~or_en & (pending == 2'b00) & (fifo_count < COUNT_WIDTH'(DEPTH));
    assign fifo_write = pending[1] | status_push;
    assign fifo_data = pending[1] ? {1'b0, or_data} : {1'b1, status_word};

endmodule
