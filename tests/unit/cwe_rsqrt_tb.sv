// Unit testbench of cwe_rsqrt against vectors from the bit-exact model
`timescale 1ns / 1ps

module cwe_rsqrt_tb;

    localparam int MAX_VECTORS = 262144;
    localparam int LATENCY = 8;
    localparam int INTERVAL = 8;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [39:0] in_value = '0;
    logic        out_valid;
    logic [16:0] out_mantissa;
    logic [6:0]  out_shift;

    cwe_rsqrt dut (
        .clock       (clock),
        .reset_n     (reset_n),
        .in_valid    (in_valid),
        .in_value    (in_value),
        .out_valid   (out_valid),
        .out_mantissa(out_mantissa),
        .out_shift   (out_shift)
    );

    always #3.675 clock = !clock;

    // Vectors: word 0 is the count, then {shift, mantissa, value}
    logic [63:0] vectors [MAX_VECTORS + 1];
    string       vector_file;
    int          vector_count;

    // Expected results by the cycle in which they must leave
    longint      cycle = 0;
    int          expected_index [longint];
    int          errors = 0;
    int          checked = 0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    // Output check
    always @(posedge clock) begin
        if (reset_n) begin
            if (expected_index.exists(cycle)) begin
                automatic int n = expected_index[cycle];
                automatic logic [16:0] mantissa = vectors[n + 1][56:40];
                automatic logic [6:0] shift = vectors[n + 1][63:57];
                expected_index.delete(cycle);
                if (!out_valid) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("FAIL vector %0d (value %0d): out_valid low %0d cycles after in_valid", n, vectors[n + 1][39:0], LATENCY);
                    end
                end else begin
                    checked++;
                    if (out_mantissa !== mantissa || out_shift !== shift) begin
                        errors++;
                        if (errors <= 10) begin
                            $display("FAIL vector %0d (value %0d): got mantissa %0d shift %0d, expected %0d %0d",
                                     n, vectors[n + 1][39:0], out_mantissa, out_shift, mantissa, shift);
                        end
                    end
                end
            end else if (out_valid !== 1'b0) begin
                errors++;
                if (errors <= 10) begin
                    $display("FAIL out_valid high in cycle %0d with no operand %0d cycles before", cycle, LATENCY);
                end
            end
        end
    end

    // Stimulus: one operand every INTERVAL cycles, with random longer gaps.
    // The value bus carries noise between operands.
    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "build/datapath/rsqrt_vectors.hex";
        end
        $readmemh(vector_file, vectors);
        vector_count = int'(vectors[0]);
        if (vector_count <= 0 || vector_count > MAX_VECTORS) begin
            $display("FAIL cannot read a vector count from %s", vector_file);
            $finish;
        end

        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        repeat (2) @(negedge clock);

        for (int n = 0; n < vector_count; n++) begin
            in_valid = 1'b1;
            in_value = vectors[n + 1][39:0];
            expected_index[cycle + LATENCY] = n;
            @(negedge clock);
            in_valid = 1'b0;
            repeat (INTERVAL - 1) begin
                in_value = 40'({$urandom, $urandom});
                @(negedge clock);
            end
            while ($urandom_range(9) == 0) begin
                in_value = 40'({$urandom, $urandom});
                @(negedge clock);
            end
        end
        in_valid = 1'b0;
        repeat (LATENCY + 4) @(negedge clock);

        if (errors == 0 && checked == vector_count && expected_index.num() == 0) begin
            $display("PASS cwe_rsqrt: %0d vectors, %0d or more cycles apart, each result exactly %0d cycles after its operand",
                     checked, INTERVAL, LATENCY);
        end else begin
            $display("FAIL cwe_rsqrt: %0d errors, %0d of %0d vectors checked", errors, checked, vector_count);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #100ms;
        $display("FAIL cwe_rsqrt: watchdog");
        $finish;
    end

endmodule
