// Per-lane sample and pixel buses. A lane's sample bus is the OR of two
// registers, one for coils 0 to 7 and one for 8 to 15, each behind an AND-OR
// over its half of a one-hot coil select, so that each half of the south
// strip reduces its own words. The select is decoded from the lane's index
// wires into a register in the cycle after each request, so that only the
// words of the old and the new coil move, and they move once, at a clock
// edge. The pixel buses are 16:1 muxes into a register.
module cwe_operands (
    input  logic         clk,
    input  logic         pixel_clock,
    input  logic         reset_n,

    // Samples, from the held vector of the sample port
    input  logic [511:0] sample_vector,
    input  logic [3:0]   sample_request,
    input  logic [15:0]  sample_index,
    input  logic         flush,
    output logic [127:0] sample_bus,

    // Pixels, from two tile-store reads
    input  logic [1:0]   pixel_load,
    input  logic [255:0] tile_data,
    input  logic [3:0]   pixel_request,
    input  logic [15:0]  pixel_index,
    output logic [127:0] pixel_bus
);

    logic [3:0]   select_load;
    logic         select_refresh;
    logic [15:0]  sample_select [4];
    logic [31:0]  low_word [4];
    logic [31:0]  high_word [4];
    logic [3:0][31:0] sample_low;
    logic [3:0][31:0] sample_high;
    logic [511:0] pixel;
    logic [3:0]   pixel_select_valid;
    logic [15:0]  pixel_select;

    // Sample select
    // A lane's index moves only at the end of a request cycle, or back to the
    // walk's first entry on a reset or flush, and no request follows in the
    // next cycle, so the select is loaded in that cycle.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            select_load <= '0;
            select_refresh <= 1'b1;
        end else begin
            select_load <= sample_request;
            select_refresh <= flush;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (select_load[lane] || select_refresh) begin
                for (int coil = 0; coil < 16; coil++) begin
                    sample_select[lane][coil] <= sample_index[4*lane+:4] == 4'(coil);
                end
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : check
        sample_select_ready: assert property (@(posedge clk) disable iff (!reset_n)
            !(sample_request[lane] && (select_load[lane] || select_refresh)));
    end

    // Sample buses
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            low_word[lane] = '0;
            high_word[lane] = '0;
            for (int coil = 0; coil < 8; coil++) begin
                low_word[lane] = low_word[lane] | ({32{sample_select[lane][coil]}} & sample_vector[32*coil+:32]);
                high_word[lane] = high_word[lane] | ({32{sample_select[lane][coil+8]}} & sample_vector[32*(coil+8)+:32]);
            end
        end
    end

    // Both halves load with every request, because the half that is not
    // selected must take zero.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (sample_request[lane]) begin
                sample_low[lane] <= low_word[lane];
                sample_high[lane] <= high_word[lane];
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : bus
        assign sample_bus[32*lane+:32] = sample_low[lane] | sample_high[lane];

        sample_half_zero: assert property (@(posedge clk) disable iff (!reset_n)
            !$past(sample_request[lane]) || sample_low[lane] == '0 || sample_high[lane] == '0);
        sample_bus_selected: assert property (@(posedge clk) disable iff (!reset_n)
            !$past(sample_request[lane])
            || sample_bus[32*lane+:32] == $past(sample_vector[32*sample_index[4*lane+:4]+:32]));
    end

    // Pixel register, coils 0 to 7 from the first read and 8 to 15 from the second
    always_ff @(posedge pixel_clock) begin
        if (pixel_load[0]) begin
            pixel[255:0] <= tile_data;
        end
        if (pixel_load[1]) begin
            pixel[511:256] <= tile_data;
        end
    end

    // Pixel buses, one cycle behind the slot that asks for them
    always_ff @(posedge pixel_clock or negedge reset_n) begin
        if (!reset_n) begin
            pixel_select_valid <= '0;
        end else begin
            pixel_select_valid <= pixel_request;
        end
    end

    always_ff @(posedge pixel_clock) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (pixel_request[lane]) begin
                pixel_select[4*lane+:4] <= pixel_index[4*lane+:4];
            end
            if (pixel_select_valid[lane]) begin
                pixel_bus[32*lane+:32] <= pixel[32*pixel_select[4*lane+:4]+:32];
            end
        end
    end

endmodule
