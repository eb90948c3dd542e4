// Reciprocal square root for both the factor and the pixel norm. The operand
// is normalised by an even power of two to an 18-bit fraction in [2^16, 2^18),
// and a 24-entry table gives the seed and its square from the top five bits.
// Two Newton steps then refine the seed on one multiplier, one product or one
// subtraction a cycle, and the result leaves exactly eight cycles after its
// operand. The unit takes a new operand at most once every eight cycles. A zero
// operand, which the number format leaves undefined, gives mantissa 0 and
// shift 0.
module cwe_rsqrt (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        in_valid,
    input  logic [39:0] in_value,
    output logic        out_valid,
    output logic [16:0] out_mantissa,
    output logic [6:0]  out_shift
);

    // One bit for each cycle after in_valid
    logic [7:1] step;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            step <= '0;
            out_valid <= 1'b0;
        end else begin
            step <= {step[6:1], in_valid};
            out_valid <= step[7];
        end
    end

    // An operand inside the eight cycles of the previous one would overwrite
    // its fraction and estimate.
    always @(posedge clock) begin
        if (reset_n && in_valid) begin
            assert (step == '0);
        end
    end

    // Normalise. A zero operand shifts out entirely, and the zero fraction
    // then selects a zero seed.
    logic [5:0]  bit_length;
    logic [4:0]  half_exponent;
    logic [55:0] operand_shifted;
    logic [17:0] fraction_next;

    always_comb begin
        bit_length = '0;
        for (int i = 0; i < 40; i++) begin
            if (in_value[i]) begin
                bit_length = 6'(i + 1);
            end
        end
    end

    assign half_exponent = 5'((bit_length - 6'd1) >> 1);
    assign operand_shifted = {in_value, 16'd0} >> {half_exponent, 1'b0};
    assign fraction_next = operand_shifted[17:0];

    // Seed and its square, (T * T) >> 16
    logic [15:0] seed;
    logic [15:0] seed_square;

    always_comb begin
        case (fraction_next[17:13])
            5'd8: begin
                seed = 16'd63579;
                seed_square = 16'd61680;
            end
            5'd9: begin
                seed = 16'd60140;
                seed_square = 16'd55188;
            end
            5'd10: begin
                seed = 16'd57205;
                seed_square = 16'd49933;
            end
            5'd11: begin
                seed = 16'd54661;
                seed_square = 16'd45590;
            end
            5'd12: begin
                seed = 16'd52429;
                seed_square = 16'd41943;
            end
            5'd13: begin
                seed = 16'd50450;
                seed_square = 16'd38836;
            end
            5'd14: begin
                seed = 16'd48679;
                seed_square = 16'd36157;
            end
            5'd15: begin
                seed = 16'd47082;
                seed_square = 16'd33824;
            end
            5'd16: begin
                seed = 16'd45633;
                seed_square = 16'd31774;
            end
            5'd17: begin
                seed = 16'd44310;
                seed_square = 16'd29958;
            end
            5'd18: begin
                seed = 16'd43096;
                seed_square = 16'd28339;
            end
            5'd19: begin
                seed = 16'd41977;
                seed_square = 16'd26887;
            end
            5'd20: begin
                seed = 16'd40940;
                seed_square = 16'd25575;
            end
            5'd21: begin
                seed = 16'd39977;
                seed_square = 16'd24385;
            end
            5'd22: begin
                seed = 16'd39078;
                seed_square = 16'd23301;
            end
            5'd23: begin
                seed = 16'd38238;
                seed_square = 16'd22310;
            end
            5'd24: begin
                seed = 16'd37449;
                seed_square = 16'd21399;
            end
            5'd25: begin
                seed = 16'd36708;
                seed_square = 16'd20560;
            end
            5'd26: begin
                seed = 16'd36008;
                seed_square = 16'd19784;
            end
            5'd27: begin
                seed = 16'd35347;
                seed_square = 16'd19064;
            end
            5'd28: begin
                seed = 16'd34722;
                seed_square = 16'd18396;
            end
            5'd29: begin
                seed = 16'd34128;
                seed_square = 16'd17772;
            end
            5'd30: begin
                seed = 16'd33564;
                seed_square = 16'd17189;
            end
            5'd31: begin
                seed = 16'd33027;
                seed_square = 16'd16644;
            end
            default: begin
                seed = 16'd0;
                seed_square = 16'd0;
            end
        endcase
    end

    // Newton steps. Each step forms s1 = (y * y) >> 16, t = (xf * s1) >> 16,
    // u = 3 * 2^16 - t and y = (y * u) >> 17, and the first takes s1 from the
    // table. Every product is taken of the wide register (xf, u or y) and the
    // narrow one (s1 or y), which are loaded a step ahead, so the multiplier
    // is 18 x 16 bits with no select in front of it. The wide register also
    // holds t until it becomes u. Over all 196,608 fractions u stays in
    // [2^17 - 3853, 2^17 + 3856] and y below 2^16.
    //
    //   written in cycle  1   2   3   4   5   6   7
    //   wide              t1  u1  y1  xf  t2  u2
    //   narrow            y0      y1  s1  y1
    //   out_mantissa                              y2
    logic [17:0] fraction;
    logic [15:0] estimate;
    logic [17:0] wide;
    logic [15:0] narrow;
    logic [6:0]  shift;
    logic [33:0] product;

    // Product as a tree of carry-save adders over sixteen rows and one
    // final add, which is shorter than the array that synthesis builds
    function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    logic [33:0] row     [16];
    logic [33:0] level_1 [11];
    logic [33:0] level_2 [8];
    logic [33:0] level_3 [6];
    logic [33:0] level_4 [4];
    logic [33:0] level_5 [3];
    logic [67:0] level_6;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            row[i] = narrow[i] ? 34'(wide) << i : '0;
        end

        for (int g = 0; g < 5; g++) begin
            {level_1[2 * g + 1], level_1[2 * g]} = compress(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
        end
        level_1[10] = row[15];

        for (int g = 0; g < 3; g++) begin
            {level_2[2 * g + 1], level_2[2 * g]} = compress(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
        end
        level_2[6] = level_1[9];
        level_2[7] = level_1[10];

        for (int g = 0; g < 2; g++) begin
            {level_3[2 * g + 1], level_3[2 * g]} = compress(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
        end
        level_3[4] = level_2[6];
        level_3[5] = level_2[7];

        for (int g = 0; g < 2; g++) begin
            {level_4[2 * g + 1], level_4[2 * g]} = compress(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
        end

        {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
        level_5[2] = level_4[3];

        level_6 = compress(level_5[0], level_5[1], level_5[2]);
    end

    assign product = level_6[33:0] + level_6[67:34];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fraction <= '0;
            estimate <= '0;
            wide <= '0;
            narrow <= '0;
            shift <= '0;
        end else begin
            if (in_valid) begin
                fraction <= fraction_next;
                estimate <= seed;
                wide <= fraction_next;
                narrow <= seed_square;
                shift <= bit_length == '0 ? 7'd0 : 7'd16 + 7'(half_exponent);
            end else if (step[1] || step[5]) begin
                wide <= product[33:16];
                narrow <= estimate;
            end else if (step[2] || step[6]) begin
                wide <= 18'd196608 - wide;
            end else if (step[3]) begin
                estimate <= product[32:17];
                wide <= {2'b00, product[32:17]};
                narrow <= product[32:17];
            end else if (step[4]) begin
                wide <= fraction;
                narrow <= product[31:16];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_mantissa <= '0;
            out_shift <= '0;
        end else if (step[7]) begin
            out_mantissa <= {1'b0, product[32:17]};
            out_shift <= shift;
        end
    end

endmodule
