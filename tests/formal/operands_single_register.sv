// The sample and pixel buses before the sample bus was split by coil half:
// one register a lane behind a 16:1 AND-OR. Reference for prove_operands.sh.
module operands_single_register (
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
    logic [31:0]  sample_word [4];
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
            sample_word[lane] = '0;
            for (int coil = 0; coil < 16; coil++) begin
                sample_word[lane] = sample_word[lane] | ({32{sample_select[lane][coil]}} & sample_vector[32*coil+:32]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (sample_request[lane]) begin
                sample_bus[32*lane+:32] <= sample_word[lane];
            end
        end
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
