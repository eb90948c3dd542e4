// Unit bench of cwe_stream_port
//
// A source sends good tiles, tiles with an early sens_tlast and tiles without
// sens_tlast on beat 511, with random gaps. The bench plays the sequencer: it
// opens and closes the stream, aborts, resets, and takes full tiles after a
// random time. A model of the stream rules decides which tiles must arrive, and
// every tile taken is checked word by word in a copy of the tile banks.
`timescale 1ns/1ps
module cwe_stream_port_tb;

    localparam int CYCLES = 60000;

    logic         clk = 1'b0;
    logic         reset_n = 1'b0;
    logic [127:0] sens_tdata = '0;
    logic         sens_tvalid = 1'b0;
    logic         sens_tready;
    logic         sens_tlast = 1'b0;
    logic         stream_enable = 1'b0;
    logic         stream_abort = 1'b0;
    logic         tile_done = 1'b0;
    logic         tile_valid;
    logic         tile_buffer;
    logic         tlast_error;
    logic         write_enable;
    logic         write_buffer;
    logic         write_half;
    logic [7:0]   write_address;
    logic [127:0] write_data;

    cwe_stream_port dut (.*);

    always #3.675 clk = !clk;

    // Copy of the tile banks
    logic [63:0]  banks [2][4][256];
    int           last_write [2];

    // Source
    int           source_beat = 0;
    int           source_kind = 0;
    int           source_end = 511;
    int           beat_serial = 0;
    logic         source_taken = 1'b0;

    // Model of the rules
    typedef struct {
        logic [127:0] beats [512];
        int           completed;
    } tile_t;

    tile_t        filling;
    tile_t        held [$];
    int           model_count = 0;
    logic         model_discarding = 1'b0;
    logic         error_expected = 1'b0;
    logic         ready_expected = 1'b0;
    logic         enable_previous = 1'b0;

    // Sequencer
    int           take_wait = -1;
    int           taken = 0;
    int           errors_seen = 0;
    int           aborts = 0;
    int           resets = 0;
    int           both_full = 0;
    int           abort_discards = 0;
    logic         last_taken_buffer = 1'b1;
    logic         alternation_known = 1'b0;
    int           errors = 0;
    int           cycle = 0;

    task automatic error(input string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    task automatic new_source_tile();
        int roll;
        roll = $urandom_range(0, 99);
        source_beat = 0;
        if (roll < 80) begin
            source_kind = 0;
            source_end = 511;
        end else if (roll < 90) begin
            source_kind = 1;
            source_end = $urandom_range(0, 510);
        end else begin
            source_kind = 2;
            source_end = 511 + $urandom_range(1, 40);
        end
    endtask

    task automatic check_tile(input logic buffer, input tile_t tile);
        int mismatches;
        mismatches = 0;
        for (int beat = 0; beat < 512; beat++) begin
            int half;
            int address;
            half = beat % 4 % 2;
            address = 2 * (beat / 4) + beat % 4 / 2;
            if (banks[buffer][2*half][address] !== tile.beats[beat][63:0] ||
                banks[buffer][2*half+1][address] !== tile.beats[beat][127:64]) begin
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            error($sformatf("tile in buffer %0d has %0d wrong beats", buffer, mismatches));
        end
    endtask

    task automatic model_clear();
        held.delete();
        model_count = 0;
        take_wait = -1;
        alternation_known = 1'b0;
    endtask

    initial begin
        new_source_tile();
        repeat (4) @(negedge clk);
        reset_n = 1'b1;

        for (cycle = 0; cycle < CYCLES; cycle++) begin
            logic accept;
            logic abort_now;
            logic done_now;

            @(negedge clk);

            // Outputs of this cycle
            if (write_enable) begin
                banks[write_buffer][2*write_half][write_address] = write_data[63:0];
                banks[write_buffer][2*write_half+1][write_address] = write_data[127:64];
                last_write[write_buffer] = cycle;
                if (tile_valid && write_buffer == tile_buffer) begin
                    error("write into the buffer of the waiting tile");
                end
            end
            if (tlast_error !== error_expected) begin
                error($sformatf("tlast_error %b expected %b", tlast_error, error_expected));
            end
            if (tlast_error) begin
                errors_seen++;
            end
            if (sens_tready !== ready_expected) begin
                error($sformatf("sens_tready %b expected %b", sens_tready, ready_expected));
            end
            if (tile_valid !== (held.size() > 0 && held[0].completed <= cycle - 3)) begin
                error($sformatf("tile_valid %b with %0d tiles held", tile_valid, held.size()));
            end
            if (tile_valid && last_write[tile_buffer] > cycle - 2) begin
                error("tile offered before its last write reached the banks");
            end

            // Sequencer takes the oldest tile after a random time
            done_now = 1'b0;
            if (tile_valid && take_wait < 0) begin
                take_wait = $urandom_range(0, 3) == 0 ? $urandom_range(600, 1500) : $urandom_range(0, 300);
                check_tile(tile_buffer, held[0]);
                if (alternation_known && tile_buffer == last_taken_buffer) begin
                    error("tiles did not alternate between A and B");
                end
            end else if (take_wait == 0) begin
                done_now = 1'b1;
                take_wait = -1;
            end else if (take_wait > 0) begin
                take_wait--;
            end

            // Commands, about one abort in 4000 cycles
            abort_now = stream_enable && $urandom_range(0, 3999) == 0;
            if (abort_now) begin
                stream_enable = 1'b0;
            end else if (!stream_enable && $urandom_range(0, 199) == 0) begin
                stream_enable = 1'b1;
            end else if (stream_enable && $urandom_range(0, 9999) == 0) begin
                stream_enable = 1'b0;
            end
            stream_abort = abort_now;
            tile_done = done_now;
            enable_previous = stream_enable;

            // Source holds a beat until it is taken
            if (source_taken) begin
                beat_serial++;
                sens_tvalid = 1'b0;
                if (source_beat == source_end) begin
                    new_source_tile();
                end else begin
                    source_beat++;
                end
            end
            if (!sens_tvalid) begin
                sens_tvalid = $urandom_range(0, 9) < 8;
                sens_tdata = {$urandom, $urandom, $urandom, 32'(beat_serial)};
                sens_tlast = source_beat == source_end;
            end
            accept = sens_tvalid && sens_tready;

            // Model at the edge that ends this cycle
            error_expected = 1'b0;
            if (accept) begin
                if (model_discarding) begin
                    model_discarding = !sens_tlast;
                end else begin
                    if (held.size() >= 2) begin
                        error("beat taken while two full tiles are held");
                    end
                    filling.beats[model_count] = sens_tdata;
                    if (sens_tlast && model_count == 511) begin
                        filling.completed = cycle;
                        held.push_back(filling);
                        model_count = 0;
                    end else if (sens_tlast || model_count == 511) begin
                        error_expected = 1'b1;
                        model_discarding = model_count == 511;
                        model_count = 0;
                    end else begin
                        model_count++;
                    end
                end
            end
            if (done_now) begin
                last_taken_buffer = tile_buffer;
                alternation_known = 1'b1;
                void'(held.pop_front());
                taken++;
            end
            if (held.size() == 2) begin
                both_full++;
            end
            if (abort_now) begin
                if (!model_discarding && model_count != 0) begin
                    abort_discards++;
                end
                model_discarding = model_discarding || model_count != 0;
                model_clear();
                aborts++;
            end
            ready_expected = enable_previous && (model_discarding || held.size() < 2);

            source_taken = accept;

            // Reset in mid-traffic, about one in 20000 cycles
            if (cycle > 1000 && $urandom_range(0, 19999) == 0) begin
                @(posedge clk);
                #1;
                reset_n = 1'b0;
                #0.1;
                if (sens_tready !== 1'b0 || tile_valid !== 1'b0 || write_enable !== 1'b0) begin
                    error("outputs not cleared by reset");
                end
                repeat (3) @(negedge clk);
                reset_n = 1'b1;
                model_clear();
                model_discarding = 1'b0;
                error_expected = 1'b0;
                ready_expected = stream_enable;
                stream_abort = 1'b0;
                tile_done = 1'b0;
                resets++;
            end
        end

        if (taken < 20 || aborts < 5 || abort_discards < 3 || errors_seen < 3 || resets < 1 || both_full < 1000) begin
            error($sformatf("too little happened: %0d tiles, %0d aborts, %0d tlast errors, %0d resets", taken, aborts, errors_seen, resets));
        end
        if (errors == 0) begin
            $display("UNIT PASS cwe_stream_port (%0d tiles, %0d aborts of which %0d in mid-tile, %0d tlast errors, %0d resets, %0d cycles with two full tiles)",
                     taken, aborts, abort_discards, errors_seen, resets, both_full);
        end else begin
            $display("UNIT FAIL cwe_stream_port %0d errors", errors);
        end
        $finish;
    end

endmodule
