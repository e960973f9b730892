module fft_butterfly (
  input  logic [15:0] top,
  input  logic [17:0] product,
  input  logic        halve,
  output logic [15:0] sum,
  output logic [15:0] difference
);

  // the sums stay within 18 bits, because |product| is at most 2^16
  logic [17:0] sum_full;
  logic [17:0] difference_full;

  assign sum_full = {{2{top[15]}}, top} + product + 18'(halve);
  assign difference_full = {{2{top[15]}}, top} - product + 18'(halve);

  function automatic logic [15:0] saturate(input logic [17:0] value, input logic halve_value);
    logic [17:0] scaled;
    scaled = halve_value ? {value[17], value[17:1]} : value;
    if (scaled[17:15] == 3'b000 || scaled[17:15] == 3'b111) begin
      return scaled[15:0];
    end
    return {scaled[17], {15{~scaled[17]}}};
  endfunction

  assign sum = saturate(sum_full, halve);
  assign difference = saturate(difference_full, halve);

endmodule
