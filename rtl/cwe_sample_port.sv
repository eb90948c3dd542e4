// Sample bus capture at the pins. The captured vector is held for its walk.
module cwe_sample_port (
    input  logic         clk,
    input  logic         reset_n,

    // Sample bus
    input  logic [511:0] smp_data,
    input  logic         smp_valid,
    output logic         smp_ready,

    // Sequencer
    input  logic         ready_next,
    output logic         accept,
    output logic [511:0] vector
);

    assign accept = smp_valid && smp_ready;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= ready_next;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            vector <= smp_data;
        end
    end

endmodule
