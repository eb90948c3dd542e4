// The lane's combine adder against the five-operand sum it replaced
module combine_adder_equivalence (
    input  logic [51:0] first_sum,
    input  logic [51:0] first_carry,
    input  logic [51:0] second_sum,
    input  logic [51:0] second_carry,
    input  logic [51:0] correction,
    output logic        equal
);

    logic [51:0] sum;
    logic [51:0] plain;

    cwe_combine_adder #(
        .WIDTH(52)
    ) adder (
        .first_sum(first_sum),
        .first_carry(first_carry),
        .second_sum(second_sum),
        .second_carry(second_carry),
        .correction(correction),
        .sum(sum)
    );

    assign plain = first_sum + first_carry + second_sum + second_carry + correction;
    assign equal = sum == plain;

endmodule
