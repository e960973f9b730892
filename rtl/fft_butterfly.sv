module fft_butterfly (
  input  logic        clk,
  input  logic [15:0] top,
  input  logic [17:0] product,
  input  logic        halve,
  output logic [15:0] sum,
  output logic [15:0] difference
);

  // sums
  // Each sum is formed in a lower part of nine bits and an upper part, which the next
  // cycle joins, so that no carry chain is longer than ten bits. The lower part of the
  // difference carries up to two, from 1ff + 1ff + 1 + 1.
  logic [9:0]  sum_lower;
  logic [8:0]  sum_upper;
  logic [10:0] difference_lower;
  logic [8:0]  difference_upper;
  logic        halve_late;

  always_ff @(posedge clk) begin
    sum_lower <= {1'b0, top[8:0]} + {1'b0, product[8:0]} + 10'(halve);
    sum_upper <= {{2{top[15]}}, top[15:9]} + product[17:9];
    difference_lower <= {2'b00, top[8:0]} + {2'b00, ~product[8:0]} + 11'd1 + 11'(halve);
    difference_upper <= {{2{top[15]}}, top[15:9]} + ~product[17:9];
    halve_late <= halve;
  end

  // the sums stay within 18 bits, because |product| is at most 2^16
  logic [17:0] sum_full;
  logic [17:0] difference_full;

  assign sum_full = {sum_upper + 9'(sum_lower[9]), sum_lower[8:0]};
  assign difference_full = {difference_upper + 9'(difference_lower[10:9]), difference_lower[8:0]};

  // scale and saturate
  function automatic logic [15:0] saturate(input logic [17:0] value, input logic halve_value);
    logic [17:0] scaled;
    scaled = halve_value ? {value[17], value[17:1]} : value;
    if (scaled[17:15] == 3'b000 || scaled[17:15] == 3'b111) begin
      return scaled[15:0];
    end
    return {scaled[17], {15{~scaled[17]}}};
  endfunction

  assign sum = saturate(sum_full, halve_late);
  assign difference = saturate(difference_full, halve_late);

endmodule
