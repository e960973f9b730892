module sequencer #(
    parameter int FFT_ENGINES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_flush,
    input  logic        scan_en,

    // input unit
    output logic        fill_ready,
    output logic        fill_buf,
    input  logic        fill_start,
    input  logic        trace_done,
    input  logic        trace_ok,
    input  logic [3:0]  trace_tx,
    input  logic [3:0]  trace_rx,
    input  logic        trace_first,
    input  logic        cfg_req,
    output logic        cfg_grant,
    input  logic        cfg_done,
    input  logic        err_inc,
    input  logic [7:0]  pairs_per_frame,
    input  logic        data_cg_req,
    input  logic        cfg_cg_req,

    // transforms, warp and delay-and-sum
    output logic        fft_fwd_start,
    output logic        fft_fwd_inverse,
    input  logic        fft_fwd_done,
    output logic        fft_inv_start,
    input  logic        fft_inv_done,
    output logic        warp_start,
    input  logic        warp_done,
    output logic        das_start,
    output logic [3:0]  das_tx,
    output logic [3:0]  das_rx,
    output logic        das_first,
    input  logic        das_done,

    // image output
    output logic        output_start,
    output logic [31:0] output_status,
    input  logic        output_done,
    input  logic        readout_active,
    input  logic        output_cg_req,

    // buffer owners, one bit per buffer
    output logic [1:0]  fwd_fft,
    output logic [1:0]  fwd_warp,
    output logic [1:0]  inv_fft,
    output logic [1:0]  inv_warp,
    output logic [1:0]  inv_das,
    output logic        image_readout,

    // clock-gate enables
    output logic        cg_input_en,
    output logic        cg_config_en,
    output logic        cg_fft_fwd_en,
    output logic        cg_fft_inv_en,
    output logic        cg_warp_en,
    output logic        cg_das_en,
    output logic        cg_output_en,
    output logic        cg_memory_en
);

    typedef enum logic [2:0] {
        FWD_FREE,
        FWD_FILLING,
        FWD_FILLED,
        FWD_FFT,
        FWD_TRANSFORMED,
        FWD_WARP
    } fwd_state_t;

    typedef enum logic [2:0] {
        INV_FREE,
        INV_WARP,
        INV_WARPED,
        INV_FFT,
        INV_TRANSFORMED,
        INV_DAS
    } inv_state_t;

    typedef struct packed {
        logic [3:0] tx;
        logic [3:0] rx;
        logic       first;
    } pair_t;

    typedef struct packed {
        logic [3:0]  last_pair;
        logic [15:0] errors;
        logic [7:0]  pairs;
    } close_t;

    // At most five frames wait for their readout: the one at the head, whose successor's first
    // pair may not be summed yet, and one frame for each of the four buffers.
    localparam int CLOSE_DEPTH = 5;

    fwd_state_t fwd_state [2];
    inv_state_t inv_state [2];
    pair_t      fwd_pair [2];
    pair_t      inv_pair [2];

    logic fill_ptr;
    logic fft_fwd_ptr;
    logic warp_src_ptr;
    logic warp_dst_ptr;
    logic fft_inv_ptr;
    logic das_ptr;

    logic fwd_fft_go;
    logic fwd_fft_finish;
    logic inv_fft_go;
    logic inv_fft_finish;
    logic warp_go;
    logic warp_arm;
    logic warp_running;
    logic das_go;
    logic das_arm;
    logic das_running;
    logic output_go;
    logic output_arm;
    logic output_running;
    logic readout_pending;

    logic       filling;
    logic       accept;
    logic       discard;
    logic       dropped;
    logic       frame_open;
    logic       lost;
    logic [7:0] pair_count;
    logic [3:0] accepted;
    logic [3:0] summed;
    logic [15:0] errors;
    logic [1:0] error_step;
    logic [16:0] error_sum;
    logic       config_applied;
    logic       close_frame;
    logic       reopen;

    close_t     close_queue [CLOSE_DEPTH];
    logic [2:0] close_count;
    logic       close_push;
    logic       close_pop;
    close_t     close_entry;
    logic       head_ready;

    logic       clk_count;
    logic       clk_close;
    logic       clk_fwd_pair;
    logic       clk_inv_pair;
    logic       clk_das_pair;
    logic       clk_status;

    logic       cg_input_next;
    logic       cg_fft_fwd_next;
    logic       cg_fft_inv_next;
    logic       cg_warp_next;
    logic       cg_das_next;
    logic       cg_output_next;
    logic       units_clocked;
    logic       units_clocked_next;

    // input side
    assign filling = fwd_state[fill_ptr] == FWD_FILLING;
    assign fill_ready = fwd_state[fill_ptr] == FWD_FREE && !core_flush;
    assign fill_buf = fill_ptr;

    assign accept = trace_done && trace_ok && filling && !core_flush && (trace_first || (frame_open && !lost));
    assign discard = trace_done && trace_ok && filling && !core_flush && !trace_first && (!frame_open || lost);
    assign dropped = trace_done && !trace_ok;

    // frame close
    // A configuration packet ends the frame only once it has been applied, because a dropped
    // packet has no effect. The parser marks a drop with err_inc and a flush with core_flush.
    assign config_applied = cfg_done && !err_inc && !core_flush;
    assign reopen = accept && trace_first;

    // A close for the count or a configuration packet waits one cycle after an accepted trace,
    // so that a cycle never closes two frames.
    assign close_frame = frame_open && (reopen || (!accept && (config_applied || pair_count >= pairs_per_frame)));
    assign close_push = close_frame;
    assign close_entry = '{last_pair: accepted, errors: errors, pairs: pair_count};

    // error count
    assign error_step = {1'b0, err_inc} + {1'b0, discard};
    assign error_sum = {1'b0, errors} + {15'd0, error_step};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            lost <= 1'b1;
        end else begin
            // an unknown operand passes, because a four-state run starts before any reset
            assert ((trace_done && trace_ok && !filling && !core_flush) !== 1'b1);

            if (reopen) begin
                frame_open <= 1'b1;
            end else if (close_frame) begin
                frame_open <= 1'b0;
            end

            if (reopen) begin
                lost <= 1'b0;
            end else if (dropped || core_flush) begin
                lost <= 1'b1;
            end
        end
    end

    // the counts move only on a trace, an error or a close
    clock_gate u_cg_count (
        .clk(clk),
        .enable(accept | close_frame | err_inc | discard),
        .scan_en(scan_en),
        .gclk(clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= '0;
            errors <= '0;
            accepted <= '0;
        end else begin
            if (accept) begin
                accepted <= accepted + 4'd1;
            end

            if (reopen) begin
                pair_count <= 8'd1;
            end else if (close_frame) begin
                pair_count <= '0;
            end else if (accept) begin
                pair_count <= pair_count + 8'd1;
            end

            if (close_frame) begin
                errors <= {14'd0, error_step};
            end else if (error_sum[16]) begin
                errors <= 16'hFFFF;
            end else begin
                errors <= error_sum[15:0];
            end
        end
    end

    // pending frame closes
    assign head_ready = close_count != 3'd0 && close_queue[0].last_pair == summed;
    assign close_pop = output_go;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_count <= '0;
        end else begin
            if (close_push && !close_pop) begin
                close_count <= close_count + 3'd1;
            end else if (close_pop && !close_push) begin
                close_count <= close_count - 3'd1;
            end
            assert ((close_push && !close_pop && close_count == 3'(CLOSE_DEPTH)) !== 1'b1);
        end
    end

    clock_gate u_cg_close (
        .clk(clk),
        .enable(close_push | close_pop),
        .scan_en(scan_en),
        .gclk(clk_close)
    );

    always_ff @(posedge clk_close) begin
        for (int slot = 0; slot < CLOSE_DEPTH; slot++) begin
            if (close_pop) begin
                if (close_push && 3'(slot + 1) == close_count) begin
                    close_queue[slot] <= close_entry;
                end else if (slot + 1 < CLOSE_DEPTH) begin
                    close_queue[slot] <= close_queue[slot + 1];
                end
            end else if (close_push && 3'(slot) == close_count) begin
                close_queue[slot] <= close_entry;
            end
        end
    end

    // forward buffers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_state[0] <= FWD_FREE;
            fwd_state[1] <= FWD_FREE;
            fill_ptr <= 1'b0;
            fft_fwd_ptr <= 1'b0;
            warp_src_ptr <= 1'b0;
        end else begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                case (fwd_state[buffer])
                    FWD_FREE: begin
                        if (fill_start && fill_ptr == 1'(buffer)) begin
                            fwd_state[buffer] <= FWD_FILLING;
                        end
                    end
                    FWD_FILLING: begin
                        if (accept) begin
                            fwd_state[buffer] <= FWD_FILLED;
                        end else if (trace_done || core_flush) begin
                            fwd_state[buffer] <= FWD_FREE;
                        end
                    end
                    FWD_FILLED: begin
                        if (fwd_fft_go && fft_fwd_ptr == 1'(buffer)) begin
                            fwd_state[buffer] <= FWD_FFT;
                        end
                    end
                    FWD_FFT: begin
                        if (fwd_fft_finish && fft_fwd_ptr == 1'(buffer)) begin
                            fwd_state[buffer] <= FWD_TRANSFORMED;
                        end
                    end
                    FWD_TRANSFORMED: begin
                        if (warp_go && warp_src_ptr == 1'(buffer)) begin
                            fwd_state[buffer] <= FWD_WARP;
                        end
                    end
                    FWD_WARP: begin
                        if (warp_done && warp_src_ptr == 1'(buffer)) begin
                            fwd_state[buffer] <= FWD_FREE;
                        end
                    end
                    default: begin
                        fwd_state[buffer] <= FWD_FREE;
                    end
                endcase
            end

            if (accept) begin
                fill_ptr <= ~fill_ptr;
            end
            if (fwd_fft_finish) begin
                fft_fwd_ptr <= ~fft_fwd_ptr;
            end
            if (warp_done) begin
                warp_src_ptr <= ~warp_src_ptr;
            end
        end
    end

    clock_gate u_cg_fwd_pair (
        .clk(clk),
        .enable(accept),
        .scan_en(scan_en),
        .gclk(clk_fwd_pair)
    );

    always_ff @(posedge clk_fwd_pair) begin
        fwd_pair[fill_ptr] <= '{tx: trace_tx, rx: trace_rx, first: trace_first};
    end

    // inverse buffers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_state[0] <= INV_FREE;
            inv_state[1] <= INV_FREE;
            warp_dst_ptr <= 1'b0;
            fft_inv_ptr <= 1'b0;
            das_ptr <= 1'b0;
            summed <= '0;
        end else begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                case (inv_state[buffer])
                    INV_FREE: begin
                        if (warp_go && warp_dst_ptr == 1'(buffer)) begin
                            inv_state[buffer] <= INV_WARP;
                        end
                    end
                    INV_WARP: begin
                        if (warp_done && warp_dst_ptr == 1'(buffer)) begin
                            inv_state[buffer] <= INV_WARPED;
                        end
                    end
                    INV_WARPED: begin
                        if (inv_fft_go && fft_inv_ptr == 1'(buffer)) begin
                            inv_state[buffer] <= INV_FFT;
                        end
                    end
                    INV_FFT: begin
                        if (inv_fft_finish && fft_inv_ptr == 1'(buffer)) begin
                            inv_state[buffer] <= INV_TRANSFORMED;
                        end
                    end
                    INV_TRANSFORMED: begin
                        if (das_go && das_ptr == 1'(buffer)) begin
                            inv_state[buffer] <= INV_DAS;
                        end
                    end
                    INV_DAS: begin
                        if (das_done && das_ptr == 1'(buffer)) begin
                            inv_state[buffer] <= INV_FREE;
                        end
                    end
                    default: begin
                        inv_state[buffer] <= INV_FREE;
                    end
                endcase
            end

            if (warp_done) begin
                warp_dst_ptr <= ~warp_dst_ptr;
            end
            if (inv_fft_finish) begin
                fft_inv_ptr <= ~fft_inv_ptr;
            end
            if (das_done) begin
                das_ptr <= ~das_ptr;
                summed <= summed + 4'd1;
            end
        end
    end

    clock_gate u_cg_inv_pair (
        .clk(clk),
        .enable(warp_go),
        .scan_en(scan_en),
        .gclk(clk_inv_pair)
    );

    always_ff @(posedge clk_inv_pair) begin
        inv_pair[warp_dst_ptr] <= fwd_pair[warp_src_ptr];
    end

    // transforms
    if (FFT_ENGINES == 2) begin : g_two_engines
        logic fwd_arm;
        logic fwd_running;
        logic inv_arm;
        logic inv_running;

        assign fwd_fft_go = !fwd_running && fwd_state[fft_fwd_ptr] == FWD_FILLED;
        assign inv_fft_go = !inv_running && inv_state[fft_inv_ptr] == INV_WARPED;
        assign fwd_fft_finish = fft_fwd_done;
        assign inv_fft_finish = fft_inv_done;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fwd_arm <= 1'b0;
                fwd_running <= 1'b0;
                fft_fwd_start <= 1'b0;
                inv_arm <= 1'b0;
                inv_running <= 1'b0;
                fft_inv_start <= 1'b0;
            end else begin
                fwd_arm <= fwd_fft_go;
                fft_fwd_start <= fwd_arm;
                if (fwd_fft_go) begin
                    fwd_running <= 1'b1;
                end else if (fft_fwd_done) begin
                    fwd_running <= 1'b0;
                end

                inv_arm <= inv_fft_go;
                fft_inv_start <= inv_arm;
                if (inv_fft_go) begin
                    inv_running <= 1'b1;
                end else if (fft_inv_done) begin
                    inv_running <= 1'b0;
                end
            end
        end

        assign fft_fwd_inverse = 1'b0;

        // gate enables, open while the core is held in reset
        assign cg_fft_fwd_next = fwd_fft_go | (fwd_running & ~fft_fwd_done);
        assign cg_fft_inv_next = inv_fft_go | (inv_running & ~fft_inv_done);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cg_fft_fwd_en <= 1'b1;
                cg_fft_inv_en <= 1'b1;
            end else begin
                cg_fft_fwd_en <= cg_fft_fwd_next;
                cg_fft_inv_en <= cg_fft_inv_next;
            end
        end
    end else if (FFT_ENGINES == 1) begin : g_one_engine
        logic arm;
        logic running;
        logic fwd_ready;
        logic inv_ready;
        logic pick_inverse;

        // when both transforms wait, take the kind not run last
        assign fwd_ready = fwd_state[fft_fwd_ptr] == FWD_FILLED;
        assign inv_ready = inv_state[fft_inv_ptr] == INV_WARPED;
        assign pick_inverse = inv_ready && (!fwd_ready || !fft_fwd_inverse);
        assign fwd_fft_go = !running && fwd_ready && !pick_inverse;
        assign inv_fft_go = !running && pick_inverse;
        assign fwd_fft_finish = fft_fwd_done && !fft_fwd_inverse;
        assign inv_fft_finish = fft_fwd_done && fft_fwd_inverse;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                arm <= 1'b0;
                running <= 1'b0;
                fft_fwd_start <= 1'b0;
                fft_fwd_inverse <= 1'b0;
            end else begin
                arm <= fwd_fft_go | inv_fft_go;
                fft_fwd_start <= arm;
                if (fwd_fft_go || inv_fft_go) begin
                    running <= 1'b1;
                    fft_fwd_inverse <= inv_fft_go;
                end else if (fft_fwd_done) begin
                    running <= 1'b0;
                end
            end
        end

        logic unused_inverse_done;

        assign unused_inverse_done = fft_inv_done;
        assign fft_inv_start = 1'b0;
        assign cg_fft_inv_en = 1'b0;
        assign cg_fft_inv_next = 1'b0;
        assign cg_fft_fwd_next = fwd_fft_go | inv_fft_go | (running & ~fft_fwd_done);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cg_fft_fwd_en <= 1'b1;
            end else begin
                cg_fft_fwd_en <= cg_fft_fwd_next;
            end
        end
    end else begin : g_bad_engine_count
        $fatal(1, "FFT_ENGINES must be 1 or 2");
    end

    // warp
    assign warp_go = !warp_running && fwd_state[warp_src_ptr] == FWD_TRANSFORMED && inv_state[warp_dst_ptr] == INV_FREE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warp_arm <= 1'b0;
            warp_start <= 1'b0;
            warp_running <= 1'b0;
        end else begin
            warp_arm <= warp_go;
            warp_start <= warp_arm;
            if (warp_go) begin
                warp_running <= 1'b1;
            end else if (warp_done) begin
                warp_running <= 1'b0;
            end
        end
    end

    // The first pair of a frame overwrites the image, so it waits until the previous frame's
    // readout has begun and trails it. The other pairs read the accumulators on the port that
    // the readout uses, so they wait until no readout runs.
    assign das_go = !das_running && inv_state[das_ptr] == INV_TRANSFORMED
        && (inv_pair[das_ptr].first ? !head_ready && !readout_pending : !output_running);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            das_arm <= 1'b0;
            das_start <= 1'b0;
            das_running <= 1'b0;
        end else begin
            das_arm <= das_go;
            das_start <= das_arm;
            if (das_go) begin
                das_running <= 1'b1;
            end else if (das_done) begin
                das_running <= 1'b0;
            end
        end
    end

    clock_gate u_cg_das_pair (
        .clk(clk),
        .enable(das_go),
        .scan_en(scan_en),
        .gclk(clk_das_pair)
    );

    always_ff @(posedge clk_das_pair) begin
        das_tx <= inv_pair[das_ptr].tx;
        das_rx <= inv_pair[das_ptr].rx;
        das_first <= inv_pair[das_ptr].first;
    end

    // readout
    assign output_go = head_ready && !output_running && !core_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_arm <= 1'b0;
            output_start <= 1'b0;
            output_running <= 1'b0;
            readout_pending <= 1'b0;
        end else begin
            output_arm <= output_go;
            output_start <= output_arm && !core_flush;
            if (output_go) begin
                output_running <= 1'b1;
            end else if (output_done || core_flush) begin
                output_running <= 1'b0;
            end
            if (output_go) begin
                readout_pending <= 1'b1;
            end else if ((readout_active && !output_arm && !output_start) || output_done || core_flush) begin
                readout_pending <= 1'b0;
            end
        end
    end

    clock_gate u_cg_status (
        .clk(clk),
        .enable(output_go),
        .scan_en(scan_en),
        .gclk(clk_status)
    );

    always_ff @(posedge clk_status) begin
        output_status <= {close_queue[0].errors, 8'd0, close_queue[0].pairs};
    end

    // configuration waits for an empty pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_grant <= 1'b0;
        end else begin
            cfg_grant <= cfg_req && fwd_state[0] == FWD_FREE && fwd_state[1] == FWD_FREE
                && inv_state[0] == INV_FREE && inv_state[1] == INV_FREE;
        end
    end

    // owners for the memory multiplexers
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_owner
        assign fwd_fft[buffer] = fwd_state[buffer] == FWD_FFT;
        assign fwd_warp[buffer] = fwd_state[buffer] == FWD_WARP;
        assign inv_fft[buffer] = inv_state[buffer] == INV_FFT;
        assign inv_warp[buffer] = inv_state[buffer] == INV_WARP;
        assign inv_das[buffer] = inv_state[buffer] == INV_DAS;
    end

    assign image_readout = output_running;

    // unit gate enables
    assign cg_warp_next = warp_go | (warp_running & ~warp_done);
    assign cg_das_next = das_go | (das_running & ~das_done);
    assign cg_input_next = data_cg_req | core_flush;
    assign cg_output_next = output_go | (output_running & ~output_done) | output_cg_req | core_flush;

    // The memories' gate is open while any unit that uses them is clocked and for one cycle
    // after, which takes the last read's capture and the idle clock after the last write.
    assign units_clocked = cg_input_en | cg_fft_fwd_en | cg_fft_inv_en | cg_warp_en | cg_das_en | cg_output_en;
    assign units_clocked_next = cg_input_next | cg_fft_fwd_next | cg_fft_inv_next | cg_warp_next | cg_das_next
        | cg_output_next;

    // Every gate is open while the core is held in reset, so that each register behind a gate
    // sees clock edges with its reset asserted, whatever state it powered up in.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cg_input_en <= 1'b1;
            cg_config_en <= 1'b1;
            cg_output_en <= 1'b1;
            cg_warp_en <= 1'b1;
            cg_das_en <= 1'b1;
            cg_memory_en <= 1'b1;
        end else begin
            cg_warp_en <= cg_warp_next;
            cg_das_en <= cg_das_next;
            cg_input_en <= cg_input_next;
            cg_config_en <= cfg_cg_req;
            cg_output_en <= cg_output_next;
            cg_memory_en <= units_clocked_next | units_clocked;
        end
    end


endmodule
