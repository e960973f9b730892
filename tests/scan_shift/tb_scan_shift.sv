`timescale 1ns/1ps

module tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 65536;
    localparam real HI_PERIOD = 12.12;
    localparam real LO_PERIOD = 40.0;
    localparam real ACQ_PERIOD = 25.0;
    localparam real SCAN_PERIOD = 50.0;
    localparam real STEP_DELAY = 12.5;
    localparam int MARGIN = 64;
    localparam int ALTERNATING_BITS = 64;
    localparam int WALKING_BITS = 64;

    logic clk_hi = 1'b0;
    logic clk_lo = 1'b0;
    logic clk_acq = 1'b0;
    logic scan_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire in_ready;
    wire out_valid;
    wire [31:0] out_data;
    wire out_last;
    wire [CHAINS-1:0] scan_out;

    // Both resets are held released, because the first stages of the reset synchronizers are
    // on the chains and take their clear straight from the pins.
    tiree_gwi dut (
        .clk_hi     (clk_hi),
        .clk_lo     (clk_lo),
        .clk_acq    (clk_acq),
        .scan_clk   (scan_clk),
        .rate_sel   (1'b0),
        .rst_core_n (1'b1),
        .rst_acq_n  (1'b1),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_data    (64'd0),
        .in_last    (1'b0),
        .out_valid  (out_valid),
        .out_ready  (1'b0),
        .out_data   (out_data),
        .out_last   (out_last),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Q of every chain register, with its chain and its position in the stitched layout
    scan_registers registers ();

    // clocks
    initial forever #(HI_PERIOD / 2.0) clk_hi = ~clk_hi;
    initial forever #(LO_PERIOD / 2.0) clk_lo = ~clk_lo;
    initial forever #(ACQ_PERIOD / 2.0) clk_acq = ~clk_acq;
    initial begin
        #(SCAN_PERIOD / 2.0);
        forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end

    int expected_length [CHAINS];
    int measured_length [CHAINS];
    logic [CHAINS-1:0] driven [MAX_CYCLES];
    logic [CHAINS-1:0] observed [MAX_CYCLES];
    int longest = 0;
    int marker_cycle;
    int total_cycles;
    int unsigned seed = 1;
    int error_count = 0;
    int marker_seen [];
    int register_mismatches [];
    int register_first_bad [];
    logic register_first_value [];

    task automatic fail(input string message);
        error_count++;
        if (error_count <= 32)
            $display("ERROR: %s", message);
    endtask

    function automatic int unsigned xorshift(input int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // stimulus: flush with zeros, a marker, then alternating, walking-one and random sections,
    // then zeros until the longest chain has emptied
    task automatic build_patterns();
        int unsigned state [CHAINS];
        int cycle;
        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = 32'h9e37_79b9 * (seed * CHAINS + chain + 1);
        marker_cycle = longest + MARGIN;
        total_cycles = marker_cycle + 1 + ALTERNATING_BITS + WALKING_BITS + longest + longest + 2 * MARGIN;
        if (total_cycles > MAX_CYCLES)
            return;
        for (cycle = 0; cycle < total_cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int offset;
                offset = cycle - marker_cycle - 1;
                if (cycle < marker_cycle) begin
                    driven[cycle][chain] = 1'b0;
                end else if (cycle == marker_cycle) begin
                    driven[cycle][chain] = 1'b1;
                end else if (offset < ALTERNATING_BITS) begin
                    driven[cycle][chain] = offset[0];
                end else if (offset < ALTERNATING_BITS + WALKING_BITS) begin
                    driven[cycle][chain] = (offset % CHAINS) == chain;
                end else if (offset < ALTERNATING_BITS + WALKING_BITS + longest + MARGIN) begin
                    state[chain] = xorshift(state[chain]);
                    driven[cycle][chain] = state[chain][7];
                end else begin
                    driven[cycle][chain] = 1'b0;
                end
            end
        end
    endtask

    // The register at position p of a chain holds the bit applied p cycles earlier. Its first
    // p cycles hold its start value, and the marker arrives in cycle marker_cycle + p.
    task automatic probe(input int cycle);
        for (int index = 0; index < registers.COUNT; index++) begin
            int chain;
            int position;
            logic value;
            chain = registers.chain[index];
            position = registers.position[index];
            value = registers.q[index];
            if (marker_seen[index] < 0 && cycle >= marker_cycle && value === 1'b1)
                marker_seen[index] = cycle;
            if (cycle >= position && value !== driven[cycle - position][chain]) begin
                if (register_mismatches[index] == 0) begin
                    register_first_bad[index] = cycle;
                    register_first_value[index] = value;
                end
                register_mismatches[index]++;
            end
        end
    endtask

    // The outputs and registers are read and the next bit applied a quarter period after each
    // rising edge, clear of both edges of scan_clk.
    task automatic shift();
        marker_seen = new[registers.COUNT];
        register_mismatches = new[registers.COUNT];
        register_first_bad = new[registers.COUNT];
        register_first_value = new[registers.COUNT];
        foreach (marker_seen[index]) begin
            marker_seen[index] = -1;
            register_mismatches[index] = 0;
            register_first_bad[index] = -1;
        end
        @(posedge scan_clk);
        #(STEP_DELAY);
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            observed[cycle] = scan_out;
            probe(cycle);
            scan_in = driven[cycle];
            @(posedge scan_clk);
            #(STEP_DELAY);
        end
    endtask

    // A chain of n rising-edge registers returns the bit applied in cycle k in cycle k + n. Its
    // length is taken from the marker and every later bit is then compared at that delay.
    task automatic check_chain(input int chain);
        int found;
        int mismatches;
        int unknowns;
        int first_bad;
        found = -1;
        for (int cycle = marker_cycle; cycle < total_cycles && found < 0; cycle++) begin
            if (observed[cycle][chain] === 1'b1)
                found = cycle;
        end
        if (found < 0) begin
            unknowns = 0;
            for (int cycle = marker_cycle; cycle < total_cycles; cycle++)
                unknowns += $isunknown(observed[cycle][chain]);
            measured_length[chain] = -1;
            fail($sformatf("chain %0d: the marker never reached scan_out[%0d] in %0d cycles (%0d of them unknown)",
                           chain, chain, total_cycles - marker_cycle, unknowns));
            return;
        end
        measured_length[chain] = found - marker_cycle;
        if (measured_length[chain] != expected_length[chain])
            fail($sformatf("chain %0d: %0d cycles from scan_in to scan_out, the layout reports %0d registers",
                           chain, measured_length[chain], expected_length[chain]));

        mismatches = 0;
        unknowns = 0;
        first_bad = -1;
        for (int cycle = measured_length[chain]; cycle < total_cycles; cycle++) begin
            if (observed[cycle][chain] !== driven[cycle - measured_length[chain]][chain]) begin
                mismatches++;
                if ($isunknown(observed[cycle][chain]))
                    unknowns++;
                if (first_bad < 0)
                    first_bad = cycle;
            end
        end
        if (mismatches > 0)
            fail($sformatf("chain %0d: %0d of %0d bits differ (%0d unknown), first in cycle %0d: got %b, applied %b",
                           chain, mismatches, total_cycles - measured_length[chain], unknowns, first_bad,
                           observed[first_bad][chain], driven[first_bad - measured_length[chain]][chain]));
        $display("FIGURE chain %0d length %0d expected %0d bits_compared %0d mismatches %0d",
                 chain, measured_length[chain], expected_length[chain],
                 total_cycles - measured_length[chain], mismatches);
    endtask

    // order: every register against its position in the stitched layout
    task automatic check_order(input int chain);
        int count;
        int misplaced;
        count = 0;
        misplaced = 0;
        for (int index = 0; index < registers.COUNT; index++) begin
            int position;
            int first_bad;
            if (registers.chain[index] != chain)
                continue;
            count++;
            if (register_mismatches[index] == 0)
                continue;
            misplaced++;
            position = registers.position[index];
            first_bad = register_first_bad[index];
            if (marker_seen[index] < 0)
                fail($sformatf("chain %0d: register %s, position %0d of %0d in the stitched layout, never took the marker (%0d bits differ)",
                               chain, registers.name[index], position, expected_length[chain],
                               register_mismatches[index]));
            else if (marker_seen[index] - marker_cycle != position)
                fail($sformatf("chain %0d: register %s took the marker %0d cycles after scan_in, the stitched layout puts it at position %0d (%0d bits differ)",
                               chain, registers.name[index], marker_seen[index] - marker_cycle, position,
                               register_mismatches[index]));
            else
                fail($sformatf("chain %0d: register %s, position %0d: %0d bits differ, first in cycle %0d: got %b, applied %b",
                               chain, registers.name[index], position, register_mismatches[index], first_bad,
                               register_first_value[index], driven[first_bad - position][chain]));
        end
        if (count != expected_length[chain])
            fail($sformatf("chain %0d: %0d registers probed, the layout reports %0d", chain, count, expected_length[chain]));
        $display("FIGURE order chain %0d registers %0d misplaced %0d", chain, count, misplaced);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
                fail($sformatf("no +length%0d given", chain));
                expected_length[chain] = 0;
            end else if (expected_length[chain] < 1) begin
                fail($sformatf("+length%0d=%0d is no chain length", chain, expected_length[chain]));
            end
            if (expected_length[chain] > longest)
                longest = expected_length[chain];
        end

        if (error_count == 0) begin
            build_patterns();
            if (total_cycles > MAX_CYCLES)
                fail($sformatf("%0d cycles needed, the testbench holds %0d", total_cycles, MAX_CYCLES));
        end
        if (error_count == 0) begin
            shift();
            for (int chain = 0; chain < CHAINS; chain++)
                check_chain(chain);
            for (int chain = 0; chain < CHAINS; chain++)
                check_order(chain);
            $display("FIGURE shift_cycles %0d", total_cycles);
        end

        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
            $error("tb_scan_shift failed");
        end
        $finish;
    end

endmodule
