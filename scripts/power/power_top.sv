// Activity dump of one workload window around the unchanged testbench
`timescale 1ns/1ps

module power_top;

    zeballos_cwe_tb bench ();

    // Window from plusargs, in ns of simulated time
    initial begin : window
        automatic string dump_file = "";
        automatic real from_ns = 0.0;
        automatic real to_ns = 0.0;

        if ($value$plusargs("power_dump=%s", dump_file)) begin
            if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
                $fatal(1, "power_top: +power_from_ns and +power_to_ns are required with +power_dump");
            if (to_ns <= from_ns)
                $fatal(1, "power_top: empty window %0.3f to %0.3f ns", from_ns, to_ns);

            #(from_ns);
            $dumpfile(dump_file);
            $dumpvars(0, bench.dut);

            #(to_ns - from_ns);
            $dumpflush;
            $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
            $finish;
        end
    end

endmodule
