`timescale 1ns / 1ps

module tb_input_unit;

    localparam int TRACE_OK = 0;
    localparam int TRACE_BAD = 1;
    localparam int REGISTER = 2;
    localparam int LOAD = 3;
    localparam int LOAD_BAD = 4;
    localparam int ERROR = 5;
    localparam int CUT = 6;

    localparam int FREE = 0;
    localparam int FILLING = 1;
    localparam int HELD = 2;

    class Expect;
        int kind;
        bit [3:0] tx;
        bit [3:0] rx;
        bit first;
        bit [15:0] samples[512];
        bit [7:0] address;
        bit [31:0] value;
        int table_id;
        bit [31:0] words[$];
    endclass

    typedef struct {
        bit last;
        bit [63:0] data;
        int packet;
    } beat_t;

    // run settings
    int packets = 150;
    int resets = 6;
    int rate = 0;
    int valid_percent = 100;
    real core_half = 6.06;
    real pause_ns = 0.0;

    // clocks
    logic clk_acq = 1'b0;
    logic clk_core = 1'b0;
    logic clk_data = 1'b0;
    logic clk_cfg = 1'b0;
    logic data_enable;
    logic cfg_enable;
    logic data_latch = 1'b0;
    logic cfg_latch = 1'b0;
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
    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [63:0] in_data = '0;
    logic        in_last = 1'b0;
    logic        data_cg_req;
    logic        cfg_cg_req;
    logic        fill_ready;
    logic        fill_buf;
    logic        fill_start;
    logic        trace_done;
    logic        trace_ok;
    logic [3:0]  trace_tx;
    logic [3:0]  trace_rx;
    logic        trace_first;
    logic        cfg_req;
    logic        cfg_grant;
    logic        cfg_done;
    logic        err_inc;
    logic [7:0]  ppf;
    logic [8:0]  fwd_scale;
    logic [8:0]  inv_scale;
    logic        fw_en;
    logic        fw_buf;
    logic [8:0]  fw_addr;
    logic [31:0] fw_data;
    logic        fr_en;
    logic [8:0]  fr_addr;
    logic [31:0] fr_data;
    logic        tw_en;
    logic [1:0]  tw_table;
    logic [8:0]  tw_addr;
    logic [31:0] tw_data;

    // bench state
    int errors = 0;
    int checks = 0;
    beat_t tx_queue[$];
    Expect expected[$];
    bit fuzzy = 1'b0;
    bit driver_enable = 1'b1;
    int next_packet = 0;
    int accepted_packet = -1;
    bit [31:0] forward[2][512];
    bit [31:0] tables[3][512];
    bit [31:0] tables_expected[3][512];
    bit table_known[3];
    bit table_touched[3];
    int buffer_state[2];
    int buffer_timer[2];
    bit next_buffer;
    int grant_timer;
    int fills_open = 0;
    bit [7:0] ppf_expected;
    bit [8:0] fwd_expected;
    bit [8:0] inv_expected;
    bit tw_seen;
    bit reg_seen;
    bit trace_check_pending;
    int trace_check_buffer;
    Expect trace_check;
    bit table_check_pending;
    int events_seen[7];
    bit fr_reading;
    bit [8:0] fr_address;
    bit reset_pending = 1'b0;
    int hold_edges = 0;
    bit reset_held = 1'b0;
    bit verbose = 1'b0;
    int core_cycles = 0;
    int fill_started = 0;
    int fastest_fill = 1000000;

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

    input_unit u_dut (
        .clk_acq(clk_acq),
        .clk(clk_core),
        .clk_data(clk_data),
        .clk_cfg(clk_cfg),
        .acq_rst_n(acq_rst_n),
        .rst_n(core_rst_n),
        .acq_hold(acq_hold),
        .core_flush(core_flush),
        .data_cg_req(data_cg_req),
        .cfg_cg_req(cfg_cg_req),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_last(in_last),
        .fill_ready(fill_ready),
        .fill_buf(fill_buf),
        .fill_start(fill_start),
        .trace_done(trace_done),
        .trace_ok(trace_ok),
        .trace_tx(trace_tx),
        .trace_rx(trace_rx),
        .trace_first(trace_first),
        .cfg_req(cfg_req),
        .cfg_grant(cfg_grant),
        .cfg_done(cfg_done),
        .err_inc(err_inc),
        .ppf(ppf),
        .fwd_scale(fwd_scale),
        .inv_scale(inv_scale),
        .fw_en(fw_en),
        .fw_buf(fw_buf),
        .fw_addr(fw_addr),
        .fw_data(fw_data),
        .fr_en(fr_en),
        .fr_addr(fr_addr),
        .fr_data(fr_data),
        .tw_en(tw_en),
        .tw_table(tw_table),
        .tw_addr(tw_addr),
        .tw_data(tw_data)
    );

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL %0.1f ns: %s", $realtime, message);
        end
    endfunction

    function automatic bit [8:0] bitrev9(bit [8:0] n);
        for (int i = 0; i < 9; i++) begin
            bitrev9[i] = n[8-i];
        end
    endfunction

    function automatic bit [63:0] random64();
        return {$urandom(), $urandom()};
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
            if (data_latch) begin
                clk_data = 1'b1;
            end
            if (cfg_latch) begin
                clk_cfg = 1'b1;
            end
            #(core_half);
            clk_core = 1'b0;
            clk_data = 1'b0;
            clk_cfg = 1'b0;
            data_latch = data_enable;
            cfg_latch = cfg_enable;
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

    // gate enable registers of the sequencer
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            data_enable <= 1'b0;
            cfg_enable <= 1'b0;
        end else begin
            data_enable <= data_cg_req;
            cfg_enable <= cfg_cg_req;
        end
    end

    // stream source
    always @(posedge clk_acq) begin
        if (in_valid && in_ready) begin
            accepted_packet <= tx_queue[0].packet;
            void'(tx_queue.pop_front());
        end
        if (in_valid && !in_ready && driver_enable) begin
            // held until taken
        end else if (driver_enable && tx_queue.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
            in_valid <= 1'b1;
            in_data <= tx_queue[0].data;
            in_last <= tx_queue[0].last;
        end else begin
            in_valid <= 1'b0;
            in_data <= random64();
            in_last <= 1'($urandom_range(0, 1));
        end
    end

    // port register timing
    always @(in_ready) begin
        if ($realtime != acq_edge_time) begin
            fail("in_ready moved between clk_acq edges");
        end
    end

    always @(posedge clk_acq) begin
        if (reset_held) begin
            hold_edges++;
        end
    end

    always @(negedge clk_acq) begin
        if (reset_held && hold_edges >= 3 && in_ready) begin
            fail($sformatf("in_ready high %0d clk_acq edges into a reset", hold_edges));
        end
    end

    // FIFO never overflows
    always @(posedge clk_acq) begin
        if (u_dut.u_fifo.write && !fuzzy && acq_rst_n && !acq_hold
            && 4'(u_dut.u_fifo.write_pointer - u_dut.u_fifo.read_pointer) == 4'd8) begin
            fail("write into a full FIFO");
        end
    end

    // memories
    always @(posedge clk_core) begin
        if (fw_en) begin
            forward[fw_buf][fw_addr] <= fw_data;
        end
        if (fr_reading) begin
            fr_data <= forward[0][fr_address];
        end
        fr_reading <= fr_en;
        fr_address <= fr_addr;
        if (tw_en) begin
            if (tw_table == 2'd3 || (tw_table == 2'd2 && tw_addr > 9'd255) || (tw_table == 2'd1 && tw_addr > 9'd431)) begin
                fail("table write out of range");
            end else begin
                tables[tw_table][tw_addr] <= tw_data;
            end
        end
    end

    // ownership, sampled mid-cycle
    always @(negedge clk_core) begin
        if (core_rst_n) begin
            if (fw_en) begin
                if (cfg_grant) begin
                    if (fw_buf != 1'b0) begin
                        fail("staging write outside forward buffer 0");
                    end
                end else if (buffer_state[fw_buf] != FILLING) begin
                    fail($sformatf("write to forward buffer %0d that the input does not own", fw_buf));
                end
            end
            if (fr_en && !cfg_grant) begin
                fail("staging read without a grant");
            end
            if (tw_en && !cfg_grant) begin
                fail("table write without a grant");
            end
        end
    end

    // sequencer model
    assign fill_buf = next_buffer;
    assign fill_ready = buffer_state[next_buffer] == FREE;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            buffer_state[0] = FREE;
            buffer_state[1] = FREE;
            next_buffer = 1'b0;
            cfg_grant <= 1'b0;
            grant_timer = 0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (buffer_state[b] == HELD) begin
                    if (buffer_timer[b] == 0) begin
                        buffer_state[b] = FREE;
                    end else begin
                        buffer_timer[b]--;
                    end
                end
            end
            if (fill_start) begin
                if (buffer_state[next_buffer] != FREE) begin
                    fail("fill_start without fill_ready");
                end
                if (cfg_grant) begin
                    fail("fill_start during a configuration grant");
                end
                buffer_state[next_buffer] = FILLING;
                next_buffer = ~next_buffer;
                fills_open++;
            end
            if (cfg_done) begin
                cfg_grant <= 1'b0;
            end else if (cfg_req && !cfg_grant && buffer_state[0] == FREE && buffer_state[1] == FREE) begin
                if (grant_timer == 0) begin
                    cfg_grant <= 1'b1;
                    grant_timer = $urandom_range(0, 200);
                end else begin
                    grant_timer--;
                end
            end
            if (cfg_grant && !cfg_req && !cfg_done) begin
                fail("grant held after cfg_req fell");
            end
        end
    end

    // observed events against the expected queue
    function automatic void observe(int kind);
        Expect head;
        events_seen[kind]++;
        if (expected.size() > 0 && expected[0].kind == kind) begin
            head = expected.pop_front();
            checks++;
            if (kind == TRACE_OK) begin
                if (trace_tx != head.tx || trace_rx != head.rx || trace_first != head.first) begin
                    fail($sformatf("trace fields tx %0d rx %0d first %0d, expected %0d %0d %0d",
                                   trace_tx, trace_rx, trace_first, head.tx, head.rx, head.first));
                end
                trace_check = head;
            end
            if (kind == REGISTER) begin
                case (head.address)
                    8'h00: ppf_expected = head.value[7:0];
                    8'h01: fwd_expected = head.value[8:0];
                    8'h02: inv_expected = head.value[8:0];
                    default: ;
                endcase
            end
            if (kind == LOAD) begin
                for (int w = 0; w < head.words.size(); w++) begin
                    tables_expected[head.table_id][w] = head.words[w];
                end
                table_known[head.table_id] = 1'b1;
            end
        end else if (fuzzy && kind == CUT) begin
            checks++;
        end else if (expected.size() == 0) begin
            fail($sformatf("unexpected event %0d", kind));
        end else begin
            fail($sformatf("event %0d, expected %0d", kind, expected[0].kind));
            if (!fuzzy) begin
                void'(expected.pop_front());
            end
        end
    endfunction

    always @(posedge clk_core) begin
        core_cycles++;
        if (fill_start) begin
            fill_started = core_cycles;
        end
        if (trace_done && trace_ok && core_cycles - fill_started < fastest_fill) begin
            fastest_fill = core_cycles - fill_started;
        end
        if (tw_en) begin
            tw_seen = 1'b1;
            table_touched[tw_table] = 1'b1;
        end
        if (u_dut.reg_write && cfg_enable) begin
            reg_seen = 1'b1;
        end
        if (core_rst_n) begin
            if (trace_done) begin
                if (fills_open != 1) begin
                    fail("trace_done without fill_start");
                end
                fills_open = 0;
                if (trace_ok) begin
                    if (err_inc) begin
                        fail("err_inc with a good trace");
                    end
                    trace_check_buffer = int'(!next_buffer);
                    trace_check = null;
                    observe(TRACE_OK);
                    trace_check_pending = trace_check != null;
                    buffer_state[~next_buffer] = HELD;
                    buffer_timer[~next_buffer] = $urandom_range(0, 1500);
                end else begin
                    observe(err_inc ? TRACE_BAD : CUT);
                    buffer_state[~next_buffer] = FREE;
                end
            end else if (cfg_done) begin
                if (err_inc) begin
                    if (tw_seen) begin
                        fail("table written by a dropped load");
                    end
                    observe(LOAD_BAD);
                end else if (tw_seen) begin
                    observe(LOAD);
                end else if (reg_seen) begin
                    observe(REGISTER);
                end else begin
                    observe(CUT);
                end
                tw_seen = 1'b0;
                reg_seen = 1'b0;
                for (int t = 0; t < 3; t++) begin
                    table_touched[t] = 1'b0;
                end
                table_check_pending = 1'b1;
            end else if (err_inc) begin
                observe(ERROR);
            end
            if (cfg_req && cfg_done) begin
                fail("cfg_req high with cfg_done");
            end
        end
    end

    always @(negedge clk_core) begin
        if (trace_check_pending) begin
            trace_check_pending = 1'b0;
            for (int n = 0; n < 512; n++) begin
                if (forward[trace_check_buffer][bitrev9(9'(n))] != {16'h0000, trace_check.samples[n]}) begin
                    fail($sformatf("buffer %0d sample %0d is %h, expected %h", trace_check_buffer, n,
                                   forward[trace_check_buffer][bitrev9(9'(n))], trace_check.samples[n]));
                    break;
                end
            end
        end
        if (table_check_pending) begin
            table_check_pending = 1'b0;
            for (int t = 0; t < 3; t++) begin
                if (table_known[t]) begin
                    for (int w = 0; w < 512; w++) begin
                        if (tables[t][w] != tables_expected[t][w]) begin
                            fail($sformatf("table %0d word %0d is %h, expected %h", t, w, tables[t][w],
                                           tables_expected[t][w]));
                            break;
                        end
                    end
                end
            end
        end
        if ($realtime > 2.0 && !cfg_req && !cfg_done && !cfg_enable) begin
            if (ppf != ppf_expected || fwd_scale != fwd_expected || inv_scale != inv_expected) begin
                fail($sformatf("registers %0d %h %h, expected %0d %h %h", ppf, fwd_scale, inv_scale,
                               ppf_expected, fwd_expected, inv_expected));
            end
        end
    end

    // packets
    task automatic push_packet(bit [63:0] beats[$], bit lasts[$], Expect e);
        while (fuzzy || tx_queue.size() >= 24) begin
            @(posedge clk_acq);
        end
        if (e != null) begin
            if (e.kind >= 0) begin
                expected.push_back(e);
            end
        end
        for (int i = 0; i < beats.size(); i++) begin
            beat_t beat;
            beat.data = beats[i];
            beat.last = lasts[i];
            beat.packet = next_packet;
            tx_queue.push_back(beat);
        end
        next_packet++;
    endtask

    // one packet of each kind, faults drawn at random
    task automatic send(int kind_choice);
        bit [63:0] beats[$];
        bit lasts[$];
        Expect e;
        int length;
        int data_beats;
        int fault;
        bit [7:0] header_type;

        e = new;
        fault = 0;
        case (kind_choice)
            0: begin
                fault = ($urandom_range(0, 4) == 0) ? 2 : 0;
                beats.push_back({8'h00, 56'(random64())});
                data_beats = (fault == 2) ? $urandom_range(1, 4) : 0;
                for (int i = 0; i < data_beats; i++) begin
                    beats.push_back(random64());
                end
                e.kind = (fault == 2) ? ERROR : -1;
            end

            1: begin
                int f;
                f = $urandom_range(0, 9);
                fault = (f == 0) ? 1 : (f == 1) ? 2 : 0;
                e.tx = 4'($urandom());
                e.rx = 4'($urandom());
                e.first = 1'($urandom());
                beats.push_back({8'h01, 47'(random64()), e.first, e.rx, e.tx});
                data_beats = (fault == 1) ? $urandom_range(0, 127) : (fault == 2) ? 128 + $urandom_range(1, 3) : 128;
                for (int b = 0; b < data_beats; b++) begin
                    bit [63:0] d;
                    d = random64();
                    for (int i = 0; i < 4 && b < 128; i++) begin
                        e.samples[4 * b + i] = d[16 * i +: 16];
                    end
                    beats.push_back(d);
                end
                e.kind = (fault == 0) ? TRACE_OK : TRACE_BAD;
            end

            2: begin
                fault = ($urandom_range(0, 4) == 0) ? 2 : 0;
                e.address = ($urandom_range(0, 3) == 0) ? 8'($urandom()) : 8'($urandom_range(0, 2));
                e.value = $urandom();
                beats.push_back({8'h02, 8'($urandom()), e.address, 8'($urandom()), e.value});
                data_beats = (fault == 2) ? $urandom_range(1, 3) : 0;
                for (int i = 0; i < data_beats; i++) begin
                    beats.push_back(random64());
                end
                e.kind = (fault == 2) ? ERROR : REGISTER;
            end

            3: begin
                int f;
                int n;
                f = $urandom_range(0, 5);
                fault = (f == 0) ? 1 : (f == 1) ? 2 : 0;
                e.table_id = $urandom_range(0, 2);
                n = (e.table_id == 0) ? 256 : (e.table_id == 1) ? 216 : 128;
                beats.push_back({8'h03, 54'(random64()), 2'(e.table_id)});
                data_beats = (fault == 1) ? $urandom_range(0, n - 1) : (fault == 2) ? n + $urandom_range(1, 3) : n;
                for (int b = 0; b < data_beats; b++) begin
                    bit [63:0] d;
                    d = random64();
                    if (b < n) begin
                        e.words.push_back(d[31:0]);
                        e.words.push_back(d[63:32]);
                    end
                    beats.push_back(d);
                end
                e.kind = (fault == 0) ? LOAD : (data_beats == 0) ? ERROR : LOAD_BAD;
            end

            default: begin
                if ($urandom_range(0, 3) == 0) begin
                    beats.push_back({8'h03, 54'(random64()), 2'd3});
                end else begin
                    header_type = 8'($urandom_range(4, 255));
                    beats.push_back({header_type, 56'(random64())});
                end
                data_beats = $urandom_range(0, 5);
                for (int i = 0; i < data_beats; i++) begin
                    beats.push_back(random64());
                end
                e.kind = ERROR;
            end
        endcase

        length = beats.size();
        for (int i = 0; i < length; i++) begin
            lasts.push_back(i == length - 1);
        end
        push_packet(beats, lasts, e);
    endtask

    task automatic send_null();
        bit [63:0] beats[$];
        bit lasts[$];
        beats.push_back({8'h00, 56'(random64())});
        lasts.push_back(1'b1);
        tx_queue.push_back('{last: 1'b1, data: beats[0], packet: next_packet});
        next_packet++;
    endtask

    task automatic send_random();
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 12) begin
            send(0);
        end else if (pick < 52) begin
            send(1);
        end else if (pick < 70) begin
            send(2);
        end else if (pick < 82) begin
            send(3);
        end else begin
            send(4);
        end
    endtask

    task automatic wait_quiet();
        // everything accepted has been handled
        int idle_cycles;
        idle_cycles = 0;
        while (idle_cycles < 100) begin
            @(posedge clk_core);
            if (tx_queue.size() == 0 && !u_dut.head_valid && !u_dut.fifo_valid && !cfg_req
                && fills_open == 0 && !in_valid) begin
                idle_cycles++;
            end else begin
                idle_cycles = 0;
            end
        end
    endtask

    // reset at a random moment (kind 0 core, 1 stream side, 2 both)
    task automatic reset_in_traffic(int kind);
        realtime released;
        realtime limit;
        int edges;
        beat_t rest[$];

        reset_pending = 1'b1;
        #($urandom_range(0, 40000) * 1ns);
        #($urandom_range(0, 25000) * 1ps);
        fuzzy = 1'b1;
        hold_edges = 0;
        reset_held = 1'b1;
        if (kind != 1) begin
            rst_core_n = 1'b0;
        end
        if (kind != 0) begin
            rst_acq_n = 1'b0;
        end
        if (verbose) begin
            $display("%0.1f ns: reset %0d asserted", $realtime, kind);
        end
        if (kind != 1) begin
            tw_seen = 1'b0;
            reg_seen = 1'b0;
            ppf_expected = 8'd136;
            fwd_expected = 9'h1FF;
            inv_expected = 9'h000;
            fills_open = 0;
            for (int t = 0; t < 3; t++) begin
                if (table_touched[t]) begin
                    table_known[t] = 1'b0;
                end
            end
        end
        edges = $urandom_range(0, 4);
        repeat (edges) @(posedge clk_acq);
        driver_enable = 1'b0;
        #($urandom_range(400, 700) * 1ns);
        rst_core_n = 1'b1;
        if (kind == 2) begin
            #($urandom_range(0, 200) * 1ns);
        end
        rst_acq_n = 1'b1;
        released = $realtime;
        reset_held = 1'b0;
        limit = 8 * 25.0 + 8 * (rate == 0 ? 12.12 : 40.0) + (rate == 2 ? 150.0 : 0.0) + 1.0;
        wait (in_ready == 1'b1);
        if ($realtime - released > limit) begin
            fail($sformatf("in_ready rose %0.1f ns after the release", $realtime - released));
        end

        // keep what is left of the packet that was cut, drop the packets after it
        while (tx_queue.size() > 0) begin
            beat_t beat;
            beat = tx_queue.pop_front();
            if (beat.packet == accepted_packet) begin
                rest.push_back(beat);
            end
        end
        wait_quiet();
        expected.delete();
        fuzzy = 1'b0;
        foreach (rest[i]) begin
            tx_queue.push_back(rest[i]);
        end
        driver_enable = 1'b1;
        send_null();
        reset_pending = 1'b0;
    endtask

    initial begin
        int resets_done;
        void'($value$plusargs("packets=%d", packets));
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("rate=%d", rate));
        verbose = $test$plusargs("verbose");
        core_half = (rate == 1) ? 20.0 : 6.06;
        ppf_expected = 8'd136;
        fwd_expected = 9'h1FF;
        inv_expected = 9'h000;
        for (int t = 0; t < 3; t++) begin
            for (int w = 0; w < 512; w++) begin
                tables[t][w] = $urandom();
                tables_expected[t][w] = tables[t][w];
            end
            table_known[t] = 1'b1;
        end

        // power-on: both resets, then the rest of a packet that was cut
        #1ns;
        rst_core_n = 1'b0;
        rst_acq_n = 1'b0;
        #500ns;
        rst_acq_n = 1'b1;
        #100ns;
        rst_core_n = 1'b1;
        begin
            bit [63:0] beats[$];
            bit lasts[$];
            beats.push_back({8'h02, 8'h00, 8'h00, 8'h00, 32'd5});
            lasts.push_back(1'b0);
            beats.push_back({8'h02, 8'h00, 8'h01, 8'h00, 32'd0});
            lasts.push_back(1'b1);
            push_packet(beats, lasts, null);
        end

        resets_done = 0;
        for (int p = 0; p < packets; p++) begin
            valid_percent = ((p / 20) % 3 == 0) ? 100 : ((p / 20) % 3 == 1) ? 60 : 15;
            send_random();
            if (resets > 0 && p % (packets / (resets + 1)) == packets / (resets + 1) - 1 && resets_done < resets) begin
                while (reset_pending) begin
                    @(posedge clk_core);
                end
                reset_pending = 1'b1;
                fork
                    reset_in_traffic(resets_done % 3);
                join_none
                resets_done++;
            end
        end
        while (reset_pending) begin
            @(posedge clk_core);
        end
        wait_quiet();
        if (expected.size() != 0) begin
            fail($sformatf("%0d expected events never seen", expected.size()));
        end
        $display("events: trace %0d, dropped trace %0d, register %0d, load %0d, dropped load %0d, error %0d, cut %0d",
                 events_seen[TRACE_OK], events_seen[TRACE_BAD], events_seen[REGISTER], events_seen[LOAD],
                 events_seen[LOAD_BAD], events_seen[ERROR], events_seen[CUT]);
        $display("fastest trace fill: %0d clk_core cycles from fill_start to trace_done", fastest_fill);
        if (rate == 0 && fastest_fill > 520) begin
            fail("no trace was filled in 520 cycles");
        end
        if (errors == 0) begin
            $display("PASS input_unit rate %0d: %0d packets, %0d resets, %0d checks", rate, packets, resets_done, checks);
        end else begin
            $display("FAIL input_unit rate %0d: %0d errors", rate, errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        fail("time-out");
        $display("FAIL input_unit: time-out");
        $finish;
    end

endmodule
