// Unit testbench of cwe_pixel_norm with cwe_rsqrt, against vectors from the bit-exact model
`timescale 1ns / 1ps

module cwe_pixel_norm_tb;

    localparam int MAX_GROUPS = 64;
    localparam int MAX_PIXELS = 4096;
    localparam int PIXEL_INTERVAL = 48;

    // Arrival of outputs 0 to 15 in the lanes' schedule, in cycles after output 0
    localparam int PART_OFFSET [16] = '{0, 1, 2, 3, 5, 7, 9, 11, 14, 17, 20, 23, 27, 31, 35, 39};

    logic         clock = 1'b0;
    logic         reset_n = 1'b0;
    logic         part_valid = 1'b0;
    logic [3:0]   part_index = '0;
    logic [287:0] part_data = '0;
    logic [127:0] row_exponent = '0;
    logic [7:0]   exponent_min = '0;
    logic [5:0]   weight_shift = '0;
    logic         rsqrt_valid;
    logic [39:0]  rsqrt_value;
    logic         rsqrt_out_valid;
    logic [16:0]  rsqrt_mantissa;
    logic [6:0]   rsqrt_shift;
    logic         pixel_ready;
    logic         weight_valid;
    logic [3:0]   weight_index;
    logic [31:0]  weight_data;
    logic         weight_zero_norm;
    logic         weight_ready = 1'b1;

    cwe_pixel_norm dut (
        .clock           (clock),
        .reset_n         (reset_n),
        .part_valid      (part_valid),
        .part_index      (part_index),
        .part_data       (part_data),
        .pixel_ready     (pixel_ready),
        .row_exponent    (row_exponent),
        .exponent_min    (exponent_min),
        .weight_shift    (weight_shift),
        .rsqrt_valid     (rsqrt_valid),
        .rsqrt_value     (rsqrt_value),
        .rsqrt_out_valid (rsqrt_out_valid),
        .rsqrt_mantissa  (rsqrt_mantissa),
        .rsqrt_shift     (rsqrt_shift),
        .weight_valid    (weight_valid),
        .weight_index    (weight_index),
        .weight_data     (weight_data),
        .weight_zero_norm(weight_zero_norm),
        .weight_ready    (weight_ready)
    );

    cwe_rsqrt root (
        .clock       (clock),
        .reset_n     (reset_n),
        .in_valid    (rsqrt_valid),
        .in_value    (rsqrt_value),
        .out_valid   (rsqrt_out_valid),
        .out_mantissa(rsqrt_mantissa),
        .out_shift   (rsqrt_shift)
    );

    always #3.675 clock = !clock;

    // Vectors
    logic [167:0] groups [MAX_GROUPS + 1];
    logic [287:0] parts [MAX_PIXELS * 16];
    logic [35:0]  expected [MAX_PIXELS * 16];
    logic [39:0]  norms [MAX_PIXELS];
    string        directory;
    int           group_count;
    int           pixel_total;

    // Run state
    longint       cycle = 0;
    int           errors = 0;
    int           weights_checked = 0;
    int           norms_checked = 0;
    int           lead = 11;
    int           random_ready = 0;
    int           sustained_pixels = 0;
    int           min_ready_margin = 1000;
    longint       last_part_cycle [MAX_PIXELS];
    int           max_finish_latency = 0;
    int           zero_pixels = 0;
    int           stalled_cycles = 0;
    bit           sustained_pixel [MAX_PIXELS];
    longint       ready_rise_cycle = 0;
    logic         ready_before = 1'b0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
        ready_before <= pixel_ready;
        if (pixel_ready && !ready_before) begin
            ready_rise_cycle <= cycle;
        end
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Weight check
    logic        held_valid = 1'b0;
    logic [36:0] held_beat;

    always @(posedge clock) begin
        if (reset_n) begin
            if (held_valid && (!weight_valid || {weight_zero_norm, weight_index, weight_data} !== held_beat)) begin
                fail("weight beat changed while weight_ready was low");
            end
            held_valid <= weight_valid && !weight_ready;
            held_beat <= {weight_zero_norm, weight_index, weight_data};
            if (weight_valid && !weight_ready) begin
                fail("weight offered while weight_ready was low");
            end
            if (!weight_ready) begin
                stalled_cycles++;
            end
            if (weight_valid && weight_ready) begin
                if (weights_checked >= pixel_total * 16) begin
                    fail("weight beyond the last pixel");
                end else begin
                    automatic int n = weights_checked;
                    automatic logic [35:0] want = expected[n];
                    if (weight_index !== 4'(n % 16)) begin
                        fail($sformatf("pixel %0d: weight_index %0d, expected %0d", n / 16, weight_index, n % 16));
                    end
                    if (weight_data !== want[31:0] || weight_zero_norm !== want[32]) begin
                        fail($sformatf("pixel %0d coil %0d: got %08h zero %0d, expected %08h zero %0d",
                                       n / 16, n % 16, weight_data, weight_zero_norm, want[31:0], want[32]));
                    end
                    if (n % 16 == 15) begin
                        automatic int latency = int'(cycle - last_part_cycle[n / 16]);
                        if (latency > max_finish_latency && sustained_pixel[n / 16]) begin
                            max_finish_latency = latency;
                        end
                        if (want[32]) begin
                            zero_pixels++;
                        end
                    end
                end
                weights_checked++;
            end
        end
    end

    // Back-pressure as the weight port gives it. The port lowers weight_ready
    // only from the cycle after a pixel's last weight is taken until the beat
    // has left its staging register, which takes one cycle, or longer while its
    // output buffer is full. The pixel norm starts a weight pass only with
    // weight_ready high and never holds a weight, so a stall in mid-pixel is
    // outside its protocol.
    int   stall_left = 0;
    logic pixel_taken = 1'b0;

    always @(posedge clock) begin
        pixel_taken <= reset_n && weight_valid && weight_ready && weight_index == 4'd15;
    end

    always @(negedge clock) begin
        if (pixel_taken) begin
            stall_left = 1;
            if (random_ready != 0 && $urandom_range(99) < random_ready) begin
                stall_left += $urandom_range(60, 1);
            end
        end
        if (stall_left > 0) begin
            weight_ready = 1'b0;
            stall_left--;
        end else begin
            weight_ready = 1'b1;
        end
    end

    // Norm of each pixel, as offered to the rsqrt
    always @(posedge clock) begin
        if (reset_n && rsqrt_valid) begin
            if (norms_checked >= pixel_total) begin
                fail("rsqrt request beyond the last pixel");
            end else if (rsqrt_value !== norms[norms_checked]) begin
                fail($sformatf("pixel %0d: norm %0d, expected %0d", norms_checked, rsqrt_value, norms[norms_checked]));
            end
            norms_checked++;
        end
    end

    task automatic send_part(input int pixel, input int index);
        part_valid = 1'b1;
        part_index = 4'(index);
        part_data = parts[pixel * 16 + index];
        if (index == 15) begin
            last_part_cycle[pixel] = cycle;
        end
        @(negedge clock);
        part_valid = 1'b0;
        part_index = 4'($urandom);
        part_data = {9{$urandom}};
    endtask

    task automatic wait_for_weights(input int count);
        int guard = 0;
        while (weights_checked < count) begin
            @(negedge clock);
            guard++;
            if (guard > 100000) begin
                fail("weights stopped");
                return;
            end
        end
    endtask

    task automatic wait_pixel_ready();
        int guard = 0;
        while (!pixel_ready) begin
            @(negedge clock);
            guard++;
            if (guard > 100000) begin
                fail("pixel_ready stayed low");
                return;
            end
        end
    endtask

    initial begin
        automatic int pixel = 0;

        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/datapath";
        end
        void'($value$plusargs("lead=%d", lead));
        $readmemh({directory, "/pixel_config.hex"}, groups);
        group_count = int'(groups[0]);
        pixel_total = 0;
        for (int g = 1; g <= group_count; g++) begin
            pixel_total += int'(groups[g][167:152]);
        end
        if (group_count <= 0 || group_count > MAX_GROUPS || pixel_total <= 0 || pixel_total > MAX_PIXELS) begin
            $display("FAIL cannot read the groups from %s", directory);
            $finish;
        end
        $readmemh({directory, "/pixel_parts.hex"}, parts, 0, pixel_total * 16 - 1);
        $readmemh({directory, "/pixel_weights.hex"}, expected, 0, pixel_total * 16 - 1);
        $readmemh({directory, "/pixel_norms.hex"}, norms, 0, pixel_total - 1);

        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        repeat (2) @(negedge clock);
        if (!pixel_ready || weight_valid || rsqrt_valid) begin
            fail("not idle after reset");
        end

        for (int g = 1; g <= group_count; g++) begin
            automatic int count = int'(groups[g][167:152]);
            automatic int mode = int'(groups[g][151:144]);

            // Settings change only with nothing in flight.
            random_ready = 0;
            wait_for_weights(pixel * 16);
            row_exponent = groups[g][127:0];
            exponent_min = groups[g][135:128];
            weight_shift = groups[g][141:136];
            random_ready = mode == 0 ? 0 : 10 + 20 * (g % 3);
            wait_pixel_ready();

            if (mode == 0) begin
                // Sustained: a pixel every 48 cycles. The sequencer decides
                // `lead` cycles before output 0 arrives (11 in the engine), so
                // pixel_ready must be high by then.
                automatic longint first_start = cycle + lead;
                automatic int first_pixel = pixel;
                fork
                    begin
                        for (int p = 1; p < count; p++) begin
                            while (cycle < first_start + p * PIXEL_INTERVAL - lead) begin
                                @(negedge clock);
                            end
                            if (!pixel_ready) begin
                                fail($sformatf("pixel %0d: pixel_ready low %0d cycles before its 48-cycle start", first_pixel + p, lead));
                            end
                        end
                    end
                    begin
                        for (int p = 0; p < count; p++) begin
                            automatic longint start = first_start + p * PIXEL_INTERVAL;
                            while (cycle < start) begin
                                @(negedge clock);
                            end
                            if (p > 0 && int'(start - ready_rise_cycle) < min_ready_margin) begin
                                min_ready_margin = int'(start - ready_rise_cycle);
                            end
                            sustained_pixel[first_pixel + p] = 1'b1;
                            for (int k = 0; k < 16; k++) begin
                                while (cycle < start + PART_OFFSET[k]) begin
                                    @(negedge clock);
                                end
                                send_part(first_pixel + p, k);
                            end
                        end
                    end
                join
                pixel += count;
                sustained_pixels += count;
            end else begin
                // Random part spacing of 1 to 4 cycles, and the next pixel
                // committed as soon as pixel_ready allows. Its output 0 follows
                // the commit by at least `lead` cycles, as from the sequencer,
                // because pixel_ready counts a buffer as free up to seven
                // cycles before its weight pass releases it.
                automatic longint commit_cycle = cycle;
                for (int p = 0; p < count; p++) begin
                    automatic bit committed = 1'b0;
                    if (p == 0) begin
                        repeat ($urandom_range(3)) @(negedge clock);
                    end
                    while (cycle < commit_cycle + lead) begin
                        @(negedge clock);
                    end
                    for (int k = 0; k < 16; k++) begin
                        send_part(pixel, k);
                        if (k != 15) begin
                            repeat ($urandom_range(3)) begin
                                if (!committed && pixel_ready && k >= 12) begin
                                    committed = 1'b1;
                                    commit_cycle = cycle;
                                end
                                @(negedge clock);
                            end
                        end
                        if (!committed && pixel_ready && k >= 12) begin
                            committed = 1'b1;
                            commit_cycle = cycle;
                        end
                    end
                    pixel++;
                    if (p + 1 < count) begin
                        if (!committed) begin
                            wait_pixel_ready();
                            commit_cycle = cycle;
                        end
                        repeat ($urandom_range(2)) @(negedge clock);
                    end
                end
            end
        end

        random_ready = 0;
        wait_for_weights(pixel_total * 16);
        repeat (20) @(negedge clock);

        $display("pixels %0d (%0d sustained at %0d cycles with a lead of %0d), zero-norm pixels %0d, weight_ready low %0d cycles",
                 pixel_total, sustained_pixels, PIXEL_INTERVAL, lead, zero_pixels, stalled_cycles);
        $display("last part to last weight, weight_ready high: %0d cycles at most", max_finish_latency);
        $display("pixel_ready high at least %0d cycles before every 48-cycle start", min_ready_margin);
        if (errors == 0 && weights_checked == pixel_total * 16 && norms_checked == pixel_total) begin
            $display("PASS cwe_pixel_norm: %0d weights and %0d norms of %0d pixels", weights_checked, norms_checked, pixel_total);
        end else begin
            $display("FAIL cwe_pixel_norm: %0d errors, %0d of %0d weights and %0d norms checked",
                     errors, weights_checked, pixel_total * 16, norms_checked);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("FAIL cwe_pixel_norm: watchdog");
        $finish;
    end

endmodule
