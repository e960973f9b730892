module tb_fft_engine;

  localparam int CASE_WORDS = 1 + 256 + 512 + 512;
  localparam int MAX_CASES = 32;
  localparam int PASS_CYCLES = 4619;
  localparam int CYCLE_BUDGET = 4800;
  localparam int STAGES = 9;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        inverse = 1'b0;
  logic [8:0]  scale = 9'd0;
  logic        busy;
  logic        done;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        tw_en;
  logic [7:0]  tw_addr;
  logic [31:0] tw_data;

  fft_engine dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .inverse (inverse),
    .scale   (scale),
    .busy    (busy),
    .done    (done),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .tw_en   (tw_en),
    .tw_addr (tw_addr),
    .tw_data (tw_data)
  );

  always #5 clk = ~clk;

  // memories
  // read data is valid only in the second cycle after the request, and random otherwise
  logic [31:0] buffer_zero [512];
  logic [31:0] buffer_one [512];
  logic [31:0] twiddle [256];
  logic        selected = 1'b0;
  logic        read_pending = 1'b0;
  logic [8:0]  read_address;
  logic        twiddle_pending = 1'b0;
  logic [7:0]  twiddle_address;

  always @(posedge clk) begin
    read_pending <= rd_en;
    read_address <= rd_addr;
    twiddle_pending <= tw_en;
    twiddle_address <= tw_addr;
    if (!read_pending) begin
      rd_data <= $urandom();
    end else if (selected) begin
      rd_data <= buffer_one[read_address];
    end else begin
      rd_data <= buffer_zero[read_address];
    end
    tw_data <= twiddle_pending ? twiddle[twiddle_address] : $urandom();
    if (wr_en && selected) begin
      buffer_one[wr_addr] <= wr_data;
    end
    if (wr_en && !selected) begin
      buffer_zero[wr_addr] <= wr_data;
    end
  end

  // access order
  // every address must be read and then written once per stage, and never read in
  // the cycle in which it is written
  int reads [512];
  int writes [512];
  int cycle = 0;
  int order_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_en && wr_en && rd_addr == wr_addr) begin
      if (order_errors < 8) begin
        $display("ERROR cycle %0d: address %0d read and written in one cycle", cycle, rd_addr);
      end
      order_errors++;
    end
    if (rd_en) begin
      if (reads[rd_addr] != writes[rd_addr]) begin
        if (order_errors < 8) begin
          $display("ERROR cycle %0d: address %0d read before the write of the previous stage", cycle, rd_addr);
        end
        order_errors++;
      end
      reads[rd_addr]++;
    end
    if (wr_en) begin
      if (writes[wr_addr] + 1 != reads[wr_addr]) begin
        if (order_errors < 8) begin
          $display("ERROR cycle %0d: address %0d written without a read in this stage", cycle, wr_addr);
        end
        order_errors++;
      end
      writes[wr_addr]++;
    end
    if ((rd_en || wr_en || tw_en) && !busy) begin
      if (order_errors < 8) begin
        $display("ERROR cycle %0d: memory request while not busy", cycle);
      end
      order_errors++;
    end
  end

  // stimulus and checks
  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
  string       vector_file;
  int          cases;
  int          base;
  int          mismatches = 0;
  int          failed_cases = 0;
  int          protocol_errors = 0;
  int          start_cycle;
  int          pass_cycles;
  int          case_errors;
  logic [31:0] result;

  task automatic load_case(input int index);
    base = 1 + index * CASE_WORDS;
    for (int k = 0; k < 256; k++) begin
      twiddle[k] = vectors[base + 1 + k];
    end
    for (int k = 0; k < 512; k++) begin
      if (index % 2 == 1) begin
        buffer_one[k] = vectors[base + 257 + k];
      end else begin
        buffer_zero[k] = vectors[base + 257 + k];
      end
      reads[k] = 0;
      writes[k] = 0;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file given");
    end
    $readmemh(vector_file, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d in %s", cases, vector_file);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    load_case(0);

    for (int index = 0; index < cases; index++) begin
      // start, in the cycle after the previous done
      base = 1 + index * CASE_WORDS;
      if (busy || done) begin
        $display("ERROR case %0d: busy or done before start", index);
        protocol_errors++;
      end
      start = 1'b1;
      inverse = vectors[base][9];
      scale = vectors[base][8:0];
      selected = index % 2 == 1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      inverse = ~inverse;
      scale = ~scale;

      // a start while busy must be ignored
      while (!done) begin
        if (!busy) begin
          if (protocol_errors < 8) begin
            $display("ERROR case %0d: busy low before done", index);
          end
          protocol_errors++;
        end
        if (cycle - start_cycle == 1000) begin
          start = 1'b1;
        end else begin
          start = 1'b0;
        end
        if (cycle - start_cycle > 2 * CYCLE_BUDGET) begin
          $fatal(1, "case %0d: no done after %0d cycles", index, cycle - start_cycle);
        end
        @(negedge clk);
      end
      start = 1'b0;
      pass_cycles = cycle - start_cycle;

      // results
      case_errors = 0;
      for (int k = 0; k < 512; k++) begin
        result = selected ? buffer_one[k] : buffer_zero[k];
        if (result !== vectors[base + 769 + k]) begin
          if (case_errors < 4) begin
            $display("ERROR case %0d word %0d: got %08h expected %08h", index, k, result, vectors[base + 769 + k]);
          end
          case_errors++;
        end
        if (reads[k] != STAGES || writes[k] != STAGES) begin
          if (protocol_errors < 8) begin
            $display("ERROR case %0d: address %0d read %0d and written %0d times", index, k, reads[k], writes[k]);
          end
          protocol_errors++;
        end
      end
      if (pass_cycles != PASS_CYCLES || pass_cycles >= CYCLE_BUDGET) begin
        $display("ERROR case %0d: %0d cycles from start to done, %0d expected", index, pass_cycles, PASS_CYCLES);
        protocol_errors++;
      end
      $display("case %0d: inverse %0d scale %03h, %0d cycles, %0d of 512 words wrong", index, vectors[base][9],
               vectors[base][8:0], pass_cycles, case_errors);
      mismatches += case_errors;
      if (case_errors > 0) begin
        failed_cases++;
      end

      if (index + 1 < cases) begin
        load_case(index + 1);
      end
      @(negedge clk);
    end

    if (busy || done) begin
      $display("ERROR: busy or done after the last pass");
      protocol_errors++;
    end
    repeat (4) @(negedge clk);

    if (mismatches > 0 || order_errors > 0 || protocol_errors > 0) begin
      $fatal(1, "FAIL: %0d cases with %0d wrong words, %0d access order errors, %0d protocol errors", failed_cases,
             mismatches, order_errors, protocol_errors);
    end
    $display("PASS: %0d cases, %0d cycles from start to done", cases, PASS_CYCLES);
    $finish;
  end

endmodule
