// Two-stage synchroniser
module cwe_sync #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_meta;
    logic [WIDTH-1:0] stage_out;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_meta <= RESET_VALUE;
            stage_out  <= RESET_VALUE;
        end else begin
            stage_meta <= data_in;
            stage_out  <= stage_meta;
        end
    end

    assign data_out = stage_out;

endmodule
