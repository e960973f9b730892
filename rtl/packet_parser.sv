module packet_parser (
    input  logic        clk,
    input  logic        clk_data,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        beat_valid,
    input  logic [64:0] beat,
    output logic        beat_pop,

    output logic        data_cg_req,
    output logic        cfg_cg_req,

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

    output logic        reg_write,
    output logic [7:0]  reg_address,
    output logic [8:0]  reg_value,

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

    typedef enum logic [3:0] {
        DISCARD,
        IDLE,
        TRACE_WAKE,
        TRACE_HEADER,
        TRACE_DATA,
        TRACE_ABORT,
        CONFIG_WAIT,
        REGISTER_WAKE,
        REGISTER_APPLY,
        LOAD_WAKE,
        LOAD_HEADER,
        LOAD_DATA,
        COPY_READ,
        COPY_DRAIN
    } state_t;

    state_t      state;
    logic        resync;
    logic        copying;
    logic        beat_last;
    logic [7:0]  header_type;
    logic        is_null;
    logic        is_trace;
    logic        is_register;
    logic        is_load;
    logic [8:0]  position;
    logic [8:0]  final_position;
    logic        at_final;
    logic        trace_write;
    logic        load_write;
    logic [15:0] sample;
    logic [1:0]  copy_pending;

    // header decode
    assign beat_last = beat[64];
    assign header_type = beat[63:56];
    assign is_null = header_type == 8'h00;
    assign is_trace = header_type == 8'h01;
    assign is_register = header_type == 8'h02;
    assign is_load = (header_type == 8'h03) & (beat[1:0] != 2'd3);

    always_comb begin
        if (state == TRACE_DATA || tw_table == 2'd0) begin
            final_position = 9'd511;
        end else if (tw_table == 2'd1) begin
            final_position = 9'd431;
        end else begin
            final_position = 9'd255;
        end
    end

    assign at_final = position == final_position;
    assign copying = (state == COPY_READ) | (state == COPY_DRAIN);

    // beat consumption
    always_comb begin
        case (state)
            DISCARD: beat_pop = beat_valid;
            IDLE: beat_pop = beat_valid & ~is_trace & ~(is_register & beat_last) & ~(is_load & ~beat_last);
            TRACE_HEADER: beat_pop = beat_valid;
            TRACE_DATA: beat_pop = beat_valid & (position[1:0] == 2'd3);
            REGISTER_APPLY: beat_pop = beat_valid;
            LOAD_HEADER: beat_pop = beat_valid;
            LOAD_DATA: beat_pop = beat_valid & position[0];
            default: beat_pop = 1'b0;
        endcase
    end

    // clock requests
    always_comb begin
        case (state)
            TRACE_WAKE: data_cg_req = 1'b1;
            TRACE_HEADER: data_cg_req = 1'b1;
            TRACE_DATA: data_cg_req = 1'b1;
            LOAD_WAKE: data_cg_req = 1'b1;
            LOAD_HEADER: data_cg_req = 1'b1;
            LOAD_DATA: data_cg_req = 1'b1;
            COPY_READ: data_cg_req = 1'b1;
            COPY_DRAIN: data_cg_req = 1'b1;
            default: data_cg_req = 1'b0;
        endcase
    end

    assign cfg_cg_req = (state == REGISTER_WAKE) | (state == REGISTER_APPLY);

    // register write straight from the header beat
    assign reg_write = (state == REGISTER_APPLY) & beat_valid;
    assign reg_address = beat[47:40];
    assign reg_value = beat[8:0];

    // packet state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= DISCARD;
            resync <= 1'b0;
            fill_start <= 1'b0;
            trace_done <= 1'b0;
            trace_ok <= 1'b0;
            cfg_req <= 1'b0;
            cfg_done <= 1'b0;
            err_inc <= 1'b0;
        end else begin
            fill_start <= 1'b0;
            trace_done <= 1'b0;
            cfg_done <= 1'b0;
            err_inc <= 1'b0;

            // a staged table is copied to the end even through a flush, so
            // that a complete load never leaves a table half written
            if (flush && !copying) begin
                state <= DISCARD;
                if (state == TRACE_DATA || state == TRACE_ABORT) begin
                    trace_done <= 1'b1;
                    trace_ok <= 1'b0;
                end
                if (cfg_req) begin
                    cfg_done <= 1'b1;
                    cfg_req <= 1'b0;
                end
            end else begin
                if (flush) begin
                    resync <= 1'b1;
                end

                case (state)
                    DISCARD: begin
                        if (beat_valid && beat_last) begin
                            state <= IDLE;
                        end
                    end

                    IDLE: begin
                        if (beat_valid) begin
                            if (is_trace) begin
                                if (fill_ready) begin
                                    state <= TRACE_WAKE;
                                end
                            end else if ((is_register && beat_last) || (is_load && !beat_last)) begin
                                state <= CONFIG_WAIT;
                                cfg_req <= 1'b1;
                            end else if (!is_null || !beat_last) begin
                                err_inc <= 1'b1;
                                if (!beat_last) begin
                                    state <= DISCARD;
                                end
                            end
                        end
                    end

                    TRACE_WAKE: state <= TRACE_HEADER;

                    TRACE_HEADER: begin
                        fill_start <= 1'b1;
                        if (beat_last) begin
                            state <= TRACE_ABORT;
                        end else begin
                            state <= TRACE_DATA;
                        end
                    end

                    TRACE_ABORT: begin
                        trace_done <= 1'b1;
                        trace_ok <= 1'b0;
                        err_inc <= 1'b1;
                        state <= IDLE;
                    end

                    TRACE_DATA: begin
                        if (beat_valid && position[1:0] == 2'd3 && (at_final || beat_last)) begin
                            trace_done <= 1'b1;
                            trace_ok <= at_final & beat_last;
                            err_inc <= ~(at_final & beat_last);
                            if (beat_last) begin
                                state <= IDLE;
                            end else begin
                                state <= DISCARD;
                            end
                        end
                    end

                    CONFIG_WAIT: begin
                        if (cfg_grant) begin
                            if (is_register) begin
                                state <= REGISTER_WAKE;
                            end else begin
                                state <= LOAD_WAKE;
                            end
                        end
                    end

                    REGISTER_WAKE: state <= REGISTER_APPLY;

                    REGISTER_APPLY: begin
                        cfg_done <= 1'b1;
                        cfg_req <= 1'b0;
                        state <= IDLE;
                    end

                    LOAD_WAKE: state <= LOAD_HEADER;

                    LOAD_HEADER: state <= LOAD_DATA;

                    LOAD_DATA: begin
                        if (beat_valid && position[0]) begin
                            if (at_final && beat_last) begin
                                state <= COPY_READ;
                            end else if (at_final || beat_last) begin
                                err_inc <= 1'b1;
                                cfg_done <= 1'b1;
                                cfg_req <= 1'b0;
                                if (beat_last) begin
                                    state <= IDLE;
                                end else begin
                                    state <= DISCARD;
                                end
                            end
                        end
                    end

                    COPY_READ: begin
                        if (at_final) begin
                            state <= COPY_DRAIN;
                        end
                    end

                    COPY_DRAIN: begin
                        if (copy_pending[1] && !copy_pending[0]) begin
                            cfg_done <= 1'b1;
                            cfg_req <= 1'b0;
                            resync <= 1'b0;
                            if (resync || flush) begin
                                state <= DISCARD;
                            end else begin
                                state <= IDLE;
                            end
                        end
                    end

                    default: state <= DISCARD;
                endcase
            end
        end
    end

    // sample select
    always_comb begin
        case (position[1:0])
            2'd0: sample = beat[15:0];
            2'd1: sample = beat[31:16];
            2'd2: sample = beat[47:32];
            default: sample = beat[63:48];
        endcase
    end

    assign trace_write = (state == TRACE_DATA) & beat_valid;
    assign load_write = (state == LOAD_DATA) & beat_valid;

    // memory requests
    always_ff @(posedge clk_data or negedge rst_n) begin
        if (!rst_n) begin
            fw_en <= 1'b0;
            fr_en <= 1'b0;
            copy_pending <= 2'b00;
            tw_en <= 1'b0;
        end else begin
            fw_en <= trace_write | load_write;
            fr_en <= state == COPY_READ;
            copy_pending <= {copy_pending[0], fr_en};
            tw_en <= copy_pending[1];
        end
    end

    always_ff @(posedge clk_data) begin
        case (state)
            TRACE_HEADER: begin
                position <= '0;
                fw_buf <= fill_buf;
                trace_tx <= beat[3:0];
                trace_rx <= beat[7:4];
                trace_first <= beat[8];
            end

            LOAD_HEADER: begin
                position <= '0;
                fw_buf <= 1'b0;
                tw_table <= beat[1:0];
                tw_addr <= '1;
            end

            TRACE_DATA: begin
                if (beat_valid) begin
                    position <= position + 1'b1;
                end
            end

            LOAD_DATA: begin
                if (beat_valid) begin
                    if (at_final) begin
                        position <= '0;
                    end else begin
                        position <= position + 1'b1;
                    end
                end
            end

            COPY_READ: position <= position + 1'b1;

            default: ;
        endcase

        if (state == TRACE_DATA) begin
            fw_addr <= {<<{position}};
            fw_data <= {16'h0000, sample};
        end else begin
            fw_addr <= position;
            fw_data <= position[0] ? beat[63:32] : beat[31:0];
        end

        fr_addr <= position;
        tw_data <= fr_data;

        if (copy_pending[1]) begin
            tw_addr <= tw_addr + 1'b1;
        end
    end

endmodule
