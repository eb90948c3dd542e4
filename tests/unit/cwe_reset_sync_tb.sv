// Unit bench of cwe_reset_sync
`timescale 1ns/1ps
module cwe_reset_sync_tb;

    logic clock = 1'b0;
    logic test_mode = 1'b0;
    logic reset_in_n = 1'b0;
    logic reset_out_n;
    int   errors = 0;

    cwe_reset_sync dut (
        .clock      (clock),
        .test_mode  (test_mode),
        .reset_in_n (reset_in_n),
        .reset_out_n(reset_out_n)
    );

    always #3.675 clock = !clock;

    task automatic expect_out(input logic value, input string what);
        if (reset_out_n !== value) begin
            $display("ERROR %s: reset_out_n %b at %0t", what, reset_out_n, $time);
            errors++;
        end
    endtask

    initial begin
        repeat (3) @(posedge clock);
        #1;
        expect_out(1'b0, "held in reset");

        // Release after exactly two edges, at random points in the cycle
        for (int trial = 0; trial < 20; trial++) begin
            @(negedge clock);
            #($urandom_range(0, 3000) * 1ps);
            reset_in_n = 1'b1;
            @(posedge clock);
            #0.1;
            expect_out(1'b0, "first edge after release");
            @(posedge clock);
            #0.1;
            expect_out(1'b1, "second edge after release");

            // Assertion without a clock edge
            #($urandom_range(200, 3000) * 1ps);
            reset_in_n = 1'b0;
            #0.01;
            expect_out(1'b0, "asynchronous assertion");
            repeat (2) @(posedge clock);
        end

        // Bypass in test mode
        test_mode = 1'b1;
        for (int trial = 0; trial < 10; trial++) begin
            #($urandom_range(100, 9000) * 1ps);
            reset_in_n = !reset_in_n;
            #0.01;
            expect_out(reset_in_n, "test mode bypass");
        end

        if (errors == 0) begin
            $display("UNIT PASS cwe_reset_sync");
        end else begin
            $display("UNIT FAIL cwe_reset_sync %0d errors", errors);
        end
        $finish;
    end

endmodule
