// Unit bench of cwe_sequencer with stand-in lanes, rsqrt, pixel norm and ports.
// It checks the prescan window, the exponent pass, the column barrier, the
// pivot stop, the EMIT slots with a dropped row, the IMAGING pixel loop and
// the command table against the timing that the lanes and ports rely on, and
// that every lane's own phase and flush equal the shared ones in every cycle.
`timescale 1ns/1ps
module cwe_sequencer_tb;

    localparam int WALK_CYCLES = 72;
    localparam int PIXEL_CYCLES = 48;

    logic clk = 1'b0;
    logic reset_n = 1'b0;

    always #5 clk = !clk;

    // Stimulus
    logic        command_valid = 1'b0;
    logic [2:0]  command_code = '0;
    logic [21:0] command_config = '0;
    logic        smp_valid = 1'b0;
    logic        smp_ready = 1'b0;
    logic        sample_accept;
    logic [3:0]  overflow = '0;
    logic [3:0]  saturated = '0;
    logic [3:0]  exponent_valid = '0;
    logic [15:0] exponent_row = '0;
    logic [23:0] exponent_bits = '0;
    logic [3:0]  pivot_valid = '0;
    logic [3:0]  pivot_accepted = '0;
    logic [191:0] pivot_value = '0;
    logic [3:0]  report_valid = '0;
    logic [15:0] report_row = '0;
    logic [19:0] report_magnitude = '0;
    logic [3:0]  column_done = '0;
    logic        rsqrt_out_valid = 1'b0;
    logic [6:0]  rsqrt_out_shift = '0;
    logic        pixel_ready = 1'b1;
    logic        weight_valid = 1'b0;
    logic [3:0]  weight_index = '0;
    logic        weight_ready = 1'b1;
    logic        weight_zero_norm = 1'b0;
    logic        tile_valid = 1'b0;
    logic        tile_buffer = 1'b0;
    logic        tlast_error = 1'b0;
    logic        emit_drop = 1'b0;
    logic        emit_held = 1'b0;
    logic [3:0]  emit_resume_row = '0;
    logic        factor_taken = 1'b0;
    logic        bist_done = 1'b0;

    // Observed
    logic [2:0]   phase;
    logic         factor_valid;
    logic         pivot_failed;
    logic [3:0]   pivot_column;
    logic         ovf;
    logic         fsat;
    logic         tlast_flag;
    logic [15:0]  zero_norm_gray;
    logic         sample_ready_next;
    logic [2:0]   lane_phase;
    logic         lane_flush;
    logic [11:0]  lane_phase_copy;
    logic [3:0]   lane_flush_copy;
    logic [3:0]   lane_cancel_copy;
    logic         walk_start;
    logic         walk_first;
    logic [3:0]   product_shift;
    logic         exponent_start;
    logic [4:0]   exponent_offset;
    logic         column_start;
    logic [3:0]   column;
    logic [7:0]   column_shift;
    logic         scale_valid;
    logic         row_swap;
    logic         slot_active;
    logic [3:0]   slot_valid;
    logic [15:0]  slot_row;
    logic [3:0]   slot_column;
    logic         slot_first;
    logic         slot_last;
    logic [31:0]  slot_shift;
    logic [7:0]   slot_exponent;
    logic         rsqrt_in_valid;
    logic [39:0]  rsqrt_in_value;
    logic         norm_rsqrt_out_valid;
    logic [127:0] row_exponent;
    logic [7:0]   exponent_min;
    logic [5:0]   weight_shift;
    logic         stream_enable;
    logic         stream_abort;
    logic         tile_done;
    logic         read_enable;
    logic         read_buffer;
    logic [7:0]   read_address;
    logic [1:0]   pixel_load;
    logic         emit_start;
    logic         imaging_start;
    logic         weight_discard;
    logic         emitting;
    logic         imaging;
    logic         emit_row_end;
    logic [3:0]   emit_row;
    logic         emit_resume;
    logic         bist_start;

    assign sample_accept = smp_valid && smp_ready;

    cwe_sequencer dut (
        .clk                 (clk),
        .reset_n             (reset_n),
        .command_valid       (command_valid),
        .command_code        (command_code),
        .command_config      (command_config),
        .phase               (phase),
        .factor_valid        (factor_valid),
        .pivot_failed        (pivot_failed),
        .pivot_column        (pivot_column),
        .ovf                 (ovf),
        .fsat                (fsat),
        .tlast_flag          (tlast_flag),
        .zero_norm_gray      (zero_norm_gray),
        .sample_accept       (sample_accept),
        .sample_ready_next   (sample_ready_next),
        .lane_phase          (lane_phase),
        .lane_flush          (lane_flush),
        .lane_phase_copy     (lane_phase_copy),
        .lane_flush_copy     (lane_flush_copy),
        .lane_cancel_copy    (lane_cancel_copy),
        .walk_start          (walk_start),
        .walk_first          (walk_first),
        .product_shift       (product_shift),
        .exponent_start      (exponent_start),
        .exponent_offset     (exponent_offset),
        .column_start        (column_start),
        .column              (column),
        .column_shift        (column_shift),
        .scale_valid         (scale_valid),
        .row_swap            (row_swap),
        .slot_active         (slot_active),
        .slot_valid          (slot_valid),
        .slot_row            (slot_row),
        .slot_column         (slot_column),
        .slot_first          (slot_first),
        .slot_last           (slot_last),
        .slot_shift          (slot_shift),
        .slot_exponent       (slot_exponent),
        .overflow            (overflow),
        .saturated           (saturated),
        .exponent_valid      (exponent_valid),
        .exponent_row        (exponent_row),
        .exponent_bits       (exponent_bits),
        .pivot_valid         (pivot_valid),
        .pivot_accepted      (pivot_accepted),
        .pivot_value         (pivot_value),
        .report_valid        (report_valid),
        .report_row          (report_row),
        .report_magnitude    (report_magnitude),
        .column_done         (column_done),
        .rsqrt_in_valid      (rsqrt_in_valid),
        .rsqrt_in_value      (rsqrt_in_value),
        .rsqrt_out_valid     (rsqrt_out_valid),
        .rsqrt_out_shift     (rsqrt_out_shift),
        .norm_rsqrt_valid    (1'b0),
        .norm_rsqrt_value    (40'd0),
        .norm_rsqrt_out_valid(norm_rsqrt_out_valid),
        .pixel_ready         (pixel_ready),
        .weight_valid        (weight_valid),
        .weight_index        (weight_index),
        .weight_ready        (weight_ready),
        .weight_zero_norm    (weight_zero_norm),
        .row_exponent        (row_exponent),
        .exponent_min        (exponent_min),
        .weight_shift        (weight_shift),
        .stream_enable       (stream_enable),
        .stream_abort        (stream_abort),
        .tile_done           (tile_done),
        .tile_valid          (tile_valid),
        .tile_buffer         (tile_buffer),
        .tlast_error         (tlast_error),
        .read_enable         (read_enable),
        .read_buffer         (read_buffer),
        .read_address        (read_address),
        .pixel_load          (pixel_load),
        .emit_start          (emit_start),
        .imaging_start       (imaging_start),
        .weight_discard      (weight_discard),
        .emitting            (emitting),
        .imaging             (imaging),
        .emit_row_end        (emit_row_end),
        .emit_row            (emit_row),
        .emit_resume         (emit_resume),
        .emit_drop           (emit_drop),
        .emit_held           (emit_held),
        .emit_resume_row     (emit_resume_row),
        .factor_taken        (factor_taken),
        .bist_start          (bist_start),
        .bist_done           (bist_done)
    );

    // smp_ready is the registered sample_ready_next, as in cwe_sample_port
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= sample_ready_next;
        end
    end

    // The rsqrt answers eight cycles after a request
    logic [7:0] rsqrt_pipe = '0;

    always_ff @(posedge clk) begin
        rsqrt_pipe <= {rsqrt_pipe[6:0], rsqrt_in_valid};
        rsqrt_out_valid <= rsqrt_pipe[6];
        rsqrt_out_shift <= 7'd30;
    end

    int errors = 0;
    int cycle = 0;
    int pivot_run = 0;

    always @(negedge clk) begin
        cycle++;
    end

    task automatic fail(input string message);
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        errors++;
    endtask

    task automatic command(input logic [2:0] code, input logic [21:0] settings);
        @(negedge clk);
        command_valid = 1'b1;
        command_code = code;
        command_config = settings;
        @(negedge clk);
        command_valid = 1'b0;
    endtask

    task automatic wait_for(input string what, ref logic signal, input int limit);
        int count;
        count = 0;
        while (!signal) begin
            @(negedge clk);
            count++;
            if (count > limit) begin
                fail({"timeout waiting for ", what});
                return;
            end
        end
    endtask

    // Slot of lane l in slot s of row or output k
    function automatic int lane_row(input int lane, input int slot);
        int rows [4][4];
        rows = '{'{3, 4, 8, 15}, '{1, 6, 9, 14}, '{2, 5, 10, 13}, '{0, 7, 11, 12}};
        return rows[lane][slot];
    endfunction

    // Expects the lock-step slots of rows first_row to 15 on consecutive cycles
    task automatic check_slots(input int first_row, input int last_row);
        for (int k = first_row; k <= last_row; k++) begin
            for (int s = 0; s <= k / 4; s++) begin
                if (!slot_active || slot_column != 4'(k) || slot_first != (s == 0) || slot_last != (s == k / 4)) begin
                    fail($sformatf("slot %0d of row %0d: active %0d column %0d first %0d last %0d", s, k, slot_active, slot_column, slot_first, slot_last));
                end
                for (int l = 0; l < 4; l++) begin
                    if (slot_valid[l] != (lane_row(l, s) <= k) || (slot_valid[l] && slot_row[4*l+:4] != 4'(lane_row(l, s)))) begin
                        fail($sformatf("lane %0d in slot %0d of row %0d", l, s, k));
                    end
                end
                @(negedge clk);
            end
        end
    endtask

    // Stand-in lanes for one factor run. Each column the pivot owner reports
    // after a few cycles, and every lane is done a random time after y_k.
    task automatic run_factor(input int fail_column);
        wait_for("exponent start", exponent_start, 5000);
        if (phase != 3'd2) begin
            fail("exponent pass outside FACTOR");
        end
        repeat (5) @(negedge clk);
        for (int slot = 0; slot < 4; slot++) begin
            exponent_valid = 4'hF;
            for (int l = 0; l < 4; l++) begin
                exponent_row[4*l+:4] = 4'(l + 4 * slot);
                exponent_bits[6*l+:6] = 6'd25;
            end
            @(negedge clk);
            if (slot == 0 && !column_start) begin
                fail("column 0 does not start six cycles after the exponent pass");
            end
        end
        exponent_valid = '0;
        for (int k = 0; k < 16; k++) begin
            int delay;
            if (k > 0) begin
                wait_for("column start", column_start, 400);
            end
            if (column != 4'(k)) begin
                fail($sformatf("column %0d started, expected %0d", column, k));
            end
            if (k > 0 && !row_swap) begin
                fail("no row buffer swap with the column start");
            end
            if (signed'(column_shift) != -8'sd1) begin
                fail($sformatf("column shift %0d", signed'(column_shift)));
            end
            column_done = '0;
            repeat (k + 3) @(negedge clk);
            pivot_valid[k % 4] = 1'b1;
            pivot_value[48*(k%4)+:48] = k == fail_column ? 48'd65535 : 48'd500000000;
            pivot_accepted[k % 4] = k != fail_column;
            @(negedge clk);
            pivot_valid = '0;
            pivot_accepted = '0;
            if (k == fail_column) begin
                repeat (3) @(negedge clk);
                if (phase != 3'd0 || !pivot_failed || pivot_column != 4'(k)) begin
                    fail($sformatf("pivot below the floor: phase %0d flag %0d column %0d", phase, pivot_failed, pivot_column));
                end
                return;
            end
            if (!rsqrt_in_valid || rsqrt_in_value != 40'd500000000) begin
                fail("no rsqrt request the cycle after the pivot");
            end
            wait_for("scale", scale_valid, 20);
            @(negedge clk);
            report_valid = 4'b0001;
            report_row = {12'd0, 4'(k)};
            report_magnitude = {15'd0, 5'(14)};
            @(negedge clk);
            report_valid = '0;
            delay = $urandom_range(12);
            for (int l = 0; l < 4; l++) begin
                repeat ($urandom_range(3)) @(negedge clk);
                column_done[l] = 1'b1;
                @(negedge clk);
                if (l < 3 && (column_start || phase == 3'd3)) begin
                    fail("column ended before every lane was done");
                end
            end
            if (k == 15) begin
                if (phase != 3'd3 || !slot_active) begin
                    fail("EMIT does not start the cycle after column 15");
                end
            end else if (!column_start) begin
                fail("next column does not start the cycle after the last lane");
            end
            if (k % 2 == 0) begin
                fork
                    late_report(k);
                join_none
            end
        end
    endtask

    // The lanes' last reports of a column arrive two cycles after the barrier.
    // We send one for row k that raises the column maximum, so X_k is 15 - (20
    // - F_k) = 18 for even columns and 15 - (14 - F_k) = 24 for odd ones, with
    // F_k = 30 - 3 + c_k = 23.
    task automatic late_report(input int k);
        @(negedge clk);
        report_valid = 4'b0100;
        report_row = {4'd0, 4'(k), 8'd0};
        report_magnitude = {5'd0, 5'd20, 10'd0};
        @(negedge clk);
        report_valid = '0;
    endtask

    task automatic check_row_exponents();
        for (int k = 0; k < 16; k++) begin
            if (signed'(row_exponent[8*k+:8]) != (k % 2 == 0 ? 8'sd18 : 8'sd24)) begin
                fail($sformatf("X_%0d is %0d", k, signed'(row_exponent[8*k+:8])));
            end
        end
        if (signed'(exponent_min) != 8'sd18) begin
            fail($sformatf("smallest row exponent %0d", signed'(exponent_min)));
        end
    endtask

    // EMIT with a row dropped by the weight port
    task automatic run_emit(input int drop_row);
        int rows_ended;
        if (!emit_start) begin
            fail("no emit start");
        end
        check_slots(0, drop_row);
        emit_drop = 1'b1;
        emit_held = 1'b1;
        emit_resume_row = 4'(drop_row);
        repeat (12) @(negedge clk);
        if (slot_active) begin
            fail("slots go on while the weight port drops");
        end
        emit_held = 1'b0;
        wait_for("resume", emit_resume, 20);
        emit_drop = 1'b0;
        @(negedge clk);
        check_slots(drop_row, 15);
        if (slot_active) begin
            fail("slots after row 15");
        end
        repeat (10) @(negedge clk);
        check_row_exponents();
        factor_taken = 1'b1;
        @(negedge clk);
        factor_taken = 1'b0;
        if (phase != 3'd4 || !factor_valid || !imaging_start) begin
            fail($sformatf("after the last factor beat: phase %0d factor valid %0d", phase, factor_valid));
        end
    endtask

    // Every lane's own phase and flush follow the shared ones in every cycle
    always @(negedge clk) begin
        if (lane_phase_copy != {4{lane_phase}} || lane_flush_copy != {4{lane_flush}}) begin
            fail($sformatf("lane copies: phase %h flush %b, shared %0d %0d", lane_phase_copy, lane_flush_copy, lane_phase, lane_flush));
        end
    end

    // Row ends reach the weight port six cycles after the row's last slot
    int last_slot_cycle [16];
    always @(negedge clk) begin
        if (slot_active && slot_last && phase == 3'd3) begin
            last_slot_cycle[slot_column] = cycle;
        end
        if (emit_row_end && cycle - last_slot_cycle[emit_row] != 6) begin
            fail($sformatf("row %0d ends %0d cycles after its last slot", emit_row, cycle - last_slot_cycle[emit_row]));
        end
    end

    // IMAGING: reads of 2p and 2p+1, the pixel loads, 40 slots from the
    // first load on and 48 cycles
    task automatic run_pixels(input int count);
        int start;
        tile_valid = 1'b1;
        for (int p = 0; p < count; p++) begin
            wait_for("pixel read", read_enable, 100);
            start = cycle;
            if (read_address != 8'(2 * p)) begin
                fail($sformatf("pixel %0d first read at %0d", p, read_address));
            end
            @(negedge clk);
            if (!read_enable || read_address != 8'(2 * p + 1) || tile_done != (p == 127)) begin
                fail($sformatf("pixel %0d second read", p));
            end
            @(negedge clk);
            if (pixel_load != 2'b01 || !slot_active) begin
                fail("first half of the pixel register or first slot");
            end
            fork
                check_slots(0, 15);
                begin
                    @(negedge clk);
                    if (pixel_load != 2'b10) begin
                        fail("second half of the pixel register");
                    end
                end
            join
            if (p > 0 && p % 2 == 0) begin
                weight_valid = 1'b1;
                weight_index = 4'd15;
                weight_zero_norm = 1'b1;
                @(negedge clk);
                weight_valid = 1'b0;
                weight_zero_norm = 1'b0;
            end
            while (!read_enable && cycle - start < PIXEL_CYCLES + 2) begin
                @(negedge clk);
            end
            if (p < count - 1 && cycle - start != PIXEL_CYCLES) begin
                fail($sformatf("pixel %0d took %0d cycles", p, cycle - start));
            end
        end
    endtask

    // The sample window: a vector every 72 cycles, 2^n in all. The exponent
    // pass starts 74 cycles after the last walk start, once the lanes have
    // written the last entry.
    int accepts = 0;
    int last_accept = -1;
    int last_walk = -1;
    always @(negedge clk) begin
        if (walk_start) begin
            last_walk = cycle;
        end
        if (exponent_start && cycle - last_walk != WALK_CYCLES + 2) begin
            fail($sformatf("exponent pass %0d cycles after the last walk start", cycle - last_walk));
        end
        if (sample_accept) begin
            if (last_accept >= 0 && cycle - last_accept != WALK_CYCLES) begin
                fail($sformatf("vector taken %0d cycles after the previous one", cycle - last_accept));
            end
            last_accept = cycle;
            accepts++;
        end
        if (smp_ready && phase != 3'd1) begin
            fail("smp_ready outside PRESCAN");
        end
    end

    initial begin
        if (!$value$plusargs("pivot=%d", pivot_run)) begin
            pivot_run = 0;
        end
        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        @(negedge clk);

        // PRESCAN of 32 vectors, factor, EMIT with a dropped row, pixels
        command(3'd1, 22'h120205);
        if (phase != 3'd1 || product_shift != 4'd2 || exponent_offset != 5'd3) begin
            fail("PRESCAN command");
        end
        smp_valid = 1'b1;
        wait_for("first vector", smp_ready, 10);
        fork
            run_factor(pivot_run != 0 ? 3 : 99);
        join_none
        while (accepts < 32) begin
            @(negedge clk);
        end
        smp_valid = 1'b0;
        wait fork;
        if (accepts != 32) begin
            fail($sformatf("%0d vectors taken", accepts));
        end
        if (pivot_run == 0) begin
            run_emit(5);
            run_pixels(3);
            imaging_commands();
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Commands after the factor
    task automatic imaging_commands();

        // STOP in the last cycle of a pixel leaves IMAGING, keeps the factor
        // valid and aborts the stream. The lanes stay in IMAGING for two more
        // cycles, unflushed, so that the pixel's last partial sums reach the
        // pixel norm.
        wait_for("pixel read", read_enable, 100);
        tile_valid = 1'b0;
        repeat (PIXEL_CYCLES - 2) @(negedge clk);
        command(3'd3, 22'd0);
        if (phase != 3'd0 || !stream_abort || !weight_discard || !factor_valid) begin
            fail($sformatf("STOP in IMAGING: phase %0d abort %0d", phase, stream_abort));
        end
        for (int tail = 0; tail < 3; tail++) begin
            if (lane_phase != (tail < 2 ? 3'd4 : 3'd0) || lane_flush) begin
                fail($sformatf("cycle %0d after the pixel: lane phase %0d flush %0d", tail + 1, lane_phase, lane_flush));
            end
            @(negedge clk);
        end
        while (lane_phase != 3'd0) begin
            @(negedge clk);
        end
        if (read_enable) begin
            fail("pixel read after STOP");
        end

        // IMAGE from IDLE returns to IMAGING with a valid factor
        command(3'd2, 22'h050000);
        if (phase != 3'd4 || weight_shift != 6'd5) begin
            fail("IMAGE from IDLE");
        end

        // BIST ignores commands and returns to IDLE when the controller is done
        command(3'd4, 22'd0);
        if (phase != 3'd5 || !bist_start || factor_valid) begin
            fail("BIST command");
        end
        command(3'd1, 22'h000205);
        if (phase != 3'd5) begin
            fail("command taken in BIST");
        end
        repeat (20) @(negedge clk);
        bist_done = 1'b1;
        @(negedge clk);
        @(negedge clk);
        if (phase != 3'd0) begin
            fail("BIST does not return to IDLE");
        end

        // The zero-norm count as Gray code: one pixel in two had zero norm
        if (zero_norm_gray != 16'd1) begin
            fail($sformatf("zero-norm Gray code %h", zero_norm_gray));
        end
    endtask

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
