// Weight bus output. A 512-bit staging register collects a beat coil by coil,
// from the lanes in EMIT and from the pixel norm in IMAGING, and a full beat
// moves into a two-entry buffer at the pins, whose entry at the read pointer
// drives the bus. EMIT rows cannot wait in the lanes, so a row that arrives
// while the staging register holds a beat that the buffer cannot take is
// dropped and the sequencer sends it again.
module cwe_weight_port (
    input  logic         clk,
    input  logic         staging_clock,
    input  logic         reset_n,

    // Weight bus
    output logic [511:0] wgt_data,
    output logic         wgt_valid,
    input  logic         wgt_ready,
    output logic         wgt_factor,
    output logic         wgt_last,

    // Sequencer
    input  logic         emit_start,
    input  logic         imaging_start,
    input  logic         discard,
    input  logic         emitting,
    input  logic         imaging,
    input  logic         emit_row_end,
    input  logic [3:0]   emit_row,
    input  logic         emit_resume,
    output logic         emit_drop,
    output logic         emit_held,
    output logic [3:0]   emit_resume_row,
    output logic         factor_taken,

    // Lane results in EMIT: coil, Q
    input  logic [3:0]   lane_valid,
    input  logic [15:0]  lane_index,
    input  logic [127:0] lane_data,

    // Pixel norm stream in IMAGING
    input  logic         weight_valid,
    input  logic [3:0]   weight_index,
    input  logic [31:0]  weight_data,
    output logic         weight_ready
);

    // Lane that holds row j of M, and so coil j of every factor row
    function automatic logic [1:0] coil_lane(input int coil);
        logic [31:0] lanes;
        lanes = {2'd0, 2'd1, 2'd2, 2'd3, 2'd3, 2'd2, 2'd1, 2'd0, 2'd3, 2'd1, 2'd2, 2'd0, 2'd0, 2'd2, 2'd1, 2'd3};
        return lanes[2*coil+:2];
    endfunction

    logic [511:0] staging;
    logic         complete;
    logic         complete_factor;
    logic [3:0]   complete_row;
    logic [3:0]   accepted_row;
    logic [6:0]   pixel_count;
    logic [1:0]   entry_load;
    logic         copy;
    logic         hold;
    logic         lane_write;
    logic [15:0]  coil_write;
    logic         pixel_end;

    logic [1:0][511:0] entry_data;
    logic [1:0]   entry_valid;
    logic [1:0]   entry_factor;
    logic [1:0]   entry_last;
    logic         read_pointer;
    logic         take;
    logic         beat_last;

    // Every load enable here becomes a clock gate in synthesis, and wgt_ready
    // cannot reach a gate's enable within its budget. So the enables come from
    // registers alone, and wgt_ready only clears the read entry's valid flag
    // and moves the read pointer.
    //
    // A beat goes into the entry at the read pointer when the buffer is empty
    // and into the other entry when one beat waits, so the write pointer is
    // the read pointer plus the number of beats held. Nothing moves in the
    // cycle of a discard.
    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            entry_load[entry] = complete && !discard && !entry_valid[entry]
                && (entry_valid[1-entry] || read_pointer == 1'(entry));
        end
    end

    assign copy = |entry_load;
    assign hold = emit_drop || (complete && &entry_valid);
    assign lane_write = |lane_valid;
    assign weight_ready = !imaging || !complete;
    assign pixel_end = imaging && weight_valid && weight_ready && weight_index == 4'd15;

    always_comb begin
        for (int coil = 0; coil < 16; coil++) begin
            logic [1:0] lane;
            lane = coil_lane(coil);
            coil_write[coil] = emitting ? !hold && lane_valid[lane] && lane_index[4*lane+:4] == 4'(coil)
                                        : imaging && weight_valid && weight_ready && weight_index == 4'(coil);
        end
    end

    // Staging register, cleared for EMIT because the zeros above the diagonal
    // are never written. The clear sits inside the coil's enable, because
    // synthesis gates the clock only of flops whose reset waits for the enable.
    always_ff @(posedge staging_clock) begin
        for (int coil = 0; coil < 16; coil++) begin
            if (emit_start || coil_write[coil]) begin
                if (emit_start) begin
                    staging[32*coil+:32] <= '0;
                end else begin
                    staging[32*coil+:32] <= emitting ? lane_data[32*coil_lane(coil)+:32] : weight_data;
                end
            end
        end
    end

    // Staging state
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            complete <= 1'b0;
            complete_factor <= 1'b0;
            complete_row <= '0;
            accepted_row <= '1;
            emit_drop <= 1'b0;
            pixel_count <= '0;
        end else if (discard || emit_start || imaging_start) begin
            complete <= 1'b0;
            accepted_row <= '1;
            emit_drop <= 1'b0;
            pixel_count <= '0;
        end else begin
            if (copy) begin
                complete <= 1'b0;
            end
            if (emitting && emit_row_end && !hold) begin
                complete <= 1'b1;
                complete_factor <= 1'b1;
                complete_row <= emit_row;
                accepted_row <= emit_row;
            end else if (pixel_end) begin
                complete <= 1'b1;
                complete_factor <= 1'b0;
                complete_row <= '0;
            end
            if (emit_resume) begin
                emit_drop <= 1'b0;
            end else if (emitting && hold && (lane_write || emit_row_end)) begin
                emit_drop <= 1'b1;
            end
            if (copy && !complete_factor) begin
                pixel_count <= pixel_count + 7'd1;
            end
        end
    end

    assign emit_held = complete;
    assign emit_resume_row = accepted_row + 4'd1;

    // Output buffer. An offered beat stays until it is taken, whatever the
    // sequencer does, and only the engine reset withdraws it. A discard drops
    // the beat that waits behind it.
    assign take = wgt_valid && wgt_ready;
    assign beat_last = complete_factor ? complete_row == 4'd15 : pixel_count == 7'd127;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= '0;
            read_pointer <= 1'b0;
            factor_taken <= 1'b0;
        end else begin
            for (int entry = 0; entry < 2; entry++) begin
                entry_valid[entry] <= entry_load[entry] || (entry_valid[entry]
                    && !(take && read_pointer == 1'(entry)) && !(discard && read_pointer != 1'(entry)));
            end
            read_pointer <= read_pointer ^ take;
            factor_taken <= take && wgt_factor && wgt_last;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_factor <= '0;
            entry_last <= '0;
        end else begin
            for (int entry = 0; entry < 2; entry++) begin
                if (entry_load[entry]) begin
                    entry_factor[entry] <= complete_factor;
                    entry_last[entry] <= beat_last;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 2; entry++) begin
            if (entry_load[entry]) begin
                entry_data[entry] <= staging;
            end
        end
    end

    // Bus, one 2:1 mux behind the entries
    assign wgt_valid = entry_valid[read_pointer];
    assign wgt_data = entry_data[read_pointer];
    assign wgt_factor = entry_factor[read_pointer];
    assign wgt_last = entry_last[read_pointer];

endmodule
