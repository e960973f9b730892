module clock_mux_glitchfree (
    input  logic clk_hi,
    input  logic clk_lo,
    input  logic scan_clk,
    input  logic rate_sel,
    input  logic rst_n,
    input  logic test_mode,
    output logic clk_out
);

    logic hi_rst_n;
    logic lo_rst_n;

    logic hi_selected;
    logic hi_seen_token_lo;
    logic hi_token;
    logic hi_owns;
    logic hi_enable;
    logic hi_gated_n;
    logic [1:0] lo_reset_seen;

    logic lo_rate_sel;
    logic lo_seen_token_hi;
    logic lo_token;
    logic lo_owns;
    logic lo_enable;
    logic lo_gated_n;

    logic test_gated_n;

    // Each side leaves reset on its own clock, so that the first enable decision after the
    // release cannot land close to that clock's edge.
    reset_sync u_reset_hi (
        .clk(clk_hi),
        .rst_n_in(rst_n),
        .test_mode(1'b0),
        .rst_n_out(hi_rst_n)
    );

    reset_sync u_reset_lo (
        .clk(clk_lo),
        .rst_n_in(rst_n),
        .test_mode(1'b0),
        .rst_n_out(lo_rst_n)
    );

    // full side
    sync_2ff #(
        .WIDTH(2),
        .RESET_VALUE(2'b00)
    ) u_sync_hi (
        .clk(clk_hi),
        .rst_n(hi_rst_n),
        .d({rate_sel, lo_token}),
        .q({hi_selected, hi_seen_token_lo})
    );

    assign hi_owns = hi_token ^ hi_seen_token_lo;

    always_ff @(posedge clk_hi or negedge hi_rst_n) begin
        if (!hi_rst_n) begin
            hi_token <= 1'b0;
        end else if (hi_owns && !hi_selected) begin
            hi_token <= ~hi_token;
        end
    end

    // The enable changes on the falling edge, while clk_hi is low, so a plain gate passes
    // whole phases. A reset clears hi_owns at once and the enable at the next falling edge.
    // The asynchronous clear comes two falling edges of clk_lo later, after a running clk_hi
    // has cleared the enable, and serves only a clk_hi that is stopped high.
    always_ff @(negedge clk_lo) begin
        lo_reset_seen <= {lo_reset_seen[0], ~lo_rst_n};
    end

    always_ff @(negedge clk_hi or posedge lo_reset_seen[1]) begin
        if (lo_reset_seen[1]) begin
            hi_enable <= 1'b0;
        end else begin
            hi_enable <= hi_owns & hi_selected;
        end
    end

    sky130_fd_sc_hd__nand3b_4 u_gate_hi (
        .A_N(test_mode),
        .B(hi_enable),
        .C(clk_hi),
        .Y(hi_gated_n)
    );

    // monitor side
    sync_2ff #(
        .WIDTH(2),
        .RESET_VALUE(2'b00)
    ) u_sync_lo (
        .clk(clk_lo),
        .rst_n(lo_rst_n),
        .d({rate_sel, hi_token}),
        .q({lo_rate_sel, lo_seen_token_hi})
    );

    assign lo_owns = ~(lo_token ^ lo_seen_token_hi);

    always_ff @(posedge clk_lo or negedge lo_rst_n) begin
        if (!lo_rst_n) begin
            lo_token <= 1'b0;
        end else if (lo_owns && lo_rate_sel) begin
            lo_token <= ~lo_token;
        end
    end

    // clk_core runs from clk_lo while the core is held in reset. The enable is set on the
    // falling edge rather than by the asynchronous reset, which could start a phase in the
    // middle of a clk_lo pulse.
    always_ff @(negedge clk_lo) begin
        lo_enable <= ~lo_rst_n | (lo_owns & ~lo_rate_sel);
    end

    sky130_fd_sc_hd__nand3b_4 u_gate_lo (
        .A_N(test_mode),
        .B(lo_enable),
        .C(clk_lo),
        .Y(lo_gated_n)
    );

    // scan clock, and the OR of the three gated clocks
    sky130_fd_sc_hd__nand2_2 u_gate_test (
        .A(test_mode),
        .B(scan_clk),
        .Y(test_gated_n)
    );

    sky130_fd_sc_hd__nand3_4 u_select (
        .A(hi_gated_n),
        .B(lo_gated_n),
        .C(test_gated_n),
        .Y(clk_out)
    );

endmodule
