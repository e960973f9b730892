module clock_mux_test (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    sky130_fd_sc_hd__mux2_8 u_mux (
        .A0(clk_func),
        .A1(clk_test),
        .S(select),
        .X(clk_out)
    );

endmodule
