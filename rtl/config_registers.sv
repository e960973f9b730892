module config_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [8:0]  value,
    output logic [7:0]  ppf,
    output logic [8:0]  fwd_scale,
    output logic [8:0]  inv_scale
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ppf <= 8'd136;
            fwd_scale <= 9'h1FF;
            inv_scale <= 9'h000;
        end else if (write) begin
            case (address)
                8'h00: ppf <= value[7:0];
                8'h01: fwd_scale <= value[8:0];
                8'h02: inv_scale <= value[8:0];
                default: ;
            endcase
        end
    end

endmodule
