module das (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  tx,
  input  logic [3:0]  rx,
  input  logic        first,
  output logic        busy,
  output logic        done,
  input  logic        readout_active,
  input  logic [10:0] readout_count,
  output logic        pa_en,
  output logic [8:0]  pa_addr,
  input  logic [31:0] pa_data,
  output logic        pb_en,
  output logic [8:0]  pb_addr,
  input  logic [31:0] pb_data,
  output logic        ya_en,
  output logic [8:0]  ya_addr,
  output logic        yb_en,
  output logic [8:0]  yb_addr,
  output logic        ir_en,
  output logic [10:0] ir_addr,
  // only the real parts and the 24 accumulator bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ya_data,
  input  logic [31:0] yb_data,
  input  logic [31:0] ir_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        iw_en,
  output logic [10:0] iw_addr,
  output logic [31:0] iw_data
);

  localparam logic [10:0] LastPixel = 11'd1535;

  // pair settings
  logic [3:0] transmitter;
  logic [3:0] receiver;
  logic       first_pair;
  logic       doubled;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      transmitter <= tx;
      receiver <= rx;
      first_pair <= first;
      doubled <= tx != rx;
    end
  end

  // readout position
  // The readout state is taken one cycle late, because it comes from the far side of the
  // die. The count only rises while a readout runs, so a late count holds a pixel back
  // longer and never lets it pass early.
  logic        readout_seen;
  logic [10:0] readout_seen_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_seen <= 1'b0;
      readout_seen_count <= 11'd0;
    end else begin
      readout_seen <= readout_active;
      readout_seen_count <= readout_count;
    end
  end

  // pixel issue
  // a first pair writes over the previous image, so it issues pixel p only once the readout
  // has requested it
  logic        issuing;
  logic [10:0] pixel;
  logic        advance;

  assign advance = issuing && (!first_pair || !readout_seen || readout_seen_count > pixel);

  logic [12:1] valid;
  logic [11:5] in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
      pixel <= 11'd0;
      valid <= '0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      done <= valid[12] && iw_addr == LastPixel;
      if (start && !busy) begin
        issuing <= 1'b1;
      end else if (advance && pixel == LastPixel) begin
        issuing <= 1'b0;
      end
      if (advance) begin
        pixel <= pixel == LastPixel ? 11'd0 : pixel + 11'd1;
      end
      valid <= {valid[11:1], advance};
    end
  end

  assign pa_en = valid[1];
  assign pb_en = valid[1];

  // path table entries
  logic [3:0] transmit_offset;
  logic [3:0] receive_offset;
  logic [3:0] transmit_distance;
  logic [3:0] receive_distance;

  assign transmit_offset = pixel[3:0] - transmitter;
  assign receive_offset = pixel[3:0] - receiver;
  assign transmit_distance = transmit_offset[3] ? 4'd0 - transmit_offset : transmit_offset;
  assign receive_distance = receive_offset[3] ? 4'd0 - receive_offset : receive_offset;

  // entry d * 96 + z is word d * 48 + z / 2, and its half is the row parity
  logic [3:1] odd_row;

  always_ff @(posedge clk) begin
    pa_addr <= {transmit_distance, 5'd0} + {1'b0, transmit_distance, 4'd0} + {3'd0, pixel[10:5]};
    pb_addr <= {receive_distance, 5'd0} + {1'b0, receive_distance, 4'd0} + {3'd0, pixel[10:5]};
    odd_row <= {odd_row[2:1], pixel[4]};
  end

  // total path length
  // Both halves are added and the row parity picks a sum, because buffering the parity
  // out to 32 selects ahead of the adder missed the period at placement.
  logic [16:0] even_length;
  logic [16:0] odd_length;
  logic [16:0] length;
  logic        reachable;

  assign even_length = {1'b0, pa_data[15:0]} + {1'b0, pb_data[15:0]};
  assign odd_length = {1'b0, pa_data[31:16]} + {1'b0, pb_data[31:16]};

  always_ff @(posedge clk) begin
    length <= odd_row[3] ? odd_length : even_length;
  end

  // sample requests
  assign reachable = !length[16] && length[15:7] != 9'h1ff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ya_en <= 1'b0;
      yb_en <= 1'b0;
      in_range <= '0;
    end else begin
      ya_en <= valid[4] && reachable;
      yb_en <= valid[4] && reachable;
      in_range <= {in_range[10:5], reachable};
    end
  end

  logic [8:5][6:0] fraction;

  always_ff @(posedge clk) begin
    ya_addr <= length[15:7];
    yb_addr <= length[15:7] + 9'd1;
    fraction <= {fraction[7:5], length[6:0]};
  end

  // interpolation on the real parts
  logic signed [16:0] difference;
  logic signed [15:0] base;

  always_ff @(posedge clk) begin
    difference <= {yb_data[15], yb_data[15:0]} - {ya_data[15], ya_data[15:0]};
    base <= ya_data[15:0];
  end

  logic signed [23:0] step;
  logic signed [15:0] base_late;

  always_ff @(posedge clk) begin
    step <= $signed({1'b0, fraction[8]}) * difference;
    base_late <= base;
  end

  // the rounding shift drops the low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] interpolated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] value;
  logic signed [16:0] weighted;

  assign interpolated = {base_late[15], base_late, 7'd0} + step + 24'sd64;
  assign value = interpolated[22:7];

  always_ff @(posedge clk) begin
    if (!in_range[9]) begin
      weighted <= 17'sd0;
    end else if (doubled) begin
      weighted <= {value, 1'b0};
    end else begin
      weighted <= {value[15], value};
    end
  end

  // accumulator read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_en <= 1'b0;
      ir_addr <= LastPixel;
    end else begin
      ir_en <= valid[7] && in_range[7] && !first_pair;
      if (valid[7]) begin
        ir_addr <= ir_addr == LastPixel ? 11'd0 : ir_addr + 11'd1;
      end
    end
  end

  // accumulate and write
  // a first pair adds to zero, since it reads no accumulator
  logic signed [23:0] previous;
  logic signed [24:0] sum;
  logic signed [23:0] accumulated;
  logic signed [23:0] stored;

  assign previous = first_pair ? 24'sd0 : ir_data[23:0];

  always_ff @(posedge clk) begin
    sum <= {previous[23], previous} + {{8{weighted[16]}}, weighted};
  end

  always_comb begin
    if (sum[24] == sum[23]) begin
      accumulated = sum[23:0];
    end else if (sum[24]) begin
      accumulated = 24'sh800000;
    end else begin
      accumulated = 24'sh7fffff;
    end
  end

  always_ff @(posedge clk) begin
    stored <= accumulated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iw_en <= 1'b0;
      iw_addr <= LastPixel;
    end else begin
      iw_en <= valid[11] && (first_pair || in_range[11]);
      if (valid[11]) begin
        iw_addr <= iw_addr == LastPixel ? 11'd0 : iw_addr + 11'd1;
      end
    end
  end

  assign iw_data = {{8{stored[23]}}, stored};

endmodule
