module warp_lane (
  input  logic               clk,
  input  logic signed [15:0] near,
  input  logic signed [15:0] far,
  input  logic        [6:0]  fraction,
  input  logic        [15:0] gain,
  output logic signed [15:0] result
);

  // interpolation difference
  // each lane keeps its own copies of the fraction and the gain, which drive every row of
  // its multipliers
  logic signed [16:0] difference;
  logic signed [15:0] base;
  logic        [6:0]  fraction_local;

  always_ff @(posedge clk) begin
    difference <= {far[15], far} - {near[15], near};
    base <= near;
    fraction_local <= fraction;
  end

  // (128 - f) * P + f * Q is formed as 128 * P + f * (Q - P)
  logic signed [23:0] step;
  logic signed [15:0] base_late;

  always_ff @(posedge clk) begin
    step <= $signed({1'b0, fraction_local}) * difference;
    base_late <= base;
  end

  // the rounding shift drops the low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] interpolated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] value;
  logic        [15:0] gain_local;

  assign interpolated = {base_late[15], base_late, 7'd0} + step + 24'sd64;

  always_ff @(posedge clk) begin
    value <= interpolated[22:7];
    gain_local <= gain;
  end

  // gain rows
  // Booth digits of the value select multiples of the unsigned gain. Every row has its sign
  // bit inverted, and the constant row takes those bits back and adds the rounding term 2^13.
  localparam int WIDTH = 32;
  localparam logic [WIDTH-1:0] ROW_CONSTANT = 32'h5556_0000 + 32'h0000_2000;

  logic [16:0]      windows;
  logic [17:0]      multiples [8];
  logic [7:0]       minus;
  logic [WIDTH-1:0] rows [9];

  assign windows = {value, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0]  window;
      logic        single;
      logic        double;
      logic [17:0] magnitude;
      window = windows[2*digit +: 3];
      single = window[1] ^ window[0];
      double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      minus[digit] = window[2];
      magnitude = 18'd0;
      if (single) begin
        magnitude = {2'b00, gain_local};
      end else if (double) begin
        magnitude = {1'b0, gain_local, 1'b0};
      end
      multiples[digit] = magnitude ^ {18{minus[digit]}};
    end
  end

  // the minus bit of each row rides in the free low bits of the next row
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit] = WIDTH'({~multiples[digit][17], multiples[digit][16:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2*digit-2] = minus[digit-1];
      end
    end
    rows[8] = ROW_CONSTANT;
    rows[8][14] = minus[7];
  end

  // carry-save tree
  function automatic logic [WIDTH-1:0] save_sum(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                input logic [WIDTH-1:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [WIDTH-1:0] save_carry(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                  input logic [WIDTH-1:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [WIDTH-1:0] level_one [6];
  logic [WIDTH-1:0] level_two [4];
  logic [WIDTH-1:0] level_three [3];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level_one[2*group] = save_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
      level_one[2*group+1] = save_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      level_two[2*group] = save_sum(level_one[3*group], level_one[3*group+1], level_one[3*group+2]);
      level_two[2*group+1] = save_carry(level_one[3*group], level_one[3*group+1], level_one[3*group+2]);
    end
    level_three[0] = save_sum(level_two[0], level_two[1], level_two[2]);
    level_three[1] = save_carry(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    tree_sum = save_sum(level_three[0], level_three[1], level_three[2]);
    tree_carry = save_carry(level_three[0], level_three[1], level_three[2]);
  end

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // final addition
  // The low 14 bits only matter for their carry into bit 14. That carry, the middle nine
  // bits and the upper nine bits are summed apart and joined a cycle later by increments,
  // so that no carry chain is longer than 14 bits.
  logic        round_carry;
  logic [9:0]  middle_sum;
  logic [8:0]  upper_sum;
  logic [9:0]  middle_rounded;
  logic [17:0] rounded;

  always_ff @(posedge clk) begin
    round_carry <= partial_sum[13:0] > ~partial_carry[13:0];
    middle_sum <= {1'b0, partial_sum[22:14]} + {1'b0, partial_carry[22:14]};
    upper_sum <= partial_sum[31:23] + partial_carry[31:23];
  end

  // the middle sum is at most 3fe, so at most one of its two carries is set
  assign middle_rounded = {1'b0, middle_sum[8:0]} + 10'(round_carry);
  assign rounded = {upper_sum + 9'(middle_sum[9] | middle_rounded[9]), middle_rounded[8:0]};

  // saturate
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
