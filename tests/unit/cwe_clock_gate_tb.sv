// Unit bench of cwe_clock_gate on the kit model of the gate
`timescale 1ns/1ps
module cwe_clock_gate_tb;

    logic clock = 1'b0;
    logic enable = 1'b0;
    logic test_mode = 1'b0;
    logic gated_clock;
    logic enable_sampled = 1'b0;
    int   errors = 0;
    int   pulses = 0;

    cwe_clock_gate dut (
        .clock      (clock),
        .enable     (enable),
        .test_mode  (test_mode),
        .gated_clock(gated_clock)
    );

    always #5 clock = !clock;

    // Reference: the enable, or test_mode, as it was while the clock was low
    always @(clock or enable or test_mode) begin
        if (!clock) begin
            enable_sampled = enable || test_mode;
        end
    end

    always @(posedge gated_clock) begin
        pulses++;
    end

    // The output must follow clock AND the sampled enable at every change
    always @(clock or gated_clock) begin
        #0.01;
        if (gated_clock !== (clock && enable_sampled)) begin
            $display("ERROR gated_clock %b clock %b sampled enable %b at %0t", gated_clock, clock, enable_sampled, $time);
            errors++;
        end
    end

    initial begin
        // Enable changes at random times, inside and outside the high phase
        for (int step = 0; step < 400; step++) begin
            #($urandom_range(500, 12000) * 1ps);
            if (step % 50 == 25) begin
                test_mode = !test_mode;
            end else begin
                enable = !enable;
            end
        end

        // Closed gate gives no pulse, open test mode does
        enable = 1'b0;
        test_mode = 1'b0;
        #20;
        pulses = 0;
        #100;
        if (pulses != 0) begin
            $display("ERROR %0d pulses with the gate closed", pulses);
            errors++;
        end
        test_mode = 1'b1;
        #100;
        if (pulses != 10) begin
            $display("ERROR %0d pulses in test mode, expected 10", pulses);
            errors++;
        end

        if (errors == 0) begin
            $display("UNIT PASS cwe_clock_gate");
        end else begin
            $display("UNIT FAIL cwe_clock_gate %0d errors", errors);
        end
        $finish;
    end

endmodule
