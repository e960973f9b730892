module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        inverse,
  input  logic [8:0]  scale,
  output logic        busy,
  output logic        done,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        tw_en,
  output logic [7:0]  tw_addr,
  input  logic [31:0] tw_data
);

  // Butterfly k of a pass reads A in cycle c = 2k + 1 after start and B in c + 1,
  // and writes X[a] in c + 10 and X[b] in c + 11.
  localparam int WRITE_LAG = 10;

  localparam logic [3:0] LAST_STAGE = 4'd8;

  function automatic logic [8:0] butterfly_address(input logic [3:0] stage, input logic [7:0] index,
                                                   input logic upper);
    logic [8:0] span;
    logic [8:0] below;
    span = 9'd1 << stage;
    below = span - 9'd1;
    return ({1'b0, index} & below) | ({index, 1'b0} & ~(below | span)) | (upper ? span : 9'd0);
  endfunction

  logic accept;

  assign accept = start & ~busy;

  // pass settings
  logic inverse_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_pass <= 1'b0;
    end else if (accept) begin
      inverse_pass <= inverse;
    end
  end

  // read sequence
  // bit 0 of scale_stage is the scale bit of the stage being read
  logic [8:0] scale_stage;
  logic       read_active;
  logic [3:0] read_stage;
  logic [7:0] read_index;
  logic       read_upper;
  logic       read_step;
  logic       read_last;

  assign read_step = accept | read_active;
  assign read_last = read_stage == LAST_STAGE && read_index == 8'hff && read_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_stage <= 4'd0;
      read_index <= 8'd0;
      read_upper <= 1'b0;
      scale_stage <= 9'd0;
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
      tw_en <= 1'b0;
      tw_addr <= 8'd0;
    end else begin
      rd_en <= read_step;
      tw_en <= read_step & read_upper;
      if (read_step) begin
        rd_addr <= butterfly_address(read_stage, read_index, read_upper);
        read_upper <= ~read_upper;
        read_active <= ~read_last;
      end
      if (read_step && read_upper) begin
        tw_addr <= 8'({read_index, 8'd0} >> read_stage);
        read_index <= read_index + 8'd1;
      end
      if (read_step && read_upper && read_index == 8'hff) begin
        read_stage <= read_last ? 4'd0 : read_stage + 4'd1;
        scale_stage <= scale_stage >> 1;
      end
      if (accept) begin
        scale_stage <= scale;
      end
    end
  end

  // write sequence
  // it repeats the read sequence WRITE_LAG cycles later
  logic       write_active;
  logic [3:0] write_stage;
  logic [7:0] write_index;
  logic       write_upper;
  logic       write_step;
  logic       write_last;

  assign write_step = write_active || (read_active && read_stage == 4'd0 && read_index == 8'(WRITE_LAG / 2)
                       && !read_upper);
  assign write_last = write_stage == LAST_STAGE && write_index == 8'hff && write_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_stage <= 4'd0;
      write_index <= 8'd0;
      write_upper <= 1'b0;
      wr_en <= 1'b0;
      wr_addr <= 9'd0;
    end else begin
      wr_en <= write_step;
      if (write_step) begin
        wr_addr <= butterfly_address(write_stage, write_index, write_upper);
        write_upper <= ~write_upper;
        write_active <= ~write_last;
      end
      if (write_step && write_upper) begin
        write_index <= write_index + 8'd1;
      end
      if (write_step && write_upper && write_index == 8'hff) begin
        write_stage <= write_last ? 4'd0 : write_stage + 4'd1;
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= wr_en & ~write_active;
      if (accept) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // datapath phase
  // low in the cycles of c, c + 2, ... of every butterfly
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~accept & ~phase;
    end
  end

  // operand delay
  logic [31:0] top_first;
  logic [31:0] top_second;
  logic [15:0] top_part;
  logic [15:0] top_late;
  logic [3:0]  halve_delay;
  logic        halve;

  always_ff @(posedge clk) begin
    if (!phase) begin
      top_first <= rd_data;
      top_second <= top_first;
      halve_delay <= {halve_delay[2:0], scale_stage[0]};
    end
    top_part <= phase ? top_second[15:0] : top_second[31:16];
    top_late <= top_part;
  end

  assign halve = halve_delay[3];

  // twiddle product
  logic [17:0] product;

  fft_complex_multiplier u_multiplier (
    .clk     (clk),
    .load    (phase),
    .inverse (inverse_pass),
    .sample  (rd_data),
    .twiddle (tw_data),
    .product (product)
  );

  // butterfly
  // the real parts leave it in c + 8 and the imaginary parts in c + 9
  logic [15:0] sum;
  logic [15:0] difference;
  logic [15:0] sum_real;
  logic [15:0] difference_real;
  logic [15:0] difference_imaginary;

  fft_butterfly u_butterfly (
    .clk        (clk),
    .top        (top_late),
    .product    (product),
    .halve      (halve),
    .sum        (sum),
    .difference (difference)
  );

  always_ff @(posedge clk) begin
    if (phase) begin
      wr_data <= {sum, sum_real};
      difference_imaginary <= difference;
    end else begin
      wr_data <= {difference_imaginary, difference_real};
      sum_real <= sum;
      difference_real <= difference;
    end
  end

endmodule
