// Unit bench of cwe_sync
`timescale 1ns/1ps
module cwe_sync_tb;

    logic       clock = 1'b0;
    logic       reset_n = 1'b0;
    logic [3:0] data_in = '0;
    logic [3:0] data_out;
    logic [3:0] free_out;
    logic [3:0] history [2];
    int         errors = 0;

    cwe_sync #(
        .WIDTH      (4),
        .RESET_VALUE(4'b1010)
    ) dut (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (data_in),
        .data_out(data_out)
    );

    cwe_sync #(
        .WIDTH(4)
    ) free_running (
        .clock   (clock),
        .reset_n (1'b1),
        .data_in (data_in),
        .data_out(free_out)
    );

    always #5 clock = !clock;

    initial begin
        // Reset value, also with the clock running
        repeat (3) @(posedge clock);
        #1;
        if (data_out !== 4'b1010) begin
            $display("ERROR reset value %b", data_out);
            errors++;
        end

        // Exactly two edges of latency
        @(negedge clock);
        reset_n = 1'b1;
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clock);
            history[1] = history[0];
            history[0] = data_in;
            if (cycle >= 2 && data_out !== history[1]) begin
                $display("ERROR cycle %0d out %b expected %b", cycle, data_out, history[1]);
                errors++;
            end
            if (cycle >= 2 && free_out !== history[1]) begin
                $display("ERROR cycle %0d free-running out %b expected %b", cycle, free_out, history[1]);
                errors++;
            end
            data_in = 4'($urandom);
        end

        // Asynchronous clear
        #2;
        reset_n = 1'b0;
        #1;
        if (data_out !== 4'b1010) begin
            $display("ERROR asynchronous clear %b", data_out);
            errors++;
        end

        if (errors == 0) begin
            $display("UNIT PASS cwe_sync");
        end else begin
            $display("UNIT FAIL cwe_sync %0d errors", errors);
        end
        $finish;
    end

endmodule
