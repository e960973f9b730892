module warp_lane (
  input  logic               clk,
  input  logic signed [15:0] near,
  input  logic signed [15:0] far,
  input  logic        [6:0]  fraction,
  input  logic        [15:0] gain,
  output logic signed [15:0] result
);

  // interpolation difference
  logic signed [16:0] difference;
  logic signed [15:0] base;

  always_ff @(posedge clk) begin
    difference <= {far[15], far} - {near[15], near};
    base <= near;
  end

  // (128 - f) * P + f * Q is formed as 128 * P + f * (Q - P)
  logic signed [23:0] step;
  // the rounding shift drops the low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] interpolated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] value;

  assign step = $signed({1'b0, fraction}) * difference;
  assign interpolated = {base[15], base, 7'd0} + step + 24'sd64;

  always_ff @(posedge clk) begin
    value <= interpolated[22:7];
  end

  // gain product, split by gain byte
  logic signed [23:0] product_high;
  logic signed [23:0] product_low;

  always_ff @(posedge clk) begin
    product_high <= value * $signed({1'b0, gain[15:8]});
    product_low <= value * $signed({1'b0, gain[7:0]});
  end

  // round, scale and saturate
  // the low 14 bits only carry into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] rounded;

  assign scaled = {product_high, 8'd0} + {{8{product_low[23]}}, product_low} + 32'sd8192;
  assign rounded = scaled[31:14];

  always_ff @(posedge clk) begin
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      result <= rounded[15:0];
    end else if (rounded[17]) begin
      result <= 16'sh8000;
    end else begin
      result <= 16'sh7fff;
    end
  end

endmodule
