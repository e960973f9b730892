`timescale 1ns/1ps

// The activity of every level of the RTL over the window of a power run, from which
// scripts/register_edges.py counts the clock edges and value changes of each register.
module rtl_activity_dump;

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
            $dumpvars(0, tiree_gwi_tb.dut);
            #(to_ns - from_ns);
            $dumpoff;
            $display("FIGURE activity_from_ns %0d", int'(from_ns));
            $display("FIGURE activity_to_ns %0d", int'(to_ns));
        end
    end

endmodule
