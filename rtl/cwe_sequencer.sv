// Phase control of the engine. PRESCAN counts the vectors and opens smp_ready
// once per 72-cycle walk, FACTOR runs the exponent pass and then starts each of
// the 16 columns when every lane has finished the previous one, EMIT and
// IMAGING step all lanes through the same 40 slots in lock step, and BIST hands
// the macros to the BIST controller. The lanes schedule their own reads, so
// this unit keeps only the column state, the exponents and the handshakes.
module cwe_sequencer (
    input  logic         clk,
    input  logic         reset_n,

    // Commands
    input  logic         command_valid,
    input  logic [2:0]   command_code,
    input  logic [21:0]  command_config,

    // Status
    output logic [2:0]   phase,
    output logic         factor_valid,
    output logic         pivot_failed,
    output logic [3:0]   pivot_column,
    output logic         ovf,
    output logic         fsat,
    output logic         tlast_flag,
    output logic [15:0]  zero_norm_gray,

    // Sample port
    input  logic         sample_accept,
    output logic         sample_ready_next,

    // Lane control
    output logic [2:0]   lane_phase,
    (* keep_copy *)
    output logic         lane_flush,
    output logic [11:0]  lane_phase_copy,
    output logic [3:0]   lane_flush_copy,
    output logic [3:0]   lane_cancel_copy,
    output logic         walk_start,
    output logic         walk_first,
    output logic [3:0]   product_shift,
    output logic         exponent_start,
    output logic [4:0]   exponent_offset,
    output logic         column_start,
    output logic [3:0]   column,
    output logic [7:0]   column_shift,
    output logic         scale_valid,
    output logic         row_swap,
    output logic         slot_active,
    output logic [3:0]   slot_valid,
    output logic [15:0]  slot_row,
    output logic [3:0]   slot_column,
    output logic         slot_first,
    output logic         slot_last,
    output logic [31:0]  slot_shift,
    output logic [7:0]   slot_exponent,

    // Lane reports
    input  logic [3:0]   overflow,
    input  logic [3:0]   saturated,
    input  logic [3:0]   exponent_valid,
    input  logic [15:0]  exponent_row,
    input  logic [23:0]  exponent_bits,
    input  logic [3:0]   pivot_valid,
    input  logic [3:0]   pivot_accepted,
    input  logic [191:0] pivot_value,
    input  logic [3:0]   report_valid,
    input  logic [15:0]  report_row,
    input  logic [19:0]  report_magnitude,
    input  logic [3:0]   column_done,

    // Shared reciprocal square root
    output logic         rsqrt_in_valid,
    output logic [39:0]  rsqrt_in_value,
    input  logic         rsqrt_out_valid,
    input  logic [6:0]   rsqrt_out_shift,
    input  logic         norm_rsqrt_valid,
    input  logic [39:0]  norm_rsqrt_value,
    output logic         norm_rsqrt_out_valid,

    // Pixel norm
    input  logic         pixel_ready,
    input  logic         weight_valid,
    input  logic [3:0]   weight_index,
    input  logic         weight_ready,
    input  logic         weight_zero_norm,
    output logic [127:0] row_exponent,
    output logic [7:0]   exponent_min,
    output logic [5:0]   weight_shift,

    // Stream port and tile store
    output logic         stream_enable,
    output logic         stream_abort,
    output logic         tile_done,
    input  logic         tile_valid,
    input  logic         tile_buffer,
    input  logic         tlast_error,
    output logic         read_enable,
    output logic         read_buffer,
    output logic [7:0]   read_address,
    output logic [1:0]   pixel_load,

    // Weight port
    output logic         emit_start,
    output logic         imaging_start,
    output logic         weight_discard,
    output logic         emitting,
    output logic         imaging,
    output logic         emit_row_end,
    output logic [3:0]   emit_row,
    output logic         emit_resume,
    input  logic         emit_drop,
    input  logic         emit_held,
    input  logic [3:0]   emit_resume_row,
    input  logic         factor_taken,

    // Memory BIST
    output logic         bist_start,
    input  logic         bist_done,

    // Region gate activity
    output logic         phase_move,
    output logic         walk_active,
    output logic         column_running,
    output logic         pixel_busy,
    output logic [1:0]   pixel_tail
);

    localparam logic [2:0] PHASE_IDLE    = 3'd0;
    localparam logic [2:0] PHASE_PRESCAN = 3'd1;
    localparam logic [2:0] PHASE_FACTOR  = 3'd2;
    localparam logic [2:0] PHASE_EMIT    = 3'd3;
    localparam logic [2:0] PHASE_IMAGING = 3'd4;
    localparam logic [2:0] PHASE_BIST    = 3'd5;

    localparam logic [2:0] COMMAND_PRESCAN = 3'd1;
    localparam logic [2:0] COMMAND_IMAGE   = 3'd2;
    localparam logic [2:0] COMMAND_STOP    = 3'd3;
    localparam logic [2:0] COMMAND_BIST    = 3'd4;

    localparam int WALK_CYCLES = 72;
    localparam int PIXEL_CYCLES = 48;

    // Slot of lane l: its s-th row of M in ascending order
    function automatic logic [3:0] lane_m_row(input int lane, input logic [1:0] slot);
        logic [15:0] rows;
        case (lane)
            0:       rows = {4'd15, 4'd8, 4'd4, 4'd3};
            1:       rows = {4'd14, 4'd9, 4'd6, 4'd1};
            2:       rows = {4'd13, 4'd10, 4'd5, 4'd2};
            default: rows = {4'd12, 4'd11, 4'd7, 4'd0};
        endcase
        return rows[4*slot+:4];
    endfunction

    // Settings taken with the commands
    logic [3:0]  prescan_log;
    logic [3:0]  prescan_shift;
    logic [5:0]  output_shift;

    // Command decode
    logic        command_pending;
    logic        command_waiting;
    logic [1:0]  stream_settle;
    logic        command_take;
    logic        do_prescan;
    logic        do_image;
    logic        do_stop;
    logic        do_bist;
    logic        leave;
    logic        imaging_entry;
    logic        stream_phase;
    logic [2:0]  phase_next;
    logic [2:0]  lane_phase_next;
    logic        lane_flush_next;

    // Prescan
    logic [10:0] vectors_taken;
    logic [6:0]  walk_cycle;
    logic        prescan_finish;
    logic [1:0]  prescan_drain;

    // Factor
    logic [2:0]        exponent_timer;
    logic              exponent_wait;
    logic signed [5:0] coil_exponent [16];
    logic signed [5:0] exponent_next [16];
    logic signed [7:0] full_exponent [16];
    logic signed [7:0] row_x         [16];
    logic signed [7:0] column_max;
    logic signed [7:0] report_max;
    logic signed [7:0] report_difference [4];
    logic signed [7:0] report_candidate [4];
    logic signed [7:0] pair_max [2];
    logic [3:0]        report_seen;
    logic              column_armed;
    logic              barrier;
    logic [3:0]        x_store;
    logic [3:0]        x_column;
    logic              pivot_seen;
    logic [47:0]       pivot_sum;
    logic              pivot_passed;
    logic              factor_rsqrt_valid;
    logic [39:0]       factor_rsqrt_value;
    logic [7:0]        rsqrt_owner;
    logic              pivot_fail;

    // EMIT and IMAGING slots
    logic        slot_issue;
    logic [3:0]  slot_k;
    logic [1:0]  slot_s;
    logic        slot_window_end;
    logic        emit_issuing;
    logic        emit_begin;
    logic        slot_terms;
    logic [3:0]  emit_flight;
    logic        emit_rewind;
    logic [5:0]  row_end_delay_valid;
    logic [3:0]  row_end_delay_row [6];
    logic        pixel_busy_next;
    logic [1:0]  pixel_tail_next;
    logic [5:0]  pixel_cycle;
    logic [6:0]  pixel_index;
    logic        pixel_start;
    logic        imaging_slots;
    logic        pixel_end;
    logic [2:0]  pixels_in_flight;
    logic [2:0]  stale_pixels;

    // BIST
    logic        bist_armed;

    // Zero-norm count
    logic [15:0] zero_norm_count;
    logic        zero_norm_moved;

    // The port may take beats up to the cycle after a failed pivot, and their
    // words reach the tile banks two cycles later. A command that arrives in
    // the two cycles after the failure waits until they are written, so that
    // a PRESCAN never finds a tile write in flight.
    assign command_pending = command_valid || command_waiting;
    assign command_take = command_pending && stream_settle == '0 && phase != PHASE_BIST;
    assign do_prescan = command_take && command_code == COMMAND_PRESCAN;
    assign do_image = command_take && command_code == COMMAND_IMAGE && phase == PHASE_IDLE && factor_valid;
    assign do_stop = command_take && command_code == COMMAND_STOP && phase != PHASE_IDLE;
    assign do_bist = command_take && command_code == COMMAND_BIST;
    assign leave = do_prescan || do_stop || do_bist;
    assign imaging_entry = do_image || (phase == PHASE_EMIT && factor_taken && !leave);
    assign stream_phase = phase == PHASE_FACTOR || phase == PHASE_EMIT || phase == PHASE_IMAGING;

    // Every cycle at whose end the phase register moves, for the region gates
    assign phase_move = leave || do_image || prescan_finish || pivot_fail || emit_begin
        || (phase == PHASE_EMIT && factor_taken) || (phase == PHASE_BIST && bist_armed && bist_done);

    // Phase
    always_comb begin
        phase_next = phase;
        if (do_prescan) begin
            phase_next = PHASE_PRESCAN;
        end else if (do_image) begin
            phase_next = PHASE_IMAGING;
        end else if (do_stop) begin
            phase_next = PHASE_IDLE;
        end else if (do_bist) begin
            phase_next = PHASE_BIST;
        end else if (prescan_finish) begin
            phase_next = PHASE_FACTOR;
        end else if (pivot_fail) begin
            phase_next = PHASE_IDLE;
        end else if (emit_begin) begin
            phase_next = PHASE_EMIT;
        end else if (phase == PHASE_EMIT && factor_taken) begin
            phase_next = PHASE_IMAGING;
        end else if (phase == PHASE_BIST && bist_armed && bist_done) begin
            phase_next = PHASE_IDLE;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= PHASE_IDLE;
            prescan_log <= 4'd5;
            prescan_shift <= '0;
            output_shift <= '0;
        end else begin
            phase <= phase_next;
            if (do_prescan) begin
                prescan_log <= command_config[3:0];
                prescan_shift <= command_config[11:8];
                output_shift <= command_config[21:16];
            end else if (do_image) begin
                output_shift <= command_config[21:16];
            end
        end
    end

    // A pixel that has started runs to its end after a command, so the pixel
    // norm never holds part of a pixel. Its last partial sums leave the lanes
    // two cycles after the pixel loop ends, which pixel_tail covers.
    // Everything else in the lanes is flushed when a command or a failed pivot
    // ends its phase.
    assign lane_phase = pixel_busy || pixel_tail != '0 ? PHASE_IMAGING : phase;
    assign lane_phase_next = pixel_busy_next || pixel_tail_next != '0 ? PHASE_IMAGING : phase_next;
    assign lane_flush_next = (leave && !pixel_busy) || pivot_fail;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stream_settle <= '0;
            command_waiting <= 1'b0;
        end else begin
            stream_settle <= {stream_settle[0], pivot_fail};
            command_waiting <= command_pending && stream_settle != '0;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lane_flush <= 1'b0;
            stream_abort <= 1'b0;
            weight_discard <= 1'b0;
            emit_start <= 1'b0;
            imaging_start <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            lane_flush <= lane_flush_next;
            stream_abort <= (leave && stream_phase) || do_bist;
            weight_discard <= leave;
            emit_start <= emit_begin;
            imaging_start <= imaging_entry;
            bist_start <= do_bist;
        end
    end

    // Lane copies
    // Each lane takes phase and flush from registers of its own, loaded with
    // the next value of lane_phase and lane_flush, because a single register
    // driving all four lanes across the die started the worst setup paths.
    // Synthesis would merge the copies back into one flop, so they carry
    // keep_copy. lane_phase and lane_flush remain for the operands and the
    // pixel norm, and lane_flush is marked too, or it would be folded into
    // one of the copies. The cancel copy is high in the first cycle of the
    // phase that a command enters, when the lanes drop the inverse bank
    // access that they decided in the command's cycle.
    for (genvar lane = 0; lane < 4; lane++) begin : lane_copy
        (* keep_copy *) logic [2:0] phase_copy;
        (* keep_copy *) logic       flush_copy;
        (* keep_copy *) logic       cancel_copy;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                phase_copy <= PHASE_IDLE;
                flush_copy <= 1'b0;
                cancel_copy <= 1'b0;
            end else begin
                phase_copy <= lane_phase_next;
                flush_copy <= lane_flush_next;
                cancel_copy <= leave;
            end
        end

        assign lane_phase_copy[3*lane+:3] = phase_copy;
        assign lane_flush_copy[lane] = flush_copy;
        assign lane_cancel_copy[lane] = cancel_copy;
    end

    // Copies equal to the shared signals
    lane_copies_equal: assert property (@(posedge clk) disable iff (!reset_n)
        lane_phase_copy == {4{lane_phase}} && lane_flush_copy == {4{lane_flush}}
        && lane_cancel_copy == {4{weight_discard}});

    assign stream_enable = stream_phase;
    assign emitting = phase == PHASE_EMIT;
    assign product_shift = prescan_shift;
    assign exponent_offset = 5'(prescan_log) - 5'(prescan_shift);
    assign weight_shift = output_shift;

    // Status flags, cleared by a PRESCAN command
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            factor_valid <= 1'b0;
            pivot_failed <= 1'b0;
            pivot_column <= '0;
            ovf <= 1'b0;
            fsat <= 1'b0;
            tlast_flag <= 1'b0;
        end else if (do_prescan) begin
            factor_valid <= 1'b0;
            pivot_failed <= 1'b0;
            pivot_column <= '0;
            ovf <= 1'b0;
            fsat <= 1'b0;
            tlast_flag <= 1'b0;
        end else begin
            if (do_bist || (leave && (phase == PHASE_FACTOR || phase == PHASE_EMIT))) begin
                factor_valid <= 1'b0;
            end else if (phase == PHASE_EMIT && factor_taken) begin
                factor_valid <= 1'b1;
            end
            if (pivot_fail) begin
                pivot_failed <= 1'b1;
                pivot_column <= column;
            end
            if (|overflow) begin
                ovf <= 1'b1;
            end
            if (|saturated) begin
                fsat <= 1'b1;
            end
            if (tlast_error) begin
                tlast_flag <= 1'b1;
            end
        end
    end

    // Prescan walk: a vector is taken only in the last walk cycle or while the
    // walk is idle, and the last walk hands over to the exponent pass. The
    // lanes write the last entry of a walk in walk cycle 75, so the exponent
    // pass waits two cycles and its first read is placed in cycle 76.
    assign prescan_finish = phase == PHASE_PRESCAN && !leave && walk_active && walk_cycle == 7'd71 && vectors_taken == 11'd1 << prescan_log;
    assign sample_ready_next = phase == PHASE_PRESCAN && !leave && !sample_accept && !pixel_busy
        && vectors_taken < 11'd1 << prescan_log && (!walk_active || walk_cycle >= 7'(WALK_CYCLES - 2));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            vectors_taken <= '0;
            walk_active <= 1'b0;
            walk_cycle <= '0;
            walk_start <= 1'b0;
            walk_first <= 1'b0;
        end else begin
            walk_start <= sample_accept && !leave;
            walk_first <= vectors_taken == '0;
            if (leave) begin
                vectors_taken <= '0;
                walk_active <= 1'b0;
            end else if (sample_accept) begin
                vectors_taken <= vectors_taken + 11'd1;
                walk_active <= 1'b1;
                walk_cycle <= '0;
            end else if (walk_active) begin
                walk_cycle <= walk_cycle + 7'd1;
                if (walk_cycle == 7'(WALK_CYCLES - 1)) begin
                    walk_active <= 1'b0;
                end
            end
        end
    end

    // Exponent pass: every lane reads its four diagonal words, and column 0
    // starts six cycles after the pass, once c_0 has come back.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            prescan_drain <= '0;
            exponent_start <= 1'b0;
            exponent_wait <= 1'b0;
            exponent_timer <= '0;
        end else begin
            prescan_drain <= leave ? 2'b00 : {prescan_drain[0], prescan_finish};
            exponent_start <= prescan_drain[1] && !leave;
            if (leave || pivot_fail) begin
                exponent_wait <= 1'b0;
            end else if (exponent_start) begin
                exponent_wait <= 1'b1;
                exponent_timer <= '0;
            end else if (exponent_wait) begin
                exponent_timer <= exponent_timer + 3'd1;
                if (exponent_timer == 3'd4) begin
                    exponent_wait <= 1'b0;
                end
            end
        end
    end

    // One enable for the whole table, with the hold written as AND-OR, so
    // that the table sits behind one clock gate rather than sixteen entries
    // of six flops on the free-running clock
    always_comb begin
        for (int coil = 0; coil < 16; coil++) begin
            logic hit;
            logic signed [5:0] written;
            hit = 1'b0;
            written = '0;
            for (int lane = 0; lane < 4; lane++) begin
                if (exponent_valid[lane] && exponent_row[4*lane+:4] == 4'(coil)) begin
                    hit = 1'b1;
                    written = 6'((signed'({2'b00, exponent_bits[6*lane+:6]}) - 8'sd29 - 8'(signed'(exponent_offset))) >>> 1);
                end
            end
            exponent_next[coil] = ({6{hit}} & written) | ({6{!hit}} & coil_exponent[coil]);
        end
    end

    always_ff @(posedge clk) begin
        if (exponent_valid != '0) begin
            for (int coil = 0; coil < 16; coil++) begin
                coil_exponent[coil] <= exponent_next[coil];
            end
        end
    end

    assign column_shift = 8'(coil_exponent[column]) + 8'(signed'(exponent_offset));

    // Pivot check and the rsqrt request of the column. A pivot below 2^16
    // counts as a failure, because coils that are equal up to rounding leave
    // a small positive one. The owning lane makes the test as it registers
    // the sum, so a failed pivot reaches the phase from a register.
    always_comb begin
        pivot_seen = |pivot_valid;
        pivot_sum = '0;
        pivot_passed = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            if (pivot_valid[lane]) begin
                pivot_sum = pivot_value[48*lane+:48];
                pivot_passed = pivot_accepted[lane];
            end
        end
    end

    assign pivot_fail = phase == PHASE_FACTOR && !leave && pivot_seen && !pivot_passed;

    pivot_test_unchanged: assert property (@(posedge clk) disable iff (!reset_n)
        !pivot_seen || pivot_passed == (!pivot_sum[47] && pivot_sum[46:16] != '0));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            factor_rsqrt_valid <= 1'b0;
            rsqrt_owner <= '0;
        end else begin
            factor_rsqrt_valid <= phase == PHASE_FACTOR && !leave && pivot_seen && pivot_passed;
            rsqrt_owner <= {rsqrt_owner[6:0], factor_rsqrt_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (pivot_seen) begin
            factor_rsqrt_value <= pivot_sum[39:0];
        end
    end

    // The rsqrt answers exactly eight cycles later, so a shift register of the
    // requester routes each answer back.
    assign rsqrt_in_valid = factor_rsqrt_valid || norm_rsqrt_valid;
    assign rsqrt_in_value = factor_rsqrt_valid ? factor_rsqrt_value : norm_rsqrt_value;
    assign scale_valid = rsqrt_out_valid && rsqrt_owner[7] && phase == PHASE_FACTOR;
    assign norm_rsqrt_out_valid = rsqrt_out_valid && !rsqrt_owner[7];

    // Column loop
    assign barrier = phase == PHASE_FACTOR && !leave && !pivot_fail && column_running && column_armed && &column_done;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_start <= 1'b0;
            row_swap <= 1'b0;
            column <= '0;
            column_running <= 1'b0;
            column_armed <= 1'b0;
        end else begin
            column_start <= 1'b0;
            row_swap <= 1'b0;
            column_armed <= column_running && !column_start;
            if (leave || pivot_fail) begin
                column_running <= 1'b0;
            end else if (exponent_wait && exponent_timer == 3'd4) begin
                column_start <= 1'b1;
                column <= '0;
                column_running <= 1'b1;
                column_armed <= 1'b0;
            end else if (barrier) begin
                column_armed <= 1'b0;
                if (column == 4'd15) begin
                    column_running <= 1'b0;
                end else begin
                    column_start <= 1'b1;
                    row_swap <= 1'b1;
                    column <= column + 4'd1;
                end
            end
        end
    end

    // G_k = h_k - 3 and F_k = G_k + c_k arrive with y_k
    always_ff @(posedge clk) begin
        if (scale_valid) begin
            full_exponent[column] <= signed'({1'b0, rsqrt_out_shift}) - 8'sd3 + 8'(coil_exponent[column]);
        end
    end

    // Row exponent X_k = 15 - max over the column of mag(Mm_jk) - F_j. Each
    // report's difference is registered and then folded into the column
    // maximum by a tree. The last reports of a column arrive two cycles after
    // the barrier and are folded a cycle later, so X_k is stored four cycles
    // after it. No report of the next column can come that early, because its
    // first one waits for the next pivot and the rsqrt.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            report_difference[lane] = signed'({3'b000, report_magnitude[5*lane+:5]}) - full_exponent[report_row[4*lane+:4]];
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            report_seen <= '0;
        end else begin
            report_seen <= report_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (report_valid[lane]) begin
                report_candidate[lane] <= report_difference[lane];
            end
        end
    end

    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            pair_max[pair] = -8'sd128;
            if (report_seen[2 * pair] && report_candidate[2 * pair] > pair_max[pair]) begin
                pair_max[pair] = report_candidate[2 * pair];
            end
            if (report_seen[2 * pair + 1] && report_candidate[2 * pair + 1] > pair_max[pair]) begin
                pair_max[pair] = report_candidate[2 * pair + 1];
            end
        end
        report_max = column_max;
        if (pair_max[0] > report_max) begin
            report_max = pair_max[0];
        end
        if (pair_max[1] > report_max) begin
            report_max = pair_max[1];
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_max <= -8'sd128;
            x_store <= '0;
            x_column <= '0;
        end else begin
            x_store <= {x_store[2:0], barrier};
            if (barrier) begin
                x_column <= column;
            end
            if (x_store[3] || exponent_start) begin
                column_max <= -8'sd128;
            end else begin
                column_max <= report_max;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (x_store[3]) begin
            row_x[x_column] <= 8'sd15 - column_max;
            if (x_column == '0 || 8'sd15 - column_max < signed'(exponent_min)) begin
                exponent_min <= 8'sd15 - column_max;
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            row_exponent[8*k+:8] = row_x[k];
        end
    end

    // EMIT and IMAGING slots: row or output k takes floor(k/4) + 1 slots, and
    // in slot s lane l works on its s-th row of M if that row is at most k.
    assign slot_window_end = slot_s == slot_k[3:2];
    assign imaging_slots = pixel_busy && pixel_cycle >= 6'd1 && pixel_cycle <= 6'd40;
    assign emit_begin = barrier && column == 4'd15;
    assign slot_issue = (emit_issuing && !emit_drop && !leave) || emit_begin || imaging_slots;

    // A pixel that a command interrupts finishes its slots without terms, so
    // the inverse banks stay off in the new phase and its weights are dropped.
    assign slot_terms = !leave && (emit_begin || phase == PHASE_EMIT || phase == PHASE_IMAGING);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_active <= 1'b0;
            slot_valid <= '0;
            slot_k <= '0;
            slot_s <= '0;
        end else begin
            slot_active <= slot_issue;
            for (int lane = 0; lane < 4; lane++) begin
                slot_valid[lane] <= slot_issue && slot_terms && lane_m_row(lane, slot_s) <= slot_k;
            end
            if (emit_rewind) begin
                slot_k <= emit_resume_row;
                slot_s <= '0;
            end else if (exponent_start || pixel_start) begin
                slot_k <= '0;
                slot_s <= '0;
            end else if (slot_issue) begin
                if (slot_window_end) begin
                    slot_k <= slot_k + 4'd1;
                    slot_s <= '0;
                end else begin
                    slot_s <= slot_s + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_issue) begin
            slot_column <= slot_k;
            slot_first <= slot_s == '0;
            slot_last <= slot_window_end;
            slot_exponent <= row_x[slot_k];
            for (int lane = 0; lane < 4; lane++) begin
                slot_row[4*lane+:4] <= lane_m_row(lane, slot_s);
                slot_shift[8*lane+:8] <= full_exponent[lane_m_row(lane, slot_s)] - row_x[slot_k];
            end
        end
    end

    // EMIT: issue the 16 rows, and send them again from the first one the
    // weight port dropped once the dropped ones have left the lanes.
    assign emit_rewind = phase == PHASE_EMIT && !leave && emit_drop && !emit_resume && emit_flight == '0 && !emit_held;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            emit_issuing <= 1'b0;
            emit_flight <= '0;
            emit_resume <= 1'b0;
        end else begin
            emit_resume <= emit_rewind;
            if (slot_issue && !imaging_slots) begin
                emit_flight <= 4'd8;
            end else if (emit_flight != '0) begin
                emit_flight <= emit_flight - 4'd1;
            end
            if (leave || (phase != PHASE_EMIT && !emit_begin)) begin
                emit_issuing <= 1'b0;
            end else if (emit_rewind) begin
                emit_issuing <= 1'b1;
            end else if (slot_issue && slot_k == 4'd15 && slot_window_end) begin
                emit_issuing <= 1'b0;
            end else if (emit_begin) begin
                emit_issuing <= 1'b1;
            end
        end
    end

    // The lanes put a row's last result on their buses six cycles after its
    // slot, and the weight port takes the row end with it.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            row_end_delay_valid <= '0;
        end else begin
            row_end_delay_valid <= {row_end_delay_valid[4:0], slot_active && slot_last && phase == PHASE_EMIT};
        end
    end

    always_ff @(posedge clk) begin
        if (slot_active) begin
            row_end_delay_row[0] <= slot_column;
        end
        // The stages move together while any row end is in flight, so that
        // they share one clock gate. A stage without a row end may take a
        // stale row, which the weight port never reads.
        if (row_end_delay_valid[4:0] != '0) begin
            for (int stage = 1; stage < 6; stage++) begin
                row_end_delay_row[stage] <= row_end_delay_row[stage-1];
            end
        end
    end

    assign emit_row_end = row_end_delay_valid[5];
    assign emit_row = row_end_delay_row[5];

    // IMAGING pixel loop: the first tile read, 40 slots issued from the cycle
    // of the second read on, and the lane pipeline make 48 cycles, and the
    // next pixel starts in cycle 48. The first slots need only coils 0 to 7,
    // whose half of the pixel register is loaded before their pixel buses.
    assign pixel_start = phase == PHASE_IMAGING && !leave && tile_valid && pixel_ready
        && (!pixel_busy || pixel_cycle == 6'(PIXEL_CYCLES - 1));
    assign pixel_busy_next = pixel_start || (pixel_busy && pixel_cycle != 6'(PIXEL_CYCLES - 1));
    assign pixel_tail_next = {pixel_tail[0], pixel_busy && pixel_cycle == 6'(PIXEL_CYCLES - 1)};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pixel_busy <= 1'b0;
            pixel_tail <= '0;
            pixel_cycle <= '0;
            pixel_index <= '0;
            read_enable <= 1'b0;
            tile_done <= 1'b0;
            pixel_load <= '0;
        end else begin
            read_enable <= pixel_start || (pixel_busy && pixel_cycle == 6'd0 && phase == PHASE_IMAGING && !leave);
            tile_done <= pixel_busy && pixel_cycle == 6'd0 && pixel_index == 7'd127;
            pixel_load <= {pixel_busy && pixel_cycle == 6'd2, pixel_busy && pixel_cycle == 6'd1};
            pixel_busy <= pixel_busy_next;
            pixel_tail <= pixel_tail_next;
            if (pixel_start) begin
                pixel_cycle <= '0;
            end else if (pixel_busy) begin
                pixel_cycle <= pixel_cycle + 6'd1;
            end
            if (imaging_entry) begin
                pixel_index <= '0;
            end else if (pixel_busy && pixel_cycle == 6'd0) begin
                pixel_index <= pixel_index + 7'd1;
            end
        end
    end

    // Pixels that were in flight when IMAGING was entered again belong to an
    // aborted tile, so the weight port drops their weights.
    assign pixel_end = weight_valid && weight_ready && weight_index == 4'd15;
    assign imaging = phase == PHASE_IMAGING && stale_pixels == '0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pixels_in_flight <= '0;
            stale_pixels <= '0;
        end else begin
            pixels_in_flight <= pixels_in_flight + 3'(pixel_start) - 3'(pixel_end);
            if (imaging_entry) begin
                stale_pixels <= pixels_in_flight - 3'(pixel_end);
            end else if (pixel_end && stale_pixels != '0) begin
                stale_pixels <= stale_pixels - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pixel_start) begin
            read_buffer <= tile_buffer;
            read_address <= {pixel_index, 1'b0};
        end else if (pixel_busy && pixel_cycle == 6'd0) begin
            read_address <= {pixel_index, 1'b1};
        end
    end

    // BIST: done falls after the start and rises at the end of the run
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bist_armed <= 1'b0;
        end else if (phase != PHASE_BIST) begin
            bist_armed <= 1'b0;
        end else if (!bist_done && !bist_start) begin
            bist_armed <= 1'b1;
        end
    end

    // Zero-norm count, saturating, and its Gray code for the crossing
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            zero_norm_count <= '0;
            zero_norm_moved <= 1'b0;
            zero_norm_gray <= '0;
        end else begin
            zero_norm_moved <= 1'b0;
            if (do_prescan) begin
                zero_norm_count <= '0;
                zero_norm_moved <= 1'b1;
            end else if (imaging && weight_valid && weight_ready && weight_zero_norm && zero_norm_count != 16'hFFFF) begin
                zero_norm_count <= zero_norm_count + 16'd1;
                zero_norm_moved <= 1'b1;
            end
            if (zero_norm_moved) begin
                zero_norm_gray <= zero_norm_count ^ (zero_norm_count >> 1);
            end
        end
    end

endmodule
