module tb_das;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [3:0]  tx;
  logic [3:0]  rx;
  logic        first;
  logic        busy;
  logic        done;
  logic        readout_active = 1'b0;
  logic [10:0] readout_count = 11'd0;
  logic        pa_en;
  logic [8:0]  pa_addr;
  logic [31:0] pa_data;
  logic        pb_en;
  logic [8:0]  pb_addr;
  logic [31:0] pb_data;
  logic        ya_en;
  logic [8:0]  ya_addr;
  logic [31:0] ya_data;
  logic        yb_en;
  logic [8:0]  yb_addr;
  logic [31:0] yb_data;
  logic        ir_en;
  logic [10:0] ir_addr;
  logic [31:0] ir_data;
  logic        iw_en;
  logic [10:0] iw_addr;
  logic [31:0] iw_data;

  das dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [31:0] path_words [512];
  logic [31:0] samples [512];
  logic [31:0] image [1536];
  logic [31:0] old_image [1536];
  logic [31:0] expected [1536];
  logic [31:0] settings [4];
  int          writes [1536];

  // memory read ports: request visible in cycle t, data register valid in cycle t + 2
  logic       pa_pending;
  logic [8:0] pa_pending_addr;
  logic       pb_pending;
  logic [8:0] pb_pending_addr;
  logic       ya_pending;
  logic [8:0] ya_pending_addr;
  logic       yb_pending;
  logic [8:0] yb_pending_addr;
  logic       ir_pending;
  logic [10:0] ir_pending_addr;

  always_ff @(posedge clk) begin
    pa_pending <= pa_en;
    pa_pending_addr <= pa_addr;
    pb_pending <= pb_en;
    pb_pending_addr <= pb_addr;
    ya_pending <= ya_en;
    ya_pending_addr <= ya_addr;
    yb_pending <= yb_en;
    yb_pending_addr <= yb_addr;
    ir_pending <= ir_en;
    ir_pending_addr <= ir_addr;
    pa_data <= pa_pending ? path_words[pa_pending_addr] : $urandom();
    pb_data <= pb_pending ? path_words[pb_pending_addr] : $urandom();
    ya_data <= ya_pending ? samples[ya_pending_addr] : $urandom();
    yb_data <= yb_pending ? samples[yb_pending_addr] : $urandom();
    ir_data <= ir_pending ? image[ir_pending_addr] : $urandom();
  end

  // image write port
  always_ff @(posedge clk) begin
    if (iw_en) begin
      image[iw_addr] <= iw_data;
      writes[iw_addr] <= writes[iw_addr] + 1;
    end
  end

  int protocol_errors;
  bit running;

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
      if (!running && (pa_en || pb_en || ya_en || yb_en || ir_en || iw_en)) begin
        $error("memory request while idle");
        protocol_errors <= protocol_errors + 1;
      end
      if (pa_en !== pb_en) begin
        $error("path reads not paired");
        protocol_errors <= protocol_errors + 1;
      end
      if (ya_en && (!yb_en || yb_addr !== ya_addr + 9'd1)) begin
        $error("sample reads not at i and i + 1");
        protocol_errors <= protocol_errors + 1;
      end
      if (ir_en && settings[2][0]) begin
        $error("accumulator read in a first pair");
        protocol_errors <= protocol_errors + 1;
      end
      if (ir_en && iw_en && ir_addr == iw_addr) begin
        $error("pixel %0d read and written in one cycle", iw_addr);
        protocol_errors <= protocol_errors + 1;
      end
      if (iw_en && iw_addr > 11'd1535) begin
        $error("write to pixel %0d", iw_addr);
        protocol_errors <= protocol_errors + 1;
      end
      if (iw_en && settings[2][0] && readout_active && readout_count <= iw_addr) begin
        $error("pixel %0d written ahead of the readout at %0d", iw_addr, readout_count);
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  int errors = 0;

  // readout of the previous image, driven between clock edges
  task automatic readout_step(input int mode, input int cycle);
    bit step;
    case (mode)
      1: step = $urandom_range(0, 1) == 1;
      2: step = cycle >= 200;
      3: step = cycle % 20 == 0;
      default: step = 1'b0;
    endcase
    if (readout_active && step) begin
      if (image[readout_count] !== old_image[readout_count]) begin
        $error("readout of pixel %0d found it overwritten", readout_count);
        errors++;
      end
      if (readout_count == 11'd1535) begin
        readout_active = 1'b0;
        readout_count = 11'd0;
      end else begin
        readout_count = readout_count + 11'd1;
      end
    end
  endtask

  task automatic run_case(input string directory, input int index);
    string prefix;
    int mismatches;
    int cycles;
    int mode;
    prefix = $sformatf("%s/case%0d", directory, index);
    $readmemh({prefix, "_path.hex"}, path_words);
    $readmemh({prefix, "_y.hex"}, samples);
    $readmemh({prefix, "_image.hex"}, image);
    $readmemh({prefix, "_expected.hex"}, expected);
    $readmemh({prefix, "_settings.hex"}, settings);
    for (int i = 0; i < 1536; i++) begin
      old_image[i] = image[i];
      writes[i] = 0;
    end
    mode = int'(settings[3]);
    readout_active = mode != 0;
    readout_count = mode == 3 ? 11'd700 : 11'd0;

    @(negedge clk);
    tx = settings[0][3:0];
    rx = settings[1][3:0];
    first = settings[2][0];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    tx = 4'($urandom());
    rx = 4'($urandom());
    first = 1'($urandom());
    running = 1'b1;
    cycles = 1;
    while (done !== 1'b1) begin
      readout_step(mode, cycles);
      start = index == 0 && cycles == 100;
      @(negedge clk);
      cycles++;
      if (cycles > 50000) begin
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
    readout_active = 1'b0;

    mismatches = 0;
    for (int i = 0; i < 1536; i++) begin
      if (writes[i] > 1 || (settings[2][0] && writes[i] != 1)) begin
        $error("case %0d: pixel %0d written %0d times", index, i, writes[i]);
        errors++;
      end
      if (image[i] !== expected[i]) begin
        if (mismatches < 5) begin
          $error("case %0d: pixel %0d is %08x, expected %08x", index, i, image[i], expected[i]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    if (mode == 0 || mode == 4) begin
      if (cycles != 1549) begin
        $error("case %0d: %0d cycles without readout gating", index, cycles);
        errors++;
      end
    end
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
      run_case(directory, index);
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
