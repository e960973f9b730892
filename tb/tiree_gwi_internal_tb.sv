`timescale 1ns/1ps

module tiree_gwi_internal_tb;

    localparam real SETTLE = 0.001;

    tiree_gwi_tb bench ();

    // the checks start with the first core reset, because the design starts in an arbitrary state
    bit started = 1'b0;

    always @(negedge bench.rst_core_n)
        started = 1'b1;

    // how often each check found its condition
    int capture_checks = 0;
    int reset_checks = 0;
    int resets_with_read_flag = 0;
    int readout_position_checks = 0;
    int config_ends = 0;
    int flushed_write_offers = 0;
    int flushed_readouts = 0;
    int warp_starts = 0;
    int test_clock_checks = 0;
    int test_copy_checks = 0;
    int config_gate_cycles = 0;
    int unit_gate_closes = 0;

    // memory read capture and read flags
    // p0_rdata and p1_rdata hold the word of the last read until the next read, and the read and
    // write flags are clear while the core reset is held
    `define MEMORY_CHECKS(INSTANCE) \
        logic [31:0] INSTANCE``_port0_word; \
        logic [31:0] INSTANCE``_port1_word; \
        bit INSTANCE``_port0_known = 1'b0; \
        bit INSTANCE``_port1_known = 1'b0; \
        bit INSTANCE``_read_flag_seen = 1'b0; \
        always @(posedge bench.dut.INSTANCE.clk) begin \
            if (bench.dut.INSTANCE.p0_reading) begin \
                INSTANCE``_port0_word <= bench.dut.INSTANCE.dout0; \
                INSTANCE``_port0_known <= started; \
            end \
            if (bench.dut.INSTANCE.p1_reading) begin \
                INSTANCE``_port1_word <= bench.dut.INSTANCE.dout1; \
                INSTANCE``_port1_known <= started; \
            end \
        end \
        always @(negedge bench.dut.INSTANCE.clk) begin \
            capture_checks++; \
            if (INSTANCE``_port0_known && bench.dut.INSTANCE.p0_rdata !== INSTANCE``_port0_word) \
                bench.fail($sformatf("%s port 0 read data %h, last word read %h", `"INSTANCE`", \
                                     bench.dut.INSTANCE.p0_rdata, INSTANCE``_port0_word)); \
            if (INSTANCE``_port1_known && bench.dut.INSTANCE.p1_rdata !== INSTANCE``_port1_word) \
                bench.fail($sformatf("%s port 1 read data %h, last word read %h", `"INSTANCE`", \
                                     bench.dut.INSTANCE.p1_rdata, INSTANCE``_port1_word)); \
            INSTANCE``_read_flag_seen = bench.dut.INSTANCE.p0_reading === 1'b1; \
        end \
        always @(negedge bench.dut.INSTANCE.rst_n) begin \
            if (INSTANCE``_read_flag_seen) \
                resets_with_read_flag++; \
            #(SETTLE); \
            reset_checks++; \
            if (started && bench.dut.INSTANCE.rst_n === 1'b0 && ({bench.dut.INSTANCE.p0_reading, \
                bench.dut.INSTANCE.p0_writing, bench.dut.INSTANCE.p1_reading} !== 3'b000)) \
                bench.fail($sformatf("%s read and write flags %b with the core reset held", `"INSTANCE`", \
                                     {bench.dut.INSTANCE.p0_reading, bench.dut.INSTANCE.p0_writing, \
                                      bench.dut.INSTANCE.p1_reading})); \
        end

    `MEMORY_CHECKS(u_fwd_buf0)
    `MEMORY_CHECKS(u_fwd_buf1)
    `MEMORY_CHECKS(u_disp_table)
    `MEMORY_CHECKS(u_inv_buf0)
    `MEMORY_CHECKS(u_inv_buf1)
    `MEMORY_CHECKS(u_path_table)
    `MEMORY_CHECKS(u_image0)
    `MEMORY_CHECKS(u_image1)
    `MEMORY_CHECKS(u_image2)
    `MEMORY_CHECKS(u_twiddle)

    `undef MEMORY_CHECKS

    // readout position at the delay-and-sum
    // a first pair trails the readout by the one cycle of transport and no more
    logic [10:0] readout_count_late = 11'd0;
    logic readout_active_late = 1'b0;

    always @(posedge bench.dut.u_das.clk or negedge bench.dut.u_das.rst_n) begin
        if (!bench.dut.u_das.rst_n) begin
            readout_count_late <= 11'd0;
            readout_active_late <= 1'b0;
        end else begin
            readout_count_late <= bench.dut.u_das.readout_count;
            readout_active_late <= bench.dut.u_das.readout_active;
        end
    end

    always @(negedge bench.dut.u_das.clk) begin
        if (bench.dut.u_das.busy === 1'b1 && bench.dut.u_das.first_pair === 1'b1 && readout_active_late)
            readout_position_checks++;
        if (started && bench.dut.u_das.rst_n === 1'b1 &&
            {bench.dut.u_das.readout_seen, bench.dut.u_das.readout_seen_count} !==
            {readout_active_late, readout_count_late})
            bench.fail($sformatf("delay-and-sum sees readout %b at %0d, the readout was %b at %0d",
                                 bench.dut.u_das.readout_seen, bench.dut.u_das.readout_seen_count,
                                 readout_active_late, readout_count_late));
    end

    // configuration request
    // the request stays up from the header until the packet is applied, dropped or flushed, which
    // for a table load includes the copy, and falls in the cycle that reports the end
    logic config_request_before = 1'b0;

    always @(posedge bench.dut.u_input.u_parser.clk) begin
        config_request_before <= bench.dut.u_input.u_parser.cfg_req;
    end

    always @(negedge bench.dut.u_input.u_parser.clk) begin
        if (bench.dut.u_input.u_parser.cfg_done === 1'b1)
            config_ends++;
        if (started && bench.dut.u_input.u_parser.rst_n === 1'b1 &&
            (config_request_before === 1'b1 && bench.dut.u_input.u_parser.cfg_req === 1'b0) !==
            (bench.dut.u_input.u_parser.cfg_done === 1'b1)) begin
            if (bench.dut.u_input.u_parser.cfg_done === 1'b1)
                bench.fail("configuration request still up in the cycle that ends the packet");
            else
                bench.fail("configuration request withdrawn while the packet is still held");
        end
    end

    // clock-crossing FIFO writes
    `define FLUSHED_WRITE_CHECK(FIFO) \
        always @(posedge bench.dut.FIFO.wr_clk) begin \
            logic [64:0] stored [8]; \
            bit offered; \
            offered = started && bench.dut.FIFO.wr_flush === 1'b1 && bench.dut.FIFO.wr_en === 1'b1; \
            for (int slot = 0; slot < 8; slot++) \
                stored[slot] = 65'(bench.dut.FIFO.storage[slot]); \
            if (offered) begin \
                flushed_write_offers++; \
                #(SETTLE); \
                for (int slot = 0; slot < 8; slot++) \
                    if (65'(bench.dut.FIFO.storage[slot]) !== stored[slot]) \
                        bench.fail($sformatf("%s slot %0d written while its write side is flushed", \
                                             `"FIFO`", slot)); \
            end \
        end

    `FLUSHED_WRITE_CHECK(u_input.u_fifo)
    `FLUSHED_WRITE_CHECK(u_output.u_fifo)

    `undef FLUSHED_WRITE_CHECK

    // image readout against the stream flush
    always @(negedge bench.dut.u_output.u_readout.clk_core_free) begin
        if (started && bench.dut.u_output.u_readout.flush === 1'b1 &&
            bench.dut.u_output.u_readout.readout_active === 1'b1) begin
            flushed_readouts++;
            if (bench.dut.u_output.u_readout.active !== 1'b0)
                bench.fail("image readout still reads while the stream is flushed");
        end
    end

    // warp start
    // the sequencer starts the warp only once its previous pass is done
    always @(negedge bench.dut.u_warp.clk) begin
        if (started && bench.dut.u_warp.start === 1'b1) begin
            warp_starts++;
            if (bench.dut.u_warp.busy !== 1'b0 || bench.dut.u_warp.done !== 1'b0)
                bench.fail("warp started while busy");
        end
    end

    // unit gates after done
    // a unit's gate shuts in the cycle after the unit reports done, unless the sequencer starts it
    // again in the cycle of the done
    `define UNIT_GATE_CHECK(NAME, GO, DONE, ENABLE) \
        bit NAME``_closing = 1'b0; \
        always @(posedge bench.dut.u_sequencer.clk) begin \
            NAME``_closing <= bench.dut.u_sequencer.rst_n === 1'b1 && bench.dut.u_sequencer.DONE === 1'b1 && \
                              bench.dut.u_sequencer.GO !== 1'b1; \
        end \
        always @(negedge bench.dut.u_sequencer.clk) begin \
            if (started && bench.dut.u_sequencer.rst_n === 1'b1 && NAME``_closing) begin \
                unit_gate_closes++; \
                if (bench.dut.u_sequencer.ENABLE !== 1'b0) \
                    bench.fail($sformatf("%s gate still open in the cycle after done", `"NAME`")); \
            end \
        end

    `UNIT_GATE_CHECK(forward_fft, fwd_fft_go, fft_fwd_done, cg_fft_fwd_en)
    `UNIT_GATE_CHECK(inverse_fft, inv_fft_go, fft_inv_done, cg_fft_inv_en)
    `UNIT_GATE_CHECK(warp, warp_go, warp_done, cg_warp_en)
    `UNIT_GATE_CHECK(delay_and_sum, das_go, das_done, cg_das_en)

    `undef UNIT_GATE_CHECK

    // configuration gate
    // the configuration registers load only on a register write, so their gate is open only in the
    // cycle that applies one and the cycle after, apart from the cycle after a reset or a flush
    bit register_write_before = 1'b0;
    bit config_gate_excused = 1'b1;

    always @(posedge bench.dut.u_sequencer.clk) begin
        register_write_before <= bench.dut.u_input.reg_write === 1'b1;
        config_gate_excused <= bench.dut.u_sequencer.rst_n !== 1'b1 || bench.dut.u_input.u_parser.flush !== 1'b0;
    end

    always @(negedge bench.dut.u_sequencer.clk) begin
        if (started && bench.dut.u_sequencer.rst_n === 1'b1 && bench.dut.u_sequencer.cg_config_en !== 1'b0 &&
            !config_gate_excused) begin
            config_gate_cycles++;
            if (bench.dut.u_input.reg_write !== 1'b1 && !register_write_before)
                bench.fail("configuration gate open with no register write");
        end
    end

    // test clock multiplexers
    // with test_mode high both multiplexers pass scan_clk, which the runs show only before the
    // first reset, with scan_clk low
    initial begin
        #(SETTLE);
        while (bench.test_mode === 1'b1) begin
            test_clock_checks++;
            if (bench.dut.u_clocks.clk_core !== bench.scan_clk || bench.dut.u_clocks.clk_acq_int !== bench.scan_clk)
                bench.fail($sformatf("test clocks %b and %b with test_mode high and scan_clk %b",
                                     bench.dut.u_clocks.clk_core, bench.dut.u_clocks.clk_acq_int, bench.scan_clk));
            @(bench.test_mode or bench.scan_clk or bench.dut.u_clocks.clk_core or bench.dut.u_clocks.clk_acq_int);
            #(SETTLE);
        end
    end

    // test mode on a copy of the clock block
    // The copy runs for 1 us with test_mode high, every clock toggling and the reset pins held
    // for the first half, because the design itself never sees scan_clk rise in test mode.
    logic copy_clk_hi = 1'b0;
    logic copy_clk_lo = 1'b0;
    logic copy_clk_acq = 1'b0;
    logic copy_scan_clk = 1'b0;
    logic copy_rst_n = 1'b0;
    logic copy_test_mode = 1'b1;
    logic copy_clk_core;
    logic copy_clk_acq_int;
    logic copy_core_rst_n;
    logic copy_acq_rst_n;

    clocks u_copy_clocks (
        .clk_hi(copy_clk_hi),
        .clk_lo(copy_clk_lo),
        .clk_acq(copy_clk_acq),
        .scan_clk(copy_scan_clk),
        .rate_sel(1'b1),
        .rst_core_n(copy_rst_n),
        .rst_acq_n(copy_rst_n),
        .test_mode(copy_test_mode),
        .clk_core(copy_clk_core),
        .clk_acq_int(copy_clk_acq_int),
        .core_rst_n(copy_core_rst_n),
        .acq_rst_n(copy_acq_rst_n),
        .core_flush(),
        .acq_hold()
    );

    initial begin
        fork
            repeat (166) #6.06 copy_clk_hi = ~copy_clk_hi;
            repeat (50) #20.0 copy_clk_lo = ~copy_clk_lo;
            repeat (80) #12.5 copy_clk_acq = ~copy_clk_acq;
            begin
                #3.1;
                repeat (39) #25.0 copy_scan_clk = ~copy_scan_clk;
            end
            #500.0 copy_rst_n = 1'b1;
        join
        #(SETTLE);
        copy_test_mode = 1'b0;
    end

    always @(copy_clk_hi or copy_clk_lo or copy_clk_acq or copy_scan_clk or copy_rst_n or copy_clk_core or
             copy_clk_acq_int or copy_core_rst_n or copy_acq_rst_n) begin
        #(SETTLE);
        if (copy_test_mode === 1'b1) begin
            test_copy_checks++;
            if (copy_clk_core !== copy_scan_clk || copy_clk_acq_int !== copy_scan_clk)
                bench.fail($sformatf("clock block copy gives test clocks %b and %b with scan_clk %b",
                                     copy_clk_core, copy_clk_acq_int, copy_scan_clk));
            if (copy_core_rst_n !== 1'b1 || copy_acq_rst_n !== 1'b1)
                bench.fail($sformatf("clock block copy gives resets %b and %b in test mode",
                                     copy_core_rst_n, copy_acq_rst_n));
        end
    end

    final begin
        $display("internal checks: %0d capture, %0d reset (%0d with a read flag set), %0d readout position",
                 capture_checks, reset_checks, resets_with_read_flag, readout_position_checks);
        $display("internal checks: %0d configuration ends, %0d flushed write offers, %0d flushed readouts",
                 config_ends, flushed_write_offers, flushed_readouts);
        $display("internal checks: %0d warp starts, %0d unit gate closes, %0d configuration gate cycles",
                 warp_starts, unit_gate_closes, config_gate_cycles);
        $display("internal checks: %0d test clock samples, %0d test clock samples of the copy",
                 test_clock_checks, test_copy_checks);
    end

endmodule
