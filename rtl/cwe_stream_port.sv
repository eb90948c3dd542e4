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

    logic [8:0] beat_next;
    logic       fill_next;
    logic       discarding_next;
    logic [1:0] full_next;
    logic       oldest_next;
    logic       ready_next;
    logic       accept;
    logic       last_beat;
    logic       complete;
    logic       misplaced;

    assign accept = sens_tvalid && sens_tready;
    assign last_beat = beat == 9'd511;

    always_comb begin
        beat_next = beat;
        fill_next = fill_buffer;
        discarding_next = discarding;
        complete = 1'b0;
        misplaced = 1'b0;

        // Beat in this cycle
        if (accept) begin
            if (discarding) begin
                discarding_next = !sens_tlast;
            end else if (sens_tlast && last_beat) begin
                complete = 1'b1;
                beat_next = '0;
                fill_next = !fill_buffer;
            end else if (sens_tlast || last_beat) begin
                misplaced = 1'b1;
                beat_next = '0;
                discarding_next = last_beat;
            end else begin
                beat_next = beat + 9'd1;
            end
        end

        // Release of the oldest tile
        full_next = full;
        oldest_next = tile_buffer;
        if (tile_done && tile_valid) begin
            full_next[tile_buffer] = 1'b0;
            oldest_next = !tile_buffer;
        end

        // The tile store takes a word two cycles after it leaves the port, so a
        // tile is counted full only then. A read of it can never meet its last write.
        if (commit_delay[1]) begin
            full_next[commit_buffer] = 1'b1;
            if (!full_next[!commit_buffer]) begin
                oldest_next = commit_buffer;
            end
        end

        // A phase change drops every tile. A tile left half received means the
        // source is in mid-tile, so we drop beats up to its next sens_tlast.
        if (stream_abort) begin
            discarding_next = discarding_next || beat_next != '0;
            beat_next = '0;
            fill_next = 1'b0;
            full_next = '0;
            oldest_next = 1'b0;
        end

        ready_next = stream_enable && !stream_abort && (discarding_next || !full_next[fill_next]);
    end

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
            beat <= beat_next;
            fill_buffer <= fill_next;
            discarding <= discarding_next;
            full <= full_next;
            tile_valid <= full_next[oldest_next];
            tile_buffer <= oldest_next;
            commit_delay[0] <= complete && !stream_abort;
            commit_delay[1] <= commit_delay[0] && !stream_abort;
            if (complete) begin
                commit_buffer <= fill_buffer;
            end
            sens_tready <= ready_next;
            tlast_error <= misplaced;
        end
    end

    // Write register at the pins
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable <= 1'b0;
            write_buffer <= 1'b0;
            write_half <= 1'b0;
            write_address <= '0;
        end else begin
            write_enable <= accept && !discarding;
            if (accept) begin
                write_buffer <= fill_buffer;
                write_half <= beat[0];
                write_address <= {beat[8:2], beat[1]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            write_data <= sens_tdata;
        end
    end

endmodule
