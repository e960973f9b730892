module fft_complex_multiplier (
  input  logic        clk,
  input  logic        load,
  input  logic        inverse,
  input  logic [31:0] sample,
  input  logic [31:0] twiddle,
  output logic [17:0] product
);

  localparam int WIDTH = 33;

  // sign extension of the sixteen rows plus the rounding term 2^14
  localparam logic [WIDTH-1:0] ROW_CONSTANT = 33'h1_5556_0000 + 33'h0_0000_4000;

  // operands
  // both parts of the product share one tree, so load comes at most every second cycle
  // and the real part leaves four cycles after it, the imaginary part five
  logic [15:0] sample_real;
  logic [15:0] sample_imaginary;
  logic [15:0] factor_first;
  logic [15:0] factor_second;

  // the twiddle parts swap after the real cycle, so the imaginary cycle multiplies
  // the real sample by W.im and the imaginary sample by W.re
  always_ff @(posedge clk) begin
    if (load) begin
      sample_real <= sample[15:0];
      sample_imaginary <= sample[31:16];
      factor_first <= twiddle[15:0];
      factor_second <= twiddle[31:16];
    end else begin
      factor_first <= factor_second;
      factor_second <= factor_first;
    end
  end

  // product signs
  // the conjugate twiddle is applied by negating products, because -W.im does not fit
  // in 16 bits when W.im is -32768
  logic negate_first;
  logic negate_second;

  always_ff @(posedge clk) begin
    negate_first <= inverse & ~load;
    negate_second <= ~inverse & load;
  end

  // booth rows
  function automatic logic [17:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] window,
                                            input logic negate);
    logic        single;
    logic        double;
    logic        minus;
    logic [16:0] magnitude;
    logic [16:0] bits;
    single = window[1] ^ window[0];
    double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    minus = window[2] ^ negate;
    magnitude = 17'd0;
    if (single) begin
      magnitude = {multiplicand[15], multiplicand};
    end else if (double) begin
      magnitude = {multiplicand, 1'b0};
    end
    bits = magnitude ^ {17{minus}};
    return {minus, ~bits[16], bits[15:0]};
  endfunction

  logic [16:0]      first_windows;
  logic [16:0]      second_windows;
  logic [17:0]      first_rows [8];
  logic [17:0]      second_rows [8];
  logic [WIDTH-1:0] rows [18];

  assign first_windows = {factor_first, 1'b0};
  assign second_windows = {factor_second, 1'b0};

  // the minus bit of each row rides in the free low bits of the next row
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      first_rows[digit] = booth_row(sample_real, first_windows[2*digit +: 3], negate_first);
      second_rows[digit] = booth_row(sample_imaginary, second_windows[2*digit +: 3], negate_second);
    end
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit] = WIDTH'(first_rows[digit][16:0]) << (2 * digit);
      rows[digit + 8] = WIDTH'(second_rows[digit][16:0]) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2*digit-2] = first_rows[digit-1][17];
        rows[digit + 8][2*digit-2] = second_rows[digit-1][17];
      end
    end
    rows[16] = ROW_CONSTANT;
    rows[17] = '0;
    rows[17][14] = first_rows[7][17] ^ second_rows[7][17];
    rows[17][15] = first_rows[7][17] & second_rows[7][17];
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

  logic [WIDTH-1:0] level_one [12];
  logic [WIDTH-1:0] level_two [8];
  logic [WIDTH-1:0] level_three [6];
  logic [WIDTH-1:0] level_four [4];
  logic [WIDTH-1:0] level_five [3];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      level_one[2*group] = save_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
      level_one[2*group+1] = save_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int group = 0; group < 4; group++) begin
      level_two[2*group] = save_sum(level_one[3*group], level_one[3*group+1], level_one[3*group+2]);
      level_two[2*group+1] = save_carry(level_one[3*group], level_one[3*group+1], level_one[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      level_three[2*group] = save_sum(level_two[3*group], level_two[3*group+1], level_two[3*group+2]);
      level_three[2*group+1] = save_carry(level_two[3*group], level_two[3*group+1], level_two[3*group+2]);
    end
    level_three[4] = level_two[6];
    level_three[5] = level_two[7];
    for (int group = 0; group < 2; group++) begin
      level_four[2*group] = save_sum(level_three[3*group], level_three[3*group+1], level_three[3*group+2]);
      level_four[2*group+1] = save_carry(level_three[3*group], level_three[3*group+1], level_three[3*group+2]);
    end
    level_five[0] = save_sum(level_four[0], level_four[1], level_four[2]);
    level_five[1] = save_carry(level_four[0], level_four[1], level_four[2]);
    level_five[2] = level_four[3];
    tree_sum = save_sum(level_five[0], level_five[1], level_five[2]);
    tree_carry = save_carry(level_five[0], level_five[1], level_five[2]);
  end

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // final addition
  // The low 15 bits only matter for their carry into bit 15. That carry, the middle nine
  // bits and the upper nine bits are summed apart and joined a cycle later by increments,
  // so that no carry chain is longer than 15 bits.
  logic       round_carry;
  logic [9:0] middle_sum;
  logic [8:0] upper_sum;
  logic [9:0] middle_rounded;

  always_ff @(posedge clk) begin
    round_carry <= partial_sum[14:0] > ~partial_carry[14:0];
    middle_sum <= {1'b0, partial_sum[23:15]} + {1'b0, partial_carry[23:15]};
    upper_sum <= partial_sum[32:24] + partial_carry[32:24];
  end

  // the middle sum is at most 3fe, so at most one of its two carries is set
  assign middle_rounded = {1'b0, middle_sum[8:0]} + 10'(round_carry);

  always_ff @(posedge clk) begin
    product <= {upper_sum + 9'(middle_sum[9] | middle_rounded[9]), middle_rounded[8:0]};
  end

endmodule
