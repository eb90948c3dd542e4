// The lane's 24-bit accumulate adder against the sum it replaced
module prefix_adder_equivalence (
    input  logic [23:0] augend,
    input  logic [23:0] addend,
    input  logic        carry_in,
    output logic        equal
);

    logic [23:0] sum;
    logic        carry_out;
    logic [24:0] plain;
    logic [24:0] selected;

    cwe_prefix_adder #(
        .WIDTH(24)
    ) adder (
        .augend(augend),
        .addend(addend),
        .carry_in(carry_in),
        .sum(sum),
        .carry_out(carry_out)
    );

    // The lane's former add_select, as it stood
    function automatic logic [24:0] add_select(input logic [23:0] a, input logic [23:0] b, input logic carry);
        logic [12:0] low;
        logic [12:0] high_zero;
        logic [12:0] high_one;
        low = 13'(({1'b0, a[11:0], 1'b1} + {1'b0, b[11:0], carry}) >> 1);
        high_zero = {1'b0, a[23:12]} + {1'b0, b[23:12]};
        high_one = 13'(({1'b0, a[23:12], 1'b1} + {1'b0, b[23:12], 1'b1}) >> 1);
        return {low[12] ? high_one : high_zero, low[11:0]};
    endfunction

    assign plain = {1'b0, augend} + {1'b0, addend} + 25'(carry_in);
    assign selected = add_select(augend, addend, carry_in);
    assign equal = {carry_out, sum} == plain && {carry_out, sum} == selected;

endmodule
