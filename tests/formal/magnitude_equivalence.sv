// The row exponent magnitude against the lane's former function
module magnitude_equivalence (
    input  logic signed [17:0] real_part,
    input  logic signed [17:0] imag_part,
    output logic               equal
);

    logic [4:0] length;

    cwe_magnitude magnitude_unit (
        .real_part(real_part),
        .imag_part(imag_part),
        .length(length)
    );

    // As it stood in the lane
    function automatic logic [4:0] magnitude(input logic signed [17:0] real_part, input logic signed [17:0] imag_part);
        logic [17:0] real_abs;
        logic [17:0] imag_abs;
        logic [17:0] largest;
        logic [4:0]  length;
        real_abs = real_part[17] ? 18'(-real_part) : real_part;
        imag_abs = imag_part[17] ? 18'(-imag_part) : imag_part;
        largest = real_abs > imag_abs ? real_abs : imag_abs;
        length = '0;
        for (int b = 0; b < 18; b++) begin
            if (largest[b]) begin
                length = 5'(b + 1);
            end
        end
        return length;
    endfunction

    assign equal = length == magnitude(real_part, imag_part);

endmodule
