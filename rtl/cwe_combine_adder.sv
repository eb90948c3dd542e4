// Sum of five rows modulo 2^WIDTH, in three carry-save levels and one prefix adder
module cwe_combine_adder #(
    parameter int WIDTH = 52
) (
    input  logic [WIDTH-1:0] first_sum,
    input  logic [WIDTH-1:0] first_carry,
    input  logic [WIDTH-1:0] second_sum,
    input  logic [WIDTH-1:0] second_carry,
    input  logic [WIDTH-1:0] correction,
    output logic [WIDTH-1:0] sum
);

    // Three rows to a sum row and a carry row
    function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    logic [2*WIDTH-1:0] level_1;
    logic [2*WIDTH-1:0] level_2;
    logic [2*WIDTH-1:0] level_3;

    assign level_1 = compress(first_sum, first_carry, second_sum);
    assign level_2 = compress(level_1[WIDTH-1:0], level_1[2*WIDTH-1:WIDTH], second_carry);
    assign level_3 = compress(level_2[WIDTH-1:0], level_2[2*WIDTH-1:WIDTH], correction);

    cwe_prefix_adder #(
        .WIDTH(WIDTH)
    ) adder (
        .augend(level_3[WIDTH-1:0]),
        .addend(level_3[2*WIDTH-1:WIDTH]),
        .carry_in(1'b0),
        .sum(sum),
        .carry_out()
    );

endmodule
