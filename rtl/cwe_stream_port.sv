// AXI4-Stream slave that packs sensitivity beats into tile-bank words and keeps
// the A/B state of the two tile buffers. Tiles are filled A and B in turn, and a
// full tile is offered to the sequencer only after its last word has reached the
// banks. After an abort in mid-tile, or a beat 511 without sens_tlast, the port
// accepts and drops beats up to and including the next sens_tlast.
module cwe_stream_port (
    input  logic         clk,
    input  logic         reset_n,

    // Sensitivity stream
    input  logic [127:0] sens_tdata,
    input  logic         sens_tvalid,
    output logic         sens_tready,
    input  logic         sens_tlast,

    // Sequencer
    input  logic         stream_enable,
    input  logic         stream_abort,
    input  logic         tile_done,
    output logic         tile_valid,
    output logic         tile_buffer,
    output logic         tlast_error,

    // Tile store write side
    output logic         write_enable,
    output logic         write_buffer,
    output logic         write_half,
    output logic [7:0]   write_address,
    output logic [127:0] write_data
);

    logic [8:0] beat;
    logic       fill_buffer;
    logic       discarding;
    logic [1:0] full;
    logic [1:0] commit_delay;
    logic       commit_buffer;

    logic [1:0] full_next;
    logic       oldest_next;
    logic       last_beat;

    assign last_beat = beat == 9'd511;

    // Release of the oldest tile, and a tile counted full. The tile store takes
    // a word two cycles after it leaves the port, so a tile is counted full
    // only then. A read of it can never meet its last write.
    always_comb begin
        full_next = full;
        oldest_next = tile_buffer;
        if (tile_done && tile_valid) begin
            full_next[tile_buffer] = 1'b0;
            oldest_next = !tile_buffer;
        end
        if (commit_delay[1]) begin
            full_next[commit_buffer] = 1'b1;
            if (!full_next[!commit_buffer]) begin
                oldest_next = commit_buffer;
            end
        end
        if (stream_abort) begin
            full_next = '0;
            oldest_next = 1'b0;
        end
    end

    // Beat state after this cycle, for a beat taken with or without
    // sens_tlast and for no beat. All three come from registers, and the
    // stream inputs only select one of them at the end, to keep the logic
    // behind the input budget short.
    typedef struct packed {
        logic [8:0] beat;
        logic       fill;
        logic       discarding;
        logic       complete;
        logic       misplaced;
        logic       ready;
    } beat_state_t;

    function automatic beat_state_t next_state(input logic take, input logic tlast);
        beat_state_t next;
        next.beat = beat;
        next.fill = fill_buffer;
        next.discarding = discarding;
        next.complete = 1'b0;
        next.misplaced = 1'b0;
        if (take) begin
            if (discarding) begin
                next.discarding = !tlast;
            end else if (tlast && last_beat) begin
                next.complete = 1'b1;
                next.beat = '0;
                next.fill = !fill_buffer;
            end else if (tlast || last_beat) begin
                next.misplaced = 1'b1;
                next.beat = '0;
                next.discarding = last_beat;
            end else begin
                next.beat = beat + 9'd1;
            end
        end

        // A phase change drops every tile. A tile left half received means the
        // source is in mid-tile, so we drop beats up to its next sens_tlast.
        if (stream_abort) begin
            next.discarding = next.discarding || next.beat != '0;
            next.beat = '0;
            next.fill = 1'b0;
        end

        next.ready = stream_enable && !stream_abort && (next.discarding || !full_next[next.fill]);
        return next;
    endfunction

    // The three states are kept as nets, because synthesis would otherwise
    // fold the stream inputs back into the middle of their logic.
    (* keep *) beat_state_t idle_state;
    (* keep *) beat_state_t last_state;
    (* keep *) beat_state_t middle_state;
    beat_state_t state_next;
    logic        accept;

    always_comb begin
        idle_state = next_state(1'b0, 1'b0);
        last_state = next_state(1'b1, 1'b1);
        middle_state = next_state(1'b1, 1'b0);
    end
    assign accept = sens_tvalid && sens_tready;
    assign state_next = !accept ? idle_state : sens_tlast ? last_state : middle_state;

    // Buffer state, on the ungated clock
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat <= '0;
            fill_buffer <= 1'b0;
            discarding <= 1'b0;
            full <= '0;
            tile_valid <= 1'b0;
            tile_buffer <= 1'b0;
            commit_delay <= '0;
            commit_buffer <= 1'b0;
            sens_tready <= 1'b0;
            tlast_error <= 1'b0;
        end else begin
            beat <= state_next.beat;
            fill_buffer <= state_next.fill;
            discarding <= state_next.discarding;
            full <= full_next;
            tile_valid <= full_next[oldest_next];
            tile_buffer <= oldest_next;
            commit_delay[0] <= state_next.complete && !stream_abort;
            commit_delay[1] <= commit_delay[0] && !stream_abort;
            if (state_next.complete) begin
                commit_buffer <= fill_buffer;
            end
            sens_tready <= state_next.ready;
            tlast_error <= state_next.misplaced;
        end
    end

    // Write register at the pins. It loads whenever sens_tready is high, so
    // that sens_tvalid drives only the write enable and the state selects.
    // The tile store uses the word only with write_enable.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable <= 1'b0;
            write_buffer <= 1'b0;
            write_half <= 1'b0;
            write_address <= '0;
        end else begin
            write_enable <= accept && !discarding && !stream_abort;
            if (sens_tready) begin
                write_buffer <= fill_buffer;
                write_half <= beat[0];
                write_address <= {beat[8:2], beat[1]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sens_tready) begin
            write_data <= sens_tdata;
        end
    end

endmodule
