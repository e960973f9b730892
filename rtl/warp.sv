module warp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        d_en,
  output logic [8:0]  d_addr,
  input  logic [31:0] d_data,
  output logic        s_en,
  output logic [8:0]  s_addr,
  input  logic [31:0] s_data,
  output logic        t_en,
  output logic [8:0]  t_addr,
  input  logic [31:0] t_data,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data
);

  // control
  logic [13:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      d_en <= 1'b0;
      d_addr <= 9'd0;
      valid <= '0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      done <= wr_en && wr_addr == 9'h1ff;
      if (start && !busy) begin
        d_en <= 1'b1;
      end else if (d_addr == 9'h1ff) begin
        d_en <= 1'b0;
      end
      if (d_en) begin
        d_addr <= d_addr + 9'd1;
      end
      valid <= {valid[12:1], d_en};
    end
  end

  assign s_en = valid[3];
  assign t_en = valid[5];
  assign wr_en = valid[13];

  // source bins
  // the s + 1 request goes out two cycles after the s request, because the s port has two
  // transport registers more than the s + 1 port
  logic [8:0] source_delayed;

  always_ff @(posedge clk) begin
    s_addr <= d_data[8:0];
    source_delayed <= s_addr;
    t_addr <= source_delayed + 9'd1;
  end

  // fraction and gain delay
  logic [7:3][6:0]  fraction;
  logic [9:3][15:0] gain;

  always_ff @(posedge clk) begin
    fraction <= {fraction[6:3], d_data[15:9]};
    gain <= {gain[8:3], d_data[31:16]};
  end

  // datapath
  logic signed [15:0] real_part;
  logic signed [15:0] imaginary_part;

  warp_lane u_real (
    .clk      (clk),
    .near     (s_data[15:0]),
    .far      (t_data[15:0]),
    .fraction (fraction[7]),
    .gain     (gain[9]),
    .result   (real_part)
  );

  warp_lane u_imaginary (
    .clk      (clk),
    .near     (s_data[31:16]),
    .far      (t_data[31:16]),
    .fraction (fraction[7]),
    .gain     (gain[9]),
    .result   (imaginary_part)
  );

  assign wr_data = {imaginary_part, real_part};

  // output bin order
  // wr_addr counts in bit-reversed order and rests at bitrev9(511), so the next write goes to 0
  logic [8:0] bin;
  logic [8:0] next_bin;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      bin[i] = wr_addr[8 - i];
    end
    next_bin = bin + 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= 9'h1ff;
    end else if (valid[12]) begin
      for (int i = 0; i < 9; i++) begin
        wr_addr[i] <= next_bin[8 - i];
      end
    end
  end

endmodule
