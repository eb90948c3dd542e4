// Weight bus output. A 512-bit staging register collects a beat coil by coil,
// from the lanes in EMIT and from the pixel norm in IMAGING, and a full beat
// moves to the output register at the pins once that register is free. EMIT
// rows cannot wait in the lanes, so a row that arrives while the staging
// register still holds a beat is dropped and the sequencer sends it again.
module cwe_weight_port (
    input  logic         clk,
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
    logic         output_free;
    logic         copy;
    logic         hold;
    logic         lane_write;
    logic [15:0]  coil_write;
    logic         pixel_end;

    assign output_free = !wgt_valid || wgt_ready;
    assign copy = complete && output_free;
    assign hold = emit_drop || (complete && !output_free);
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
    always_ff @(posedge clk) begin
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

    // Output register at the pins. An offered beat stays until it is taken,
    // whatever the sequencer does, and only the engine reset withdraws it.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            wgt_valid <= 1'b0;
            wgt_factor <= 1'b0;
            wgt_last <= 1'b0;
            factor_taken <= 1'b0;
        end else begin
            factor_taken <= wgt_valid && wgt_ready && wgt_factor && wgt_last;
            if (copy) begin
                wgt_valid <= 1'b1;
                wgt_factor <= complete_factor;
                wgt_last <= complete_factor ? complete_row == 4'd15 : pixel_count == 7'd127;
            end else if (wgt_ready) begin
                wgt_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (copy) begin
            wgt_data <= staging;
        end
    end

endmodule
