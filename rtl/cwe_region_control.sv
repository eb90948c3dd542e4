// Activity of the lane, tile and pixel regions, one cycle ahead. A region is
// open for the next cycle while any of its activity terms is high and for HOLD
// cycles after the last one, which covers the pipeline tails that follow a
// command, a flush, a walk or a pixel. Every input comes from a register.
module cwe_region_control #(
    parameter int HOLD = 8
) (
    input  logic       clk,
    input  logic       reset_n,

    // Sequencer state
    input  logic [2:0] phase,
    input  logic       phase_move,
    input  logic       command_valid,
    input  logic       lane_flush,
    input  logic       walk_active,
    input  logic       column_running,
    input  logic [3:0] column,
    input  logic       pixel_busy,
    input  logic [1:0] pixel_tail,

    // Stream port and pixel norm
    input  logic       write_enable,
    input  logic       tile_valid,
    input  logic       norm_busy,

    // Enable flip-flop inputs
    output logic       lane_open_next,
    output logic       tile_open_next,
    output logic       pixel_open_next
);

    localparam logic [2:0] PHASE_FACTOR  = 3'd2;
    localparam logic [2:0] PHASE_EMIT    = 3'd3;
    localparam logic [2:0] PHASE_IMAGING = 3'd4;
    localparam logic [2:0] PHASE_BIST    = 3'd5;
    localparam int HOLD_WIDTH = $clog2(HOLD + 1);

    logic                  control_event;
    logic                  pixel_running;
    logic                  lane_active;
    logic                  tile_active;
    logic                  pixel_active;
    logic [HOLD_WIDTH-1:0] lane_hold;
    logic [HOLD_WIDTH-1:0] tile_hold;
    logic [HOLD_WIDTH-1:0] pixel_hold;

    // Activity terms
    assign control_event = command_valid || lane_flush || phase_move;
    assign pixel_running = pixel_busy || pixel_tail != '0;

    assign lane_active = control_event || pixel_running || walk_active
        || phase == PHASE_FACTOR || phase == PHASE_EMIT || phase == PHASE_BIST;
    assign tile_active = control_event || pixel_running || write_enable
        || (phase == PHASE_IMAGING && tile_valid) || phase == PHASE_BIST;
    assign pixel_active = control_event || pixel_running || norm_busy
        || phase == PHASE_EMIT || (phase == PHASE_FACTOR && column_running && column == 4'd15);

    // Hold counters, full after reset
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lane_hold <= HOLD_WIDTH'(HOLD);
            tile_hold <= HOLD_WIDTH'(HOLD);
            pixel_hold <= HOLD_WIDTH'(HOLD);
        end else begin
            lane_hold <= lane_active ? HOLD_WIDTH'(HOLD) : lane_hold - HOLD_WIDTH'(lane_hold != '0);
            tile_hold <= tile_active ? HOLD_WIDTH'(HOLD) : tile_hold - HOLD_WIDTH'(tile_hold != '0);
            pixel_hold <= pixel_active ? HOLD_WIDTH'(HOLD) : pixel_hold - HOLD_WIDTH'(pixel_hold != '0);
        end
    end

    assign lane_open_next = lane_active || lane_hold != '0;
    assign tile_open_next = tile_active || tile_hold != '0;
    assign pixel_open_next = pixel_active || pixel_hold != '0;

endmodule
