`timescale 1ns/1ps

module activity_dump;

    string file_name;
    real from_ns;
    real to_ns;

    initial begin
        if ($value$plusargs("activity_vcd=%s", file_name)) begin
            if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
                || to_ns <= from_ns) begin
                $display("ERROR activity window is missing or empty");
                $finish;
            end
            #(from_ns);
            $dumpfile(file_name);
            // level 2 holds the nets of the design and the pins of its cells, which is what the
            // power analysis annotates
            $dumpvars(2, tiree_gwi_tb.dut);
            #(to_ns - from_ns);
            $dumpoff;
            $display("FIGURE activity_from_ns %0d", int'(from_ns));
            $display("FIGURE activity_to_ns %0d", int'(to_ns));
        end
    end

endmodule
