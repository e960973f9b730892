module tb_warp;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic        d_en;
  logic [8:0]  d_addr;
  logic [31:0] d_data;
  logic        s_en;
  logic [8:0]  s_addr;
  logic [31:0] s_data;
  logic        t_en;
  logic [8:0]  t_addr;
  logic [31:0] t_data;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  warp dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [31:0] forward [512];
  logic [31:0] table_words [512];
  logic [31:0] inverse [512];
  logic [31:0] expected [512];
  int          writes [512];

  // dispersion table, port 1: two cycles
  logic       d_pending;
  logic [8:0] d_pending_addr;

  always_ff @(posedge clk) begin
    d_pending <= d_en;
    d_pending_addr <= d_addr;
    d_data <= d_pending ? table_words[d_pending_addr] : $urandom();
  end

  // forward buffer port 0 (bin s + 1): two cycles
  logic       t_pending;
  logic [8:0] t_pending_addr;

  always_ff @(posedge clk) begin
    t_pending <= t_en;
    t_pending_addr <= t_addr;
    t_data <= t_pending ? forward[t_pending_addr] : $urandom();
  end

  // forward buffer port 1 (bin s): transport register, macro, transport register
  logic       s_request;
  logic [8:0] s_request_addr;
  logic       s_pending;
  logic [8:0] s_pending_addr;
  logic       s_out_valid;
  logic [31:0] s_macro_data;

  always_ff @(posedge clk) begin
    s_request <= s_en;
    s_request_addr <= s_addr;
    s_pending <= s_request;
    s_pending_addr <= s_request_addr;
    s_out_valid <= s_pending;
    s_macro_data <= s_pending ? forward[s_pending_addr] : $urandom();
    s_data <= s_out_valid ? s_macro_data : $urandom();
  end

  // inverse buffer port 0
  always_ff @(posedge clk) begin
    if (wr_en) begin
      inverse[wr_addr] <= wr_data;
      writes[wr_addr] <= writes[wr_addr] + 1;
    end
  end

  int errors = 0;
  int protocol_errors;
  int cycles;
  bit running;

  // handshake checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_errors <= 0;
    end else begin
      if (running && busy !== 1'b1) begin
        $error("busy low while running");
        protocol_errors <= protocol_errors + 1;
      end
      if (!running && busy !== 1'b0) begin
        $error("busy high while idle");
        protocol_errors <= protocol_errors + 1;
      end
      if (!running && (d_en || s_en || t_en || wr_en)) begin
        $error("memory request while idle");
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  task automatic run_case(input string directory, input int index, input bit extra_start);
    string prefix;
    int mismatches;
    prefix = $sformatf("%s/case%0d", directory, index);
    $readmemh({prefix, "_x.hex"}, forward);
    $readmemh({prefix, "_disp.hex"}, table_words);
    $readmemh({prefix, "_y.hex"}, expected);
    for (int i = 0; i < 512; i++) begin
      inverse[i] = $urandom();
      writes[i] = 0;
    end

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    running = 1'b1;
    cycles = 1;
    while (done !== 1'b1) begin
      if (extra_start && cycles == 100) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $error("case %0d: no done", index);
        errors++;
        break;
      end
    end
    start = 1'b0;
    @(negedge clk);
    running = 1'b0;
    for (int i = 0; i < 20; i++) begin
      if (done === 1'b1) begin
        $error("case %0d: done repeated", index);
        errors++;
      end
      @(negedge clk);
    end

    mismatches = 0;
    for (int i = 0; i < 512; i++) begin
      if (writes[i] != 1) begin
        $error("case %0d: address %0d written %0d times", index, i, writes[i]);
        errors++;
      end
      if (inverse[i] !== expected[i]) begin
        if (mismatches < 5) begin
          $error("case %0d: word %0d is %08x, expected %08x", index, i, inverse[i], expected[i]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("case %0d: %0d cycles from start to done, %0d mismatches", index, cycles, mismatches);
  endtask

  initial begin
    string directory;
    int count;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= folder");
    end
    if (!$value$plusargs("cases=%d", count)) begin
      $fatal(1, "no +cases= count");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int index = 0; index < count; index++) begin
      run_case(directory, index, index == 1);
      repeat ($urandom_range(0, 7)) @(negedge clk);
    end
    if (count == 0) begin
      errors++;
    end
    errors += protocol_errors;
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d cases", count);
    $finish;
  end

endmodule
