// Memory BIST controller. A start runs the four groups one after the other
// (covariance banks, inverse banks, tile buffer A, tile buffer B), each group's
// collars in parallel, and records the fail of each group. done stays high, with
// fail valid, until the next start that is taken.
module cwe_mbist (
    input  logic       clk,
    input  logic       reset_n,

    // Sequencer
    input  logic       start,
    output logic       done,
    output logic [3:0] fail,

    // Collars of the covariance and inverse banks
    output logic       lane_collar_start,
    output logic       lane_collar_member,
    input  logic [3:0] lane_collar_done,
    input  logic [3:0] lane_collar_fail,

    // Collars of the tile banks
    output logic       tile_collar_start,
    output logic       tile_collar_member,
    input  logic [3:0] tile_collar_done,
    input  logic [3:0] tile_collar_fail
);

    typedef enum logic [1:0] {
        IDLE,
        LAUNCH,
        WAIT
    } state_t;

    state_t     state;
    logic [1:0] group;
    logic [1:0] next_group;
    logic       group_done;
    logic       group_fail;

    // Group 0 and 1 run the lane collars, 2 and 3 the tile collars
    assign group_done = group[1] ? &tile_collar_done : &lane_collar_done;
    assign group_fail = group[1] ? |tile_collar_fail : |lane_collar_fail;
    assign next_group = group + 2'd1;

    // A start is ignored while a run is in progress, because the collars of the
    // running group cannot be stopped and two groups must never run together.
    // A collar clears its done on the edge that takes its start, so the wait for
    // done begins one cycle after the start pulse.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            group <= '0;
            done <= 1'b0;
            fail <= '0;
            lane_collar_start <= 1'b0;
            lane_collar_member <= 1'b0;
            tile_collar_start <= 1'b0;
            tile_collar_member <= 1'b0;
        end else begin
            lane_collar_start <= 1'b0;
            tile_collar_start <= 1'b0;
            if (start && state == IDLE) begin
                state <= LAUNCH;
                group <= 2'd0;
                done <= 1'b0;
                fail <= '0;
                lane_collar_start <= 1'b1;
                lane_collar_member <= 1'b0;
            end else begin
                case (state)
                    LAUNCH: begin
                        state <= WAIT;
                    end
                    WAIT: begin
                        if (group_done) begin
                            fail[group] <= group_fail;
                            group <= next_group;
                            if (group == 2'd3) begin
                                state <= IDLE;
                                done <= 1'b1;
                            end else begin
                                state <= LAUNCH;
                                lane_collar_start <= !next_group[1];
                                lane_collar_member <= next_group[0];
                                tile_collar_start <= next_group[1];
                                tile_collar_member <= next_group[0];
                            end
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
