module clock_mux_glitchfree (
    input  logic clk_hi,
    input  logic clk_lo,
    input  logic rate_sel,
    input  logic rst_n,
    output logic clk_out
);

    logic hi_rst_n;
    logic lo_rst_n;

    logic hi_selected;
    logic hi_seen_token_lo;
    logic hi_token;
    logic hi_owns;
    logic hi_enable;
    logic hi_gated;

    logic lo_rate_sel;
    logic lo_seen_token_hi;
    logic lo_token;
    logic lo_owns;
    logic lo_enable;
    logic lo_gated;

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

    // The enable register runs on the falling edge, so the gate opens and shuts half a cycle
    // after the decision and a hand-over fits in 200 ns. The token moves one rising edge after
    // the enable falls, when the gate is already shut.
    always_ff @(negedge clk_hi or negedge hi_rst_n) begin
        if (!hi_rst_n) begin
            hi_enable <= 1'b0;
        end else begin
            hi_enable <= hi_owns & hi_selected;
        end
    end

    sky130_fd_sc_hd__dlclkp_4 u_gate_hi (
        .CLK(clk_hi),
        .GATE(hi_enable),
        .GCLK(hi_gated)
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

    // clk_core runs from clk_lo while the core is held in reset
    always_ff @(negedge clk_lo or negedge lo_rst_n) begin
        if (!lo_rst_n) begin
            lo_enable <= 1'b1;
        end else begin
            lo_enable <= lo_owns & ~lo_rate_sel;
        end
    end

    sky130_fd_sc_hd__dlclkp_4 u_gate_lo (
        .CLK(clk_lo),
        .GATE(lo_enable),
        .GCLK(lo_gated)
    );

    sky130_fd_sc_hd__or2_4 u_or (
        .A(hi_gated),
        .B(lo_gated),
        .X(clk_out)
    );

endmodule
