// Bit length of the larger of |re| and |im|. It equals the bit length of
// |re| | |im|, so no comparison is needed, and the negations are prefix adders.
module cwe_magnitude (
    input  logic signed [17:0] real_part,
    input  logic signed [17:0] imag_part,
    output logic [4:0]         length
);

    logic [17:0] real_abs;
    logic [17:0] imag_abs;
    logic [17:0] either;

    // Absolute values as (x ^ sign) + sign
    cwe_prefix_adder #(
        .WIDTH(18)
    ) negate_real (
        .augend(real_part ^ {18{real_part[17]}}),
        .addend(18'd0),
        .carry_in(real_part[17]),
        .sum(real_abs),
        .carry_out()
    );

    cwe_prefix_adder #(
        .WIDTH(18)
    ) negate_imag (
        .augend(imag_part ^ {18{imag_part[17]}}),
        .addend(18'd0),
        .carry_in(imag_part[17]),
        .sum(imag_abs),
        .carry_out()
    );

    assign either = real_abs | imag_abs;

    always_comb begin
        length = '0;
        for (int b = 0; b < 18; b++) begin
            if (either[b]) begin
                length = 5'(b + 1);
            end
        end
    end

endmodule
