// Per-lane sample and pixel buses, each a 16:1 coil mux into a register that
// drives the wire to its lane
module cwe_operands (
    input  logic         clk,
    input  logic         reset_n,

    // Samples, from the held vector of the sample port
    input  logic [511:0] sample_vector,
    input  logic [3:0]   sample_request,
    input  logic [15:0]  sample_index,
    output logic [127:0] sample_bus,

    // Pixels, from two tile-store reads
    input  logic [1:0]   pixel_load,
    input  logic [255:0] tile_data,
    input  logic [3:0]   pixel_request,
    input  logic [15:0]  pixel_index,
    output logic [127:0] pixel_bus
);

    logic [511:0] pixel;
    logic [3:0]   pixel_select_valid;
    logic [15:0]  pixel_select;

    // Sample buses
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (sample_request[lane]) begin
                sample_bus[32*lane+:32] <= sample_vector[32*sample_index[4*lane+:4]+:32];
            end
        end
    end

    // Pixel register, coils 0 to 7 from the first read and 8 to 15 from the second
    always_ff @(posedge clk) begin
        if (pixel_load[0]) begin
            pixel[255:0] <= tile_data;
        end
        if (pixel_load[1]) begin
            pixel[511:256] <= tile_data;
        end
    end

    // Pixel buses, one cycle behind the slot that asks for them
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pixel_select_valid <= '0;
        end else begin
            pixel_select_valid <= pixel_request;
        end
    end

    always_ff @(posedge clk) begin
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
