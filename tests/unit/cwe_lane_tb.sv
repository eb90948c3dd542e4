// Unit bench of cwe_lane: the four lanes walk 2^n vectors as the sequencer
// and the operand buses would drive them, and every covariance word, the
// overflow flag, the bank timing and the exponent reports are compared with
// the model's values in build/core/lane/RUN (tests/unit/cwe_lane_vectors.py).
// Walks start every 72 cycles, and the exponent pass starts in the cycle the
// sequencer gives it, right behind the last write of the last walk.
`timescale 1ns/1ps
module cwe_lane_tb;

    localparam int WALK_CYCLES = 72;

    logic clk = 1'b0;
    logic reset_n = 1'b0;

    always #5 clk = !clk;

    // Run data
    string        run_name;
    logic [31:0]  settings [4];
    logic [511:0] samples  [1024];
    logic [63:0]  expected [136];
    int           errors = 0;

    // Sequencer side
    logic [2:0]   phase = 3'd0;
    logic         walk_start = 1'b0;
    logic         walk_first = 1'b0;
    logic [3:0]   product_shift = '0;
    logic         exponent_start = 1'b0;
    logic [4:0]   exponent_offset = '0;
    logic [511:0] held_vector = '0;

    // Lane outputs
    logic [3:0]   sample_request;
    logic [15:0]  sample_index;
    logic [127:0] sample_bus;
    logic [3:0]   overflow;
    logic [3:0]   exponent_valid;
    logic [15:0]  exponent_row;
    logic [23:0]  exponent_bits;
    logic [3:0]   unused_single [8];
    logic [3:0]   column_done;
    logic [3:0]   bist_done;
    logic [3:0]   bist_fail;

    for (genvar l = 0; l < 4; l++) begin : lanes
        logic [47:0]  pivot_value;
        logic [3:0]   row_index;
        logic [3:0]   fill_index;
        logic [35:0]  fill_data;
        logic [3:0]   report_row;
        logic [4:0]   report_magnitude;
        logic [3:0]   result_index;
        logic [71:0]  result_data;

        cwe_lane #(
            .LANE(l)
        ) lane (
            .clk             (clk),
            .region_clock    (clk),
            .reset_n         (reset_n),
            .phase           (phase),
            .flush           (1'b0),
            .cancel          (1'b0),
            .walk_start      (walk_start),
            .walk_first      (walk_first),
            .product_shift   (product_shift),
            .sample_request  (sample_request[l]),
            .sample_index    (sample_index[4*l+:4]),
            .sample_bus      (sample_bus[32*l+:32]),
            .overflow        (overflow[l]),
            .exponent_start  (exponent_start),
            .exponent_offset (exponent_offset),
            .exponent_valid  (exponent_valid[l]),
            .exponent_row    (exponent_row[4*l+:4]),
            .exponent_bits   (exponent_bits[6*l+:6]),
            .column_start    (1'b0),
            .column          (4'd0),
            .column_shift    (8'd0),
            .scale_valid     (1'b0),
            .scale_mantissa  (17'd0),
            .scale_shift     (7'd0),
            .pivot_valid     (unused_single[0][l]),
            .pivot_accepted  (unused_single[7][l]),
            .pivot_value     (pivot_value),
            .row_read        (unused_single[1][l]),
            .row_index       (row_index),
            .row_data        (36'd0),
            .fill_valid      (unused_single[2][l]),
            .fill_index      (fill_index),
            .fill_data       (fill_data),
            .report_valid    (unused_single[3][l]),
            .report_row      (report_row),
            .report_magnitude(report_magnitude),
            .column_done     (column_done[l]),
            .saturated       (unused_single[4][l]),
            .slot_active     (1'b0),
            .slot_valid      (1'b0),
            .slot_row        (4'd0),
            .slot_column     (4'd0),
            .slot_first      (1'b0),
            .slot_last       (1'b0),
            .slot_shift      (8'd0),
            .slot_exponent   (8'd0),
            .pixel_bus       (32'd0),
            .result_valid    (unused_single[5][l]),
            .result_index    (result_index),
            .result_data     (result_data),
            .bist_start      (1'b0),
            .bist_member     (1'b0),
            .bist_done       (bist_done[l]),
            .bist_fail       (bist_fail[l])
        );
    end

    // Operand buses: the coil mux into a register, as in cwe_operands
    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            if (sample_request[l]) begin
                sample_bus[32*l+:32] <= held_vector[32*sample_index[4*l+:4]+:32];
            end
        end
    end

    // Bank activity. Entry e of walk v is requested in cycle 72v + 2e, read in
    // 72v + 2e + 4 (except in the first walk) and written in 72v + 2e + 9,
    // counted from the first walk start, and nothing else uses the bank until
    // the exponent pass. The inverse bank stays off throughout.
    int   vectors = 0;
    int   cycle = -1;
    int   exponent_cycle = -1;
    int   reads = 0;
    int   writes = 0;
    int   requests = 0;
    int   request;
    int   read;
    int   write;
    bit   overflow_seen = 1'b0;
    logic bank_enable [4];
    logic bank_write [4];
    logic [5:0] bank_address [4];
    logic inverse_enable [4];

    assign bank_enable[0] = lanes[0].lane.bank_enable;
    assign bank_enable[1] = lanes[1].lane.bank_enable;
    assign bank_enable[2] = lanes[2].lane.bank_enable;
    assign bank_enable[3] = lanes[3].lane.bank_enable;
    assign bank_write[0] = lanes[0].lane.bank_write;
    assign bank_write[1] = lanes[1].lane.bank_write;
    assign bank_write[2] = lanes[2].lane.bank_write;
    assign bank_write[3] = lanes[3].lane.bank_write;
    assign bank_address[0] = lanes[0].lane.bank_address;
    assign bank_address[1] = lanes[1].lane.bank_address;
    assign bank_address[2] = lanes[2].lane.bank_address;
    assign bank_address[3] = lanes[3].lane.bank_address;
    assign inverse_enable[0] = lanes[0].lane.inverse_enable;
    assign inverse_enable[1] = lanes[1].lane.inverse_enable;
    assign inverse_enable[2] = lanes[2].lane.inverse_enable;
    assign inverse_enable[3] = lanes[3].lane.inverse_enable;

    // Row sets and word addresses of the walk order, diagonal first
    function automatic int lane_row(input int lane, input int slot);
        logic [15:0] rows;
        case (lane)
            0:       rows = {4'd12, 4'd11, 4'd7, 4'd0};
            1:       rows = {4'd14, 4'd9, 4'd6, 4'd1};
            2:       rows = {4'd13, 4'd10, 4'd5, 4'd2};
            default: rows = {4'd15, 4'd8, 4'd4, 4'd3};
        endcase
        return int'(rows[4*slot+:4]);
    endfunction

    function automatic int walk_coil(input int lane, input int entry);
        int first;
        int row;
        first = 0;
        for (int slot = 0; slot < 4; slot++) begin
            row = lane_row(lane, slot);
            if (entry < first + row + 1) begin
                return entry == first ? row : entry - first - 1;
            end
            first += row + 1;
        end
        return -1;
    endfunction

    function automatic int walk_address(input int lane, input int entry);
        int first;
        int row;
        first = 0;
        for (int slot = 0; slot < 4; slot++) begin
            row = lane_row(lane, slot);
            if (entry < first + row + 1) begin
                return first + walk_coil(lane, entry);
            end
            first += row + 1;
        end
        return -1;
    endfunction

    // Entry of a walk step that falls in cycle t, offset cycles after its request
    function automatic int step_entry(input int t, input int offset, input bit skip_first);
        int u;
        u = t - offset;
        if (u < 0 || u % 2 != 0 || u / WALK_CYCLES >= vectors || u % WALK_CYCLES > 66 || (skip_first && u / WALK_CYCLES == 0)) begin
            return -1;
        end
        return (u % WALK_CYCLES) / 2;
    endfunction

    // Sampled at the rising edge, so every signal shows its value in the cycle
    // that the edge ends
    always @(posedge clk) begin
        if (|overflow) begin
            overflow_seen = 1'b1;
        end
        for (int l = 0; l < 4; l++) begin
            if (inverse_enable[l]) begin
                $display("BENCH FAIL lane %0d inverse bank enabled in cycle %0d", l, cycle);
                errors++;
            end
        end
        if (cycle >= 0 && (exponent_cycle < 0 || cycle <= exponent_cycle + 3)) begin
            request = step_entry(cycle, 0, 1'b0);
            read = step_entry(cycle, 4, 1'b1);
            write = step_entry(cycle, 9, 1'b0);
            for (int l = 0; l < 4; l++) begin
                if (sample_request[l] != (request >= 0) || (request >= 0 && int'(sample_index[4*l+:4]) != walk_coil(l, request))) begin
                    $display("BENCH FAIL lane %0d cycle %0d: sample request %0d coil %0d, expected entry %0d", l, cycle, sample_request[l], sample_index[4*l+:4], request);
                    errors++;
                end
                if (bank_enable[l] != (read >= 0 || write >= 0) || (bank_enable[l] && bank_write[l] != (write >= 0))) begin
                    $display("BENCH FAIL lane %0d cycle %0d: bank enable %0d write %0d, expected read %0d write %0d", l, cycle, bank_enable[l], bank_write[l], read, write);
                    errors++;
                end else if (bank_enable[l] && int'(bank_address[l]) != walk_address(l, write >= 0 ? write : read)) begin
                    $display("BENCH FAIL lane %0d cycle %0d: address %0d, expected %0d", l, cycle, bank_address[l], walk_address(l, write >= 0 ? write : read));
                    errors++;
                end
            end
            requests += request >= 0 ? 4 : 0;
            reads += read >= 0 ? 4 : 0;
            writes += write >= 0 ? 4 : 0;
        end
        if (cycle >= 0) begin
            cycle++;
        end
    end

    function automatic logic [63:0] bank_word(input int lane, input int address);
        case (lane)
            0:       return lanes[0].lane.cov_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[address];
            1:       return lanes[1].lane.cov_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[address];
            2:       return lanes[2].lane.cov_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[address];
            default: return lanes[3].lane.cov_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[address];
        endcase
    endfunction

    function automatic int bit_length(input logic [31:0] value);
        int length;
        length = 0;
        for (int b = 0; b < 32; b++) begin
            if (value[b]) begin
                length = b + 1;
            end
        end
        return length;
    endfunction

    initial begin
        int inject;
        if (!$value$plusargs("run=%s", run_name)) begin
            run_name = "nominal";
        end
        if (!$value$plusargs("inject=%d", inject)) begin
            inject = 0;
        end
        $readmemh({"build/core/lane/", run_name, "/settings.hex"}, settings);
        $readmemh({"build/core/lane/", run_name, "/samples.hex"}, samples);
        $readmemh({"build/core/lane/", run_name, "/banks.hex"}, expected);
        if ($isunknown(settings[2]) || settings[2] == 0 || $isunknown(expected[135])) begin
            $display("BENCH FAIL no vectors in build/core/lane/%s (run tests/unit/cwe_lane_vectors.py)", run_name);
            $finish;
        end
        vectors = int'(settings[2]);
        if (inject != 0) begin
            expected[inject] = expected[inject] ^ 64'd1;
        end

        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        @(negedge clk);
        phase = 3'd1;
        product_shift = settings[1][3:0];
        exponent_offset = 5'(settings[0] - settings[1]);

        // One walk every 72 cycles. The vector is taken in the last cycle of
        // the previous walk, so it is on the held register from walk cycle 0.
        @(negedge clk);
        cycle = 0;
        for (int v = 0; v < vectors; v++) begin
            held_vector = samples[v];
            walk_start = 1'b1;
            walk_first = v == 0;
            @(negedge clk);
            walk_start = 1'b0;
            repeat (WALK_CYCLES - 1) @(negedge clk);
        end

        // The sequencer ends PRESCAN in walk cycle 71 of the last walk, so
        // FACTOR starts in the cycle after it, and the exponent pass two
        // cycles later, behind the last write in walk cycle 75.
        exponent_cycle = cycle;
        phase = 3'd2;
        repeat (2) @(negedge clk);
        exponent_start = 1'b1;
        @(negedge clk);
        exponent_start = 1'b0;
        begin
            int reports;
            reports = 0;
            repeat (12) begin
                for (int l = 0; l < 4; l++) begin
                    if (exponent_valid[l]) begin
                        if (int'(exponent_bits[6*l+:6]) != bit_length(expected_diagonal(l, exponent_row[4*l+:4]))) begin
                            $display("BENCH FAIL lane %0d row %0d bits %0d", l, exponent_row[4*l+:4], exponent_bits[6*l+:6]);
                            errors++;
                        end
                        reports++;
                    end
                end
                @(negedge clk);
            end
            if (reports != 16) begin
                $display("BENCH FAIL %0d exponent reports", reports);
                errors++;
            end
        end
        if (requests != 136 * vectors || reads != 136 * (vectors - 1) || writes != 136 * vectors) begin
            $display("BENCH FAIL %0d requests, %0d reads, %0d writes for %0d vectors", requests, reads, writes, vectors);
            errors++;
        end

        // Covariance words against the model
        begin
            int index;
            index = 0;
            for (int l = 0; l < 4; l++) begin
                for (int a = 0; a < 34; a++) begin
                    if (bank_word(l, a) !== expected[index]) begin
                        $display("BENCH FAIL lane %0d word %0d: %h, expected %h", l, a, bank_word(l, a), expected[index]);
                        errors++;
                    end
                    index++;
                end
            end
        end
        if (overflow_seen != settings[3][0]) begin
            $display("BENCH FAIL overflow %0d, expected %0d", overflow_seen, settings[3][0]);
            errors++;
        end

        $display("run %s: %0d vectors, %0d errors", run_name, vectors, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Diagonal word of row i in the expected list
    function automatic logic [31:0] expected_diagonal(input int lane, input int row);
        int rows [4][4];
        int index;
        rows = '{'{0, 7, 11, 12}, '{1, 6, 9, 14}, '{2, 5, 10, 13}, '{3, 4, 8, 15}};
        index = 34 * lane;
        for (int r = 0; r < 4; r++) begin
            if (rows[lane][r] == row) begin
                return expected[index + row][31:0];
            end
            index += rows[lane][r] + 1;
        end
        return '0;
    endfunction

    initial begin
        #50ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
