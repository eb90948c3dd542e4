// Reciprocal square root for both the factor and the pixel norm. The operand
// is normalised by an even power of two to an 18-bit fraction in [2^16, 2^18),
// two 24-entry tables give the seed and its square from the top five bits, and
// two Newton steps refine it over seven more stages with at most one multiplier
// in each. A result leaves exactly eight cycles after its operand. A zero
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

    logic [7:0] stage_valid;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[6:0], in_valid};
        end
    end

    // Stage 1: normalise and look up the seed. A zero operand shifts out
    // entirely, and the zero fraction then selects a zero seed.
    logic [5:0]  bit_length;
    logic [4:0]  half_exponent;
    logic [55:0] operand_shifted;
    logic [17:0] fraction;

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
    assign fraction = operand_shifted[17:0];

    // Seed and its square, (T * T) >> 16
    logic [15:0] seed;
    logic [15:0] seed_square;
    logic [17:0] seed_fraction;
    logic [15:0] seed_estimate;
    logic [15:0] seed_estimate_square;
    logic [6:0]  seed_shift;

    always_comb begin
        case (fraction[17:13])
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

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            seed_fraction <= '0;
            seed_estimate <= '0;
            seed_estimate_square <= '0;
            seed_shift <= '0;
        end else if (in_valid) begin
            seed_fraction <= fraction;
            seed_estimate <= seed;
            seed_estimate_square <= seed_square;
            seed_shift <= bit_length == '0 ? 7'd0 : 7'd16 + 7'(half_exponent);
        end
    end

    // Each step forms u = 3 * 2^16 - t as 2^17 + delta and the new estimate
    // (y * u) >> 17 as y + ((y * delta) >>> 17), which is the same value with
    // a much narrower multiplier. Over all 196,608 fractions delta stays in
    // [-3853, 3856] in the first step and [-3, 175] in the second, and every
    // estimate stays below 2^16.

    // Stage 2: first step, t
    logic [33:0]        first_error_full;
    logic signed [13:0] first_delta;
    logic [17:0]        first_delta_fraction;
    logic [15:0]        first_delta_estimate;
    logic [6:0]         first_delta_shift;

    assign first_error_full = seed_fraction * seed_estimate_square;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_delta <= '0;
            first_delta_fraction <= '0;
            first_delta_estimate <= '0;
            first_delta_shift <= '0;
        end else if (stage_valid[0]) begin
            first_delta <= 14'(18'd65536 - first_error_full[33:16]);
            first_delta_fraction <= seed_fraction;
            first_delta_estimate <= seed_estimate;
            first_delta_shift <= seed_shift;
        end
    end

    // Stage 3: first step, y * delta
    logic signed [16:0] first_estimate_operand;
    logic signed [30:0] first_update_full;
    logic signed [13:0] first_update;
    logic [17:0]        first_update_fraction;
    logic [15:0]        first_update_estimate;
    logic [6:0]         first_update_shift;

    assign first_estimate_operand = {1'b0, first_delta_estimate};
    assign first_update_full = first_estimate_operand * first_delta;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_update <= '0;
            first_update_fraction <= '0;
            first_update_estimate <= '0;
            first_update_shift <= '0;
        end else if (stage_valid[1]) begin
            first_update <= first_update_full[30:17];
            first_update_fraction <= first_delta_fraction;
            first_update_estimate <= first_delta_estimate;
            first_update_shift <= first_delta_shift;
        end
    end

    // Stage 4: first step, y
    logic [15:0] first_estimate;
    logic [17:0] first_estimate_fraction;
    logic [6:0]  first_estimate_shift;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_estimate <= '0;
            first_estimate_fraction <= '0;
            first_estimate_shift <= '0;
        end else if (stage_valid[2]) begin
            first_estimate <= first_update_estimate + 16'(first_update);
            first_estimate_fraction <= first_update_fraction;
            first_estimate_shift <= first_update_shift;
        end
    end

    // Stage 5: second step, y * y
    logic [31:0] second_square_full;
    logic [15:0] second_square;
    logic [17:0] second_square_fraction;
    logic [15:0] second_square_estimate;
    logic [6:0]  second_square_shift;

    assign second_square_full = first_estimate * first_estimate;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            second_square <= '0;
            second_square_fraction <= '0;
            second_square_estimate <= '0;
            second_square_shift <= '0;
        end else if (stage_valid[3]) begin
            second_square <= second_square_full[31:16];
            second_square_fraction <= first_estimate_fraction;
            second_square_estimate <= first_estimate;
            second_square_shift <= first_estimate_shift;
        end
    end

    // Stage 6: second step, t. It lies within 256 of 2^16, so bits 24:16 of
    // the product decide it and the upper partial products are not formed.
    logic [24:0]       second_error_low;
    logic signed [8:0] second_delta;
    logic [15:0]       second_delta_estimate;
    logic [6:0]        second_delta_shift;

    assign second_error_low = 25'(second_square_fraction * second_square);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            second_delta <= '0;
            second_delta_estimate <= '0;
            second_delta_shift <= '0;
        end else if (stage_valid[4]) begin
            second_delta <= 9'(9'd0 - second_error_low[24:16]);
            second_delta_estimate <= second_square_estimate;
            second_delta_shift <= second_square_shift;
        end
    end

    // Stage 7: second step, y * delta
    logic signed [16:0] second_estimate_operand;
    logic signed [25:0] second_update_full;
    logic signed [8:0]  second_update;
    logic [15:0]        second_update_estimate;
    logic [6:0]         second_update_shift;

    assign second_estimate_operand = {1'b0, second_delta_estimate};
    assign second_update_full = second_estimate_operand * second_delta;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            second_update <= '0;
            second_update_estimate <= '0;
            second_update_shift <= '0;
        end else if (stage_valid[5]) begin
            second_update <= second_update_full[25:17];
            second_update_estimate <= second_delta_estimate;
            second_update_shift <= second_delta_shift;
        end
    end

    // Stage 8: second step, y
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_mantissa <= '0;
            out_shift <= '0;
        end else if (stage_valid[6]) begin
            out_mantissa <= {1'b0, second_update_estimate + 16'(second_update)};
            out_shift <= second_update_shift;
        end
    end

    assign out_valid = stage_valid[7];

endmodule
