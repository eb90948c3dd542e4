// Clock gate of one region, with the enable flip-flop that sits beside it
module cwe_region_gate #(
    parameter bit GATED = 1'b1
) (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    input  logic open_next,
    input  logic wake,
    output logic region_clock
);

    // The enable pin sees only this flip-flop and the wake register, so it
    // settles early in the cycle. The engine reset sets it, and the region
    // runs while the engine is held in reset, as it would without the gate.
    // Every copy of a region has the same input, so the flop is kept apart
    // from the others in synthesis (keep_copy, see flow/synth.tcl).
    (* keep_copy *) logic open_now;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            open_now <= 1'b1;
        end else begin
            open_now <= open_next;
        end
    end

    // GATED = 0 ties the enable high, for the comparison against the gated build
    if (GATED) begin : gated
        cwe_clock_gate gate (
            .clock      (clk),
            .enable     (open_now || wake),
            .test_mode  (test_mode),
            .gated_clock(region_clock)
        );
    end else begin : open
        cwe_clock_gate gate (
            .clock      (clk),
            .enable     (1'b1),
            .test_mode  (test_mode),
            .gated_clock(region_clock)
        );
    end

endmodule
