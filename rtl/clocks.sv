module clocks (
    input  logic clk_hi,
    input  logic clk_lo,
    input  logic clk_acq,
    input  logic scan_clk,
    input  logic rate_sel,
    input  logic rst_core_n,
    input  logic rst_acq_n,
    input  logic test_mode,
    output logic clk_core,
    output logic clk_acq_int,
    output logic core_rst_n,
    output logic acq_rst_n,
    output logic core_flush,
    output logic acq_hold
);

    logic [1:0] acq_seen_reset;

    // clock selection, scan_clk in test
    clock_mux_glitchfree u_core_mux (
        .clk_hi(clk_hi),
        .clk_lo(clk_lo),
        .scan_clk(scan_clk),
        .rate_sel(rate_sel),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .clk_out(clk_core)
    );

    clock_mux_test u_acq_test_mux (
        .clk_func(clk_acq),
        .clk_test(scan_clk),
        .select(test_mode),
        .clk_out(clk_acq_int)
    );

    // domain resets
    reset_sync u_core_reset (
        .clk(clk_core),
        .rst_n_in(rst_core_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_acq_reset (
        .clk(clk_acq_int),
        .rst_n_in(rst_acq_n),
        .test_mode(test_mode),
        .rst_n_out(acq_rst_n)
    );

    // flush requests across the domains
    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_core_flush_sync (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .d(~rst_acq_n),
        .q(core_flush)
    );

    // No asynchronous reset here, so that the port registers cleared by acq_hold change only
    // on clk_acq edges.
    sync_2ff #(
        .WIDTH(2),
        .RESET_VALUE(2'b00)
    ) u_acq_hold_sync (
        .clk(clk_acq_int),
        .rst_n(1'b1),
        .d({~rst_core_n, ~rst_acq_n}),
        .q(acq_seen_reset)
    );

    assign acq_hold = acq_seen_reset[1] | acq_seen_reset[0];

endmodule
