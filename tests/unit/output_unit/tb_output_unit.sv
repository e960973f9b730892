`timescale 1ns / 1ps

module tb_output_unit;

    class Image;
        bit [31:0] beats[$];
    endclass

    // run settings
    int images = 12;
    int resets = 4;
    int rate = 0;
    int ready_percent = 100;
    real core_half = 6.06;
    real pause_ns = 0.0;
    bit verbose = 1'b0;

    // clocks
    logic clk_acq = 1'b0;
    logic clk_core = 1'b0;
    logic clk_gated = 1'b0;
    logic gate_enable;
    logic gate_latch = 1'b0;
    realtime acq_edge_time = 0;

    // resets as the clock unit makes them
    logic rst_core_n = 1'b1;
    logic rst_acq_n = 1'b1;
    logic core_rst_n;
    logic acq_rst_n;
    logic core_flush;
    logic hold_core;
    logic hold_acq;
    logic acq_hold;

    // device
    logic        cg_req;
    logic        start = 1'b0;
    logic [31:0] status = '0;
    logic        busy;
    logic        done;
    logic        readout_active;
    logic [10:0] readout_count;
    logic        or_en;
    logic [10:0] or_addr;
    logic [31:0] or_data;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [31:0] out_data;
    logic        out_last;

    // bench state
    int errors = 0;
    int checks = 0;
    int images_received = 0;
    int images_cut = 0;
    int aborted_starts = 0;
    bit [31:0] image[1536];
    Image expected[$];
    bit [31:0] received[$];
    bit fuzzy = 1'b0;
    bit silent = 1'b0;
    bit reset_pending = 1'b0;
    bit reset_held = 1'b0;
    int hold_edges = 0;
    int reads_requested = 0;
    bit or_reading;
    bit [10:0] or_address;
    bit stalled;
    bit stalled_hold;
    bit [32:0] stalled_beat;
    int acq_cycles = 0;
    int image_first_cycle = 0;
    int fastest_image = 1000000;
    bit all_ready = 1'b1;

    reset_sync u_core_reset (
        .clk(clk_core),
        .rst_n_in(rst_core_n),
        .test_mode(1'b0),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_acq_reset (
        .clk(clk_acq),
        .rst_n_in(rst_acq_n),
        .test_mode(1'b0),
        .rst_n_out(acq_rst_n)
    );

    sync_2ff u_flush_sync (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .d(~rst_acq_n),
        .q(core_flush)
    );

    sync_2ff u_hold_core_sync (
        .clk(clk_acq),
        .rst_n(1'b1),
        .d(~rst_core_n),
        .q(hold_core)
    );

    sync_2ff u_hold_acq_sync (
        .clk(clk_acq),
        .rst_n(1'b1),
        .d(~rst_acq_n),
        .q(hold_acq)
    );

    assign acq_hold = hold_core | hold_acq;

    output_unit u_dut (
        .clk(clk_gated),
        .clk_core_free(clk_core),
        .clk_acq(clk_acq),
        .rst_n(core_rst_n),
        .acq_rst_n(acq_rst_n),
        .acq_hold(acq_hold),
        .core_flush(core_flush),
        .cg_req(cg_req),
        .start(start),
        .status(status),
        .busy(busy),
        .done(done),
        .readout_active(readout_active),
        .readout_count(readout_count),
        .or_en(or_en),
        .or_addr(or_addr),
        .or_data(or_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_last(out_last)
    );

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL %0.1f ns: %s", $realtime, message);
        end
    endfunction

    // clocks: clk_core may pause and change rate, as across a rate change
    initial begin
        #($urandom_range(0, 25000) * 1ps);
        forever begin
            #12.5;
            clk_acq = 1'b1;
            acq_edge_time = $realtime;
            #12.5;
            clk_acq = 1'b0;
        end
    end

    initial begin
        #($urandom_range(0, 12000) * 1ps);
        forever begin
            #(core_half);
            clk_core = 1'b1;
            if (gate_latch) begin
                clk_gated = 1'b1;
            end
            #(core_half);
            clk_core = 1'b0;
            clk_gated = 1'b0;
            gate_latch = gate_enable;
            if (pause_ns > 0.0) begin
                #(pause_ns);
                pause_ns = 0.0;
            end
        end
    end

    initial begin
        #1ns;
        if (rate == 2) begin
            forever begin
                #($urandom_range(3000, 30000) * 1ns);
                pause_ns = real'($urandom_range(0, 150));
                core_half = (core_half > 10.0) ? 6.06 : 20.0;
            end
        end
    end

    // gate enable register of the sequencer
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gate_enable <= 1'b0;
        end else begin
            gate_enable <= cg_req;
        end
    end

    // image memories, read port 1 with the wrapper's capture register
    always @(posedge clk_core) begin
        if (or_reading) begin
            or_data <= image[or_address];
        end
        or_reading <= or_en;
        or_address <= or_addr;
    end

    // read order and the count seen by the delay-and-sum unit
    always @(posedge clk_core) begin
        if (!core_rst_n || !busy) begin
            reads_requested = 0;
        end else begin
            if (readout_active && readout_count != 11'(reads_requested)) begin
                fail($sformatf("readout_count %0d after %0d reads", readout_count, reads_requested));
            end
            if (or_en) begin
                if (or_addr != 11'(reads_requested)) begin
                    fail($sformatf("read of pixel %0d, expected %0d", or_addr, reads_requested));
                end
                reads_requested++;
            end
        end
        if (core_rst_n && !busy && or_en) begin
            fail("read while idle");
        end
        if (readout_active != (busy && !done)) begin
            fail("readout_active differs from busy");
        end
    end

    // FIFO never overflows
    always @(posedge clk_core) begin
        if (u_dut.u_fifo.write && !fuzzy && core_rst_n && !core_flush
            && 4'(u_dut.u_fifo.write_pointer - u_dut.u_fifo.read_pointer) == 4'd8) begin
            fail("write into a full FIFO");
        end
    end

    // port register timing
    always @(out_valid) begin
        if ($realtime != acq_edge_time) begin
            fail("out_valid moved between clk_acq edges");
        end
    end

    always @(posedge clk_acq) begin
        if (reset_held) begin
            hold_edges++;
        end
    end

    always @(negedge clk_acq) begin
        if (reset_held && hold_edges >= 3 && out_valid) begin
            fail($sformatf("out_valid high %0d clk_acq edges into a reset", hold_edges));
        end
    end

    // receiver
    always @(posedge clk_acq) begin
        if (stalled && !stalled_hold) begin
            if (!out_valid || {out_last, out_data} != stalled_beat) begin
                fail("a stalled beat changed or was withdrawn");
            end
        end
        stalled = out_valid && !out_ready;
        stalled_hold = acq_hold;
        stalled_beat = {out_last, out_data};

        acq_cycles++;
        if (!out_ready) begin
            all_ready = 1'b0;
        end
        if (out_valid && out_ready) begin
            if (received.size() == 0) begin
                image_first_cycle = acq_cycles;
                all_ready = 1'b1;
                ready_percent = (images_received % 3 == 0) ? 100 : (images_received % 3 == 1) ? 50 : 10;
            end
            if (out_last && all_ready && received.size() == 1536 && acq_cycles - image_first_cycle + 1 < fastest_image) begin
                fastest_image = acq_cycles - image_first_cycle + 1;
            end
            if (silent) begin
                fail("beat after a reset before any new image");
            end
            received.push_back(out_data);
            if (out_last) begin
                if (expected.size() == 0) begin
                    fail("image with no readout");
                end else begin
                    Image e;
                    e = expected.pop_front();
                    checks++;
                    if (received.size() != e.beats.size()) begin
                        fail($sformatf("image of %0d beats, expected %0d", received.size(), e.beats.size()));
                    end else begin
                        for (int i = 0; i < received.size(); i++) begin
                            if (received[i] != e.beats[i]) begin
                                fail($sformatf("beat %0d is %h, expected %h", i, received[i], e.beats[i]));
                                break;
                            end
                        end
                    end
                    images_received++;
                end
                received.delete();
            end else if (received.size() > 1536) begin
                fail("image without a status beat");
                received.delete();
            end
        end
        out_ready <= $urandom_range(0, 99) < ready_percent;
    end

    task automatic fill_image();
        for (int p = 0; p < 1536; p++) begin
            image[p] = {{8{1'b0}}, 24'($urandom())};
            image[p][31:24] = {8{image[p][23]}};
        end
    endtask

    // one readout, started on a clk_core edge
    task automatic readout();
        Image e;
        bit [31:0] word;
        e = new;
        word = $urandom();
        fill_image();
        foreach (image[p]) begin
            e.beats.push_back(image[p]);
        end
        e.beats.push_back(word);
        @(posedge clk_core);
        while (busy || fuzzy) begin
            @(posedge clk_core);
        end
        expected.push_back(e);
        silent = 1'b0;
        start <= 1'b1;
        status <= word;
        @(posedge clk_core);
        start <= 1'b0;
        status <= $urandom();
        @(posedge clk_core);
        if (!busy && !fuzzy) begin
            fail("busy low after start");
        end
        while (busy) begin
            @(posedge clk_core);
        end
    endtask

    task automatic wait_quiet();
        int idle_cycles;
        idle_cycles = 0;
        while (idle_cycles < 100) begin
            @(posedge clk_acq);
            if (!busy && !out_valid && !u_dut.fifo_valid) begin
                idle_cycles++;
            end else begin
                idle_cycles = 0;
            end
        end
    endtask

    // reset at a random moment (kind 0 core, 1 stream side, 2 both)
    task automatic reset_in_traffic(int kind);
        #($urandom_range(0, 60000) * 1ns);
        #($urandom_range(0, 25000) * 1ps);
        if (verbose) begin
            $display("%0.1f ns: reset %0d asserted", $realtime, kind);
        end
        fuzzy = 1'b1;
        hold_edges = 0;
        reset_held = 1'b1;
        if (kind != 1) begin
            rst_core_n = 1'b0;
        end
        if (kind != 0) begin
            rst_acq_n = 1'b0;
        end
        repeat (3) @(posedge clk_acq);
        #1ns;
        silent = 1'b1;
        received.delete();

        // a readout started while the stream side is in reset ends at once
        if (kind == 1 && $urandom_range(0, 1) == 1) begin
            Image e;
            e = new;
            while (!core_flush || busy) begin
                @(posedge clk_core);
            end
            start <= 1'b1;
            status <= $urandom();
            @(posedge clk_core);
            start <= 1'b0;
            @(posedge clk_core);
            while (busy) begin
                @(posedge clk_core);
            end
            aborted_starts++;
        end

        #($urandom_range(400, 700) * 1ns);
        rst_core_n = 1'b1;
        if (kind == 2) begin
            #($urandom_range(0, 200) * 1ns);
        end
        rst_acq_n = 1'b1;
        reset_held = 1'b0;
        wait_quiet();
        if (expected.size() > 0) begin
            images_cut++;
        end
        expected.delete();
        received.delete();
        fuzzy = 1'b0;
        reset_pending = 1'b0;
    endtask

    initial begin
        int resets_done;
        void'($value$plusargs("images=%d", images));
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("rate=%d", rate));
        verbose = $test$plusargs("verbose");
        core_half = (rate == 1) ? 20.0 : 6.06;

        #1ns;
        rst_core_n = 1'b0;
        rst_acq_n = 1'b0;
        #500ns;
        rst_acq_n = 1'b1;
        #100ns;
        rst_core_n = 1'b1;
        #300ns;

        resets_done = 0;
        for (int i = 0; i < images; i++) begin
            if (resets_done < resets && i % 3 == 1 && !reset_pending) begin
                reset_pending = 1'b1;
                fork
                    reset_in_traffic(resets_done % 3);
                join_none
                resets_done++;
            end
            readout();
        end
        while (reset_pending) begin
            @(posedge clk_core);
        end
        wait_quiet();
        if (expected.size() != 0) begin
            fail($sformatf("%0d images never arrived", expected.size()));
        end
        $display("images: %0d received, %0d cut by a reset, %0d readouts started during a reset",
                 images_received, images_cut, aborted_starts);
        $display("fastest image: %0d clk_acq cycles from first to status beat", fastest_image);
        if (rate == 0 && fastest_image > 1537 + 8) begin
            fail("no image was sent at the full stream rate");
        end
        if (errors == 0) begin
            $display("PASS output_unit rate %0d: %0d images, %0d resets, %0d checks", rate, images, resets_done, checks);
        end else begin
            $display("FAIL output_unit rate %0d: %0d errors", rate, errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        fail("time-out");
        $display("FAIL output_unit: time-out");
        $finish;
    end

endmodule
