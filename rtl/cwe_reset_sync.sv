// Reset synchroniser, asserted asynchronously and released after two edges
module cwe_reset_sync (
    input  logic clock,
    input  logic test_mode,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic stage_meta;
    logic stage_out;

    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_meta <= 1'b0;
            stage_out  <= 1'b0;
        end else begin
            stage_meta <= 1'b1;
            stage_out  <= stage_meta;
        end
    end

    // Scan drives the reset straight from the pin
    assign reset_out_n = test_mode ? reset_in_n : stage_out;

endmodule
