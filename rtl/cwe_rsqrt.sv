// Reciprocal square root for both the factor and the pixel norm. The operand
// is normalised by an even power of two to an 18-bit fraction in [2^16, 2^18),
// and a 24-entry table gives the seed and its square from the top five bits.
// Two Newton steps then refine the seed, and the result leaves exactly eight
// cycles after its operand. The unit takes a new operand at most once every
// eight cycles. A zero operand, which the number format leaves undefined, gives
// mantissa 0 and shift 0.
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

    // Normalise. The shift is twice the index of the highest nonzero bit
    // pair, found by a tree over pairs of groups. A zero operand shifts to a
    // zero fraction, which then selects a zero seed.
    logic [31:0] pair_any;
    logic        group_any      [6][32];
    logic [4:0]  group_position [6][32];
    logic        operand_zero;
    logic [4:0]  half_exponent;
    logic [55:0] operand_shifted;
    logic [17:0] fraction_next;

    always_comb begin
        pair_any = '0;
        for (int k = 0; k < 20; k++) begin
            pair_any[k] = in_value[2 * k + 1] | in_value[2 * k];
        end
        for (int g = 0; g < 32; g++) begin
            group_any[0][g] = pair_any[g];
            group_position[0][g] = '0;
        end
        for (int level = 1; level < 6; level++) begin
            for (int g = 0; g < 32; g++) begin
                group_any[level][g] = 1'b0;
                group_position[level][g] = '0;
                if (g < (32 >> level)) begin
                    group_any[level][g] = group_any[level - 1][2 * g + 1] | group_any[level - 1][2 * g];
                    group_position[level][g] = group_any[level - 1][2 * g + 1] ? group_position[level - 1][2 * g + 1] | 5'(1 << (level - 1)) : group_position[level - 1][2 * g];
                end
            end
        end
    end

    assign operand_zero = !group_any[5][0];
    assign half_exponent = group_position[5][0];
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
    // table. No cycle holds both a deep carry-save tree and a long add:
    //
    //   cycle   1          2          3     4          5          6          7
    //   tree    xf * s1    y0 * t1          y1 * y1    xf * s1    y1 * t2
    //   add                           y1    s1                               y2
    //
    // The xf * s1 tree leaves its product as a sum and a carry row, and the
    // y * t tree takes t = sum[33:16] + carry[33:16] + the carry out of their
    // low 16 bits. The Newton add then forms y * u as 3 * 2^16 * y - y * t.
    // The square leaves s1 as two 8-bit sums and two carries, at bits 0 and
    // 8, for the xf * s1 tree to add. Over all 196,608 fractions u stays in
    // [2^17 - 3853, 2^17 + 3856] and y below 2^16, so every product is below
    // 2^34. The rows of the xf * s1 tree and the square are non-negative, so
    // their sum and carry rows never wrap, which the split of t relies on.
    function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    // One Kogge-Stone level, {propagate, generate}
    function automatic logic [67:0] prefix_level(input logic [33:0] generate_in, input logic [33:0] propagate_in, input int span);
        logic [33:0] generate_out;
        logic [33:0] propagate_out;
        generate_out = generate_in;
        propagate_out = propagate_in;
        for (int i = span; i < 34; i++) begin
            generate_out[i] = generate_in[i] | (propagate_in[i] & generate_in[i - span]);
            propagate_out[i] = propagate_in[i] & propagate_in[i - span];
        end
        return {propagate_out, generate_out};
    endfunction

    logic [15:0] estimate;
    logic [6:0]  shift;

    // Operand copies
    // Every tree operand is held in two or four copies, and each copy feeds
    // half or a quarter of the tree, so that no flip-flop drives a net
    // across the whole tree. The blocks that load them carry the keep
    // attribute, because synthesis would otherwise merge the copies again.
    logic [17:0] fraction         [2];
    logic [15:0] square           [2];
    logic [1:0]  square_carry     [2];
    logic [17:0] sum_high         [2];
    logic [17:0] carry_high       [2];
    logic [2:0]  multiplier_digit [4][9];
    logic [15:0] square_operand   [2];

    logic [15:0] sum_low;
    logic [15:0] carry_low;
    logic [33:0] partial          [2];
    logic [17:0] triple;

    // Product xf * s1, sixteen rows and the square's two carry rows
    logic [33:0] row_a     [18];
    logic [33:0] level_a_1 [12];
    logic [33:0] level_a_2 [8];
    logic [33:0] level_a_3 [6];
    logic [33:0] level_a_4 [4];
    logic [33:0] level_a_5 [3];
    logic [67:0] tree_a;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            row_a[i] = '0;
            for (int j = 0; j < 18; j++) begin
                row_a[i][i + j] = square[j / 9][i] & fraction[i / 8][j];
            end
        end
        row_a[16] = '0;
        row_a[17] = '0;
        for (int j = 0; j < 18; j++) begin
            row_a[16][j] = square_carry[j / 9][0] & fraction[1][j];
            row_a[17][j + 8] = square_carry[j / 9][1] & fraction[1][j];
        end

        for (int g = 0; g < 6; g++) begin
            {level_a_1[2 * g + 1], level_a_1[2 * g]} = compress(row_a[3 * g], row_a[3 * g + 1], row_a[3 * g + 2]);
        end

        for (int g = 0; g < 4; g++) begin
            {level_a_2[2 * g + 1], level_a_2[2 * g]} = compress(level_a_1[3 * g], level_a_1[3 * g + 1], level_a_1[3 * g + 2]);
        end

        for (int g = 0; g < 2; g++) begin
            {level_a_3[2 * g + 1], level_a_3[2 * g]} = compress(level_a_2[3 * g], level_a_2[3 * g + 1], level_a_2[3 * g + 2]);
        end
        level_a_3[4] = level_a_2[6];
        level_a_3[5] = level_a_2[7];

        for (int g = 0; g < 2; g++) begin
            {level_a_4[2 * g + 1], level_a_4[2 * g]} = compress(level_a_3[3 * g], level_a_3[3 * g + 1], level_a_3[3 * g + 2]);
        end

        {level_a_5[1], level_a_5[0]} = compress(level_a_4[0], level_a_4[1], level_a_4[2]);
        level_a_5[2] = level_a_4[3];

        tree_a = compress(level_a_5[0], level_a_5[1], level_a_5[2]);
    end

    // Product y * t
    // Radix-4 Booth digits of y select from the sum and the carry half, nine
    // rows each, and the low carry adds y itself. A negative row is taken as
    // its complement with a one in the row above, and its sign extension as
    // a one above its top bit. The rows therefore give y * t + BOOTH_OFFSET
    // modulo 2^34, which the Newton add takes back.
    localparam logic [33:0] BOOTH_OFFSET = 34'h155500000;

    // Digit i of y as {negative, two, one}
    function automatic logic [2:0] booth_digit(input logic [15:0] y, input int i);
        logic [18:0] extended;
        logic [2:0]  bits;
        extended = {2'b00, y, 1'b0};
        bits = extended[2 * i +: 3];
        return {bits[2], (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]), bits[1] ^ bits[0]};
    endfunction

    // Bit j of a row before its shift
    function automatic logic booth_bit(input logic [2:0] digit, input logic [17:0] multiplicand, input int j);
        logic [19:0] extended;
        extended = {1'b0, multiplicand, 1'b0};
        return ((digit[0] && extended[j + 1]) || (digit[1] && extended[j])) ^ digit[2];
    endfunction

    logic [16:0] low_total;
    logic [33:0] row_b     [19];
    logic [33:0] level_b_1 [13];
    logic [33:0] level_b_2 [9];
    logic [33:0] level_b_3 [6];
    logic [33:0] level_b_4 [4];
    logic [33:0] level_b_5 [3];
    logic [67:0] tree_b;

    assign low_total = 17'(sum_low) + 17'(carry_low);

    always_comb begin
        for (int r = 0; r < 19; r++) begin
            row_b[r] = '0;
        end
        for (int i = 0; i < 9; i++) begin
            for (int j = 0; j < 19; j++) begin
                if (2 * i + j < 34) begin
                    row_b[2 * i][2 * i + j] = booth_bit(multiplier_digit[j < 10 ? 0 : 1][i], sum_high[i / 5], j);
                    row_b[2 * i + 1][2 * i + j] = booth_bit(multiplier_digit[j < 10 ? 2 : 3][i], carry_high[i / 5], j);
                end
            end
            if (2 * i + 19 < 34) begin
                row_b[2 * i][2 * i + 19] = !multiplier_digit[1][i][2];
                row_b[2 * i + 1][2 * i + 19] = !multiplier_digit[3][i][2];
            end
            if (i < 8) begin
                row_b[2 * i + 2][2 * i] = multiplier_digit[0][i][2];
                row_b[2 * i + 3][2 * i] = multiplier_digit[2][i][2];
            end
        end

        // The low carry comes through an adder, so its row joins a level
        // later.
        row_b[18] = low_total[16] ? 34'(estimate) : '0;

        for (int g = 0; g < 6; g++) begin
            {level_b_1[2 * g + 1], level_b_1[2 * g]} = compress(row_b[3 * g], row_b[3 * g + 1], row_b[3 * g + 2]);
        end
        level_b_1[12] = row_b[18];

        for (int g = 0; g < 4; g++) begin
            {level_b_2[2 * g + 1], level_b_2[2 * g]} = compress(level_b_1[3 * g], level_b_1[3 * g + 1], level_b_1[3 * g + 2]);
        end
        level_b_2[8] = level_b_1[12];

        for (int g = 0; g < 3; g++) begin
            {level_b_3[2 * g + 1], level_b_3[2 * g]} = compress(level_b_2[3 * g], level_b_2[3 * g + 1], level_b_2[3 * g + 2]);
        end

        for (int g = 0; g < 2; g++) begin
            {level_b_4[2 * g + 1], level_b_4[2 * g]} = compress(level_b_3[3 * g], level_b_3[3 * g + 1], level_b_3[3 * g + 2]);
        end

        {level_b_5[1], level_b_5[0]} = compress(level_b_4[0], level_b_4[1], level_b_4[2]);
        level_b_5[2] = level_b_4[3];

        tree_b = compress(level_b_5[0], level_b_5[1], level_b_5[2]);
    end

    // Newton add, 3 * 2^16 * y + BOOTH_OFFSET minus the two rows. The
    // complements are made good by the 2 in the low bits, and 3 * y and the
    // offset's upper bits are added in triple when the digits are loaded.
    logic [17:0] triple_next;
    logic [67:0] newton_rows;
    logic [67:0] newton_low_levels;
    logic [67:0] newton_levels;
    logic [33:0] newton;
    logic [15:0] newton_estimate;

    // The carries of 8-bit groups are kept as a boundary, because area
    // mapping otherwise folds the adder into a chain about 1 ns longer.
    (* keep *) logic [33:0] newton_group_generate;
    (* keep *) logic [33:0] newton_group_propagate;

    assign triple_next = 18'(estimate) + 18'({estimate, 1'b0}) + BOOTH_OFFSET[33:16];

    always_comb begin
        newton_rows = compress({triple, BOOTH_OFFSET[15:0] + 16'd2}, ~partial[0], ~partial[1]);
        newton_low_levels = {newton_rows[33:0] ^ newton_rows[67:34], newton_rows[33:0] & newton_rows[67:34]};
        for (int span = 1; span < 8; span = span * 2) begin
            newton_low_levels = prefix_level(newton_low_levels[33:0], newton_low_levels[67:34], span);
        end
    end

    assign newton_group_generate = newton_low_levels[33:0];
    assign newton_group_propagate = newton_low_levels[67:34];

    always_comb begin
        newton_levels = prefix_level(newton_group_generate, newton_group_propagate, 8);
        newton_levels = prefix_level(newton_levels[33:0], newton_levels[67:34], 16);
    end

    assign newton = newton_rows[33:0] ^ newton_rows[67:34] ^ {newton_levels[32:0], 1'b0};
    assign newton_estimate = newton[32:17];

    // Square y * y
    // Row i holds bit i alone at 2i and its products with the bits above it
    // from i + j + 1. Rows i and i + 8 do not overlap for i from 1 to 7, so
    // nine rows remain.
    function automatic logic [63:0] compress_32(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    logic [31:0] row_s     [9];
    logic [31:0] level_s_1 [6];
    logic [31:0] level_s_2 [4];
    logic [31:0] level_s_3 [3];
    logic [63:0] tree_s;

    always_comb begin
        for (int r = 0; r < 9; r++) begin
            row_s[r] = '0;
        end
        for (int i = 0; i < 16; i++) begin
            row_s[i == 8 ? 8 : i % 8][2 * i] = square_operand[0][i];
            for (int j = i + 1; j < 16; j++) begin
                row_s[i == 8 ? 8 : i % 8][i + j + 1] = square_operand[0][i] & square_operand[1][j];
            end
        end

        {level_s_1[1], level_s_1[0]} = compress_32(row_s[0], row_s[1], row_s[2]);
        {level_s_1[3], level_s_1[2]} = compress_32(row_s[3], row_s[4], row_s[5]);
        {level_s_1[5], level_s_1[4]} = compress_32(row_s[6], row_s[7], row_s[8]);
        {level_s_2[1], level_s_2[0]} = compress_32(level_s_1[0], level_s_1[1], level_s_1[2]);
        {level_s_2[3], level_s_2[2]} = compress_32(level_s_1[3], level_s_1[4], level_s_1[5]);
        {level_s_3[1], level_s_3[0]} = compress_32(level_s_2[0], level_s_2[1], level_s_2[2]);
        level_s_3[2] = level_s_2[3];
        tree_s = compress_32(level_s_3[0], level_s_3[1], level_s_3[2]);
    end

    // s1 = floor(y * y / 2^16) in three parts. The carries are cut at bits 16
    // and 24, so the two upper bytes are summed alone, and the carries out of
    // the lower half and of byte 2 go to the xf * s1 tree. Byte 3 cannot
    // carry out, because s1 is below 2^16. The groups of four are kept as in
    // the Newton add.
    logic [67:0] square_low_levels;
    logic [67:0] square_levels;
    logic [15:0] square_next;
    logic [1:0]  square_carry_next;

    (* keep *) logic [33:0] square_group_generate;
    (* keep *) logic [33:0] square_group_propagate;

    always_comb begin
        square_low_levels = {2'b00, tree_s[31:0] ^ tree_s[63:32], 2'b00, tree_s[31:0] & tree_s[63:32]};
        square_low_levels[50] = 1'b0;
        square_low_levels[58] = 1'b0;
        for (int span = 1; span < 4; span = span * 2) begin
            square_low_levels = prefix_level(square_low_levels[33:0], square_low_levels[67:34], span);
        end
    end

    assign square_group_generate = square_low_levels[33:0];
    assign square_group_propagate = square_low_levels[67:34];

    always_comb begin
        square_levels = prefix_level(square_group_generate, square_group_propagate, 4);
        square_levels = prefix_level(square_levels[33:0], square_levels[67:34], 8);
    end

    assign square_next = tree_s[31:16] ^ tree_s[63:48] ^ {square_levels[30:24], 1'b0, square_levels[22:16], 1'b0};
    assign square_carry_next = {square_levels[23], square_levels[15]};

    // Registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            estimate <= '0;
            shift <= '0;
            sum_low <= '0;
            carry_low <= '0;
            triple <= '0;
            partial[0] <= '0;
            partial[1] <= '0;
        end else begin
            if (in_valid) begin
                estimate <= seed;
                shift <= operand_zero ? 7'd0 : 7'd16 + 7'(half_exponent);
            end else if (step[3]) begin
                estimate <= newton_estimate;
            end

            if (step[1] || step[5]) begin
                sum_low <= tree_a[15:0];
                carry_low <= tree_a[49:34];
                triple <= triple_next;
            end

            if (step[2] || step[6]) begin
                partial[0] <= tree_b[33:0];
                partial[1] <= tree_b[67:34];
            end
        end
    end

    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < 2; k++) begin
                fraction[k] <= '0;
                square[k] <= '0;
                square_carry[k] <= '0;
            end
        end else if (in_valid) begin
            for (int k = 0; k < 2; k++) begin
                fraction[k] <= fraction_next;
                square[k] <= seed_square;
                square_carry[k] <= '0;
            end
        end else if (step[4]) begin
            for (int k = 0; k < 2; k++) begin
                square[k] <= square_next;
                square_carry[k] <= square_carry_next;
            end
        end
    end

    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < 2; k++) begin
                sum_high[k] <= '0;
                carry_high[k] <= '0;
            end
        end else if (step[1] || step[5]) begin
            for (int k = 0; k < 2; k++) begin
                sum_high[k] <= tree_a[33:16];
                carry_high[k] <= tree_a[67:50];
            end
        end
    end

    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < 9; i++) begin
                    multiplier_digit[k][i] <= '0;
                end
            end
        end else if (step[1] || step[5]) begin
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < 9; i++) begin
                    multiplier_digit[k][i] <= booth_digit(estimate, i);
                end
            end
        end
    end

    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < 2; k++) begin
                square_operand[k] <= '0;
            end
        end else if (step[3]) begin
            for (int k = 0; k < 2; k++) begin
                square_operand[k] <= newton_estimate;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_mantissa <= '0;
            out_shift <= '0;
        end else if (step[7]) begin
            out_mantissa <= {1'b0, newton_estimate};
            out_shift <= shift;
        end
    end

endmodule
