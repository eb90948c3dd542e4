// Turns the sixteen whitened outputs of a pixel into its weights. Each output
// arrives as four lane partial sums, which we add, align to the smallest row
// exponent and keep as an 18-bit complex mantissa with its own exponent in one
// of two pixel buffers. A buffer is a shift register that takes the outputs in
// index order. While the next pixel fills the other buffer, the finish pass
// rotates the sixteen entries once through the multiplier pair to sum the
// norm, takes its reciprocal square root in the common unit, and rotates them
// through again to scale them into weights, one per cycle under back-pressure.
module cwe_pixel_norm (
    input  logic         clock,
    input  logic         reset_n,

    // Lane partial sums
    input  logic         part_valid,
    input  logic [3:0]   part_index,
    input  logic [287:0] part_data,
    output logic         pixel_ready,

    // Factor and register settings
    input  logic [127:0] row_exponent,
    input  logic [7:0]   exponent_min,
    input  logic [5:0]   weight_shift,

    // Reciprocal square root, common with the factor
    output logic         rsqrt_valid,
    output logic [39:0]  rsqrt_value,
    input  logic         rsqrt_out_valid,
    input  logic [16:0]  rsqrt_mantissa,
    input  logic [6:0]   rsqrt_shift,

    // Weights
    output logic         weight_valid,
    output logic [3:0]   weight_index,
    output logic [31:0]  weight_data,
    output logic         weight_zero_norm,
    input  logic         weight_ready
);

    // Lane sum and alignment shift
    logic [35:0] lane_real;
    logic [35:0] lane_imag;
    logic [7:0]  part_exponent;
    logic [8:0]  exponent_gap;
    logic [5:0]  align_shift;
    logic        receive_select;

    always_comb begin
        lane_real = '0;
        lane_imag = '0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_real = lane_real + part_data[72 * lane +: 36];
            lane_imag = lane_imag + part_data[72 * lane + 36 +: 36];
        end
    end

    // A row exponent below exponent_min, which the factor never gives, takes
    // the full shift and so an aligned value of zero.
    assign part_exponent = row_exponent[8 * part_index +: 8];
    assign exponent_gap = {part_exponent[7], part_exponent} - {exponent_min[7], exponent_min};
    assign align_shift = exponent_gap > 9'd36 ? 6'd36 : exponent_gap[5:0];

    logic        sum_valid;
    logic        sum_last;
    logic        sum_buffer;
    logic [35:0] sum_real;
    logic [35:0] sum_imag;
    logic [5:0]  sum_shift;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
            sum_buffer <= 1'b0;
            sum_real <= '0;
            sum_imag <= '0;
            sum_shift <= '0;
        end else begin
            sum_valid <= part_valid;
            if (part_valid) begin
                sum_last <= part_index == 4'd15;
                sum_buffer <= receive_select;
                sum_real <= lane_real;
                sum_imag <= lane_imag;
                sum_shift <= align_shift;
            end
        end
    end

    // Alignment. Every rounding below shifts by one bit less than asked, which
    // leaves the round bit in bit 0.
    logic signed [36:0] sum_real_doubled;
    logic signed [36:0] sum_imag_doubled;
    logic signed [36:0] sum_real_shifted;
    logic signed [36:0] sum_imag_shifted;

    assign sum_real_doubled = {sum_real, 1'b0};
    assign sum_imag_doubled = {sum_imag, 1'b0};
    assign sum_real_shifted = sum_real_doubled >>> sum_shift;
    assign sum_imag_shifted = sum_imag_doubled >>> sum_shift;

    // Output exponent from the larger half, bitlen(|A| >> 16). For the
    // truncated value v and round bit r of A, |v + r| is (v ^ s) + (r ^ s)
    // with s the sign of v, so only the upper 20 bits x take a carry c. Only
    // the bit length matters, and x + c is one bit longer than x exactly when
    // c is set and x is all ones below its top bit, so the carry chain is
    // replaced by a value of the same length. The top bit of x is always
    // clear, because the fold leaves bit 35 at zero.
    function automatic logic [19:0] magnitude_high(input logic [36:0] shifted);
        logic [35:0] folded;
        logic [19:0] upper;
        logic        carry;
        folded = shifted[36:1] ^ {36{shifted[36]}};
        upper = folded[35:16];
        carry = (shifted[0] ^ shifted[36]) && folded[15:0] == '1;
        if (carry && ((upper >> 1) & ~upper) == '0) begin
            return {upper[18:0], 1'b1};
        end
        return upper;
    endfunction

    logic [19:0] magnitude_bits;
    logic [4:0]  output_exponent;

    assign magnitude_bits = magnitude_high(sum_real_shifted) | magnitude_high(sum_imag_shifted);

    always_comb begin
        output_exponent = '0;
        for (int i = 0; i < 20; i++) begin
            if (magnitude_bits[i]) begin
                output_exponent = 5'(i + 1);
            end
        end
    end

    logic        aligned_valid;
    logic        aligned_last;
    logic        aligned_buffer;
    logic [36:0] aligned_real;
    logic [36:0] aligned_imag;
    logic [4:0]  aligned_exponent;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            aligned_valid <= 1'b0;
            aligned_last <= 1'b0;
            aligned_buffer <= 1'b0;
            aligned_real <= '0;
            aligned_imag <= '0;
            aligned_exponent <= '0;
        end else begin
            aligned_valid <= sum_valid;
            if (sum_valid) begin
                aligned_last <= sum_last;
                aligned_buffer <= sum_buffer;
                aligned_real <= sum_real_shifted;
                aligned_imag <= sum_imag_shifted;
                aligned_exponent <= output_exponent;
            end
        end
    end

    // Mantissa. A is kept as v and r, which saves its adder. rnd(v + r, e) is
    // rnd(v, e), plus r when the low e bits of v are 2^(e-1) - 1, so one carry
    // in does both roundings.
    function automatic logic [17:0] mantissa(input logic [36:0] aligned, input logic [4:0] exponent, input logic [19:0] mask);
        logic signed [36:0] doubled;
        logic signed [36:0] shifted;
        logic               carry;
        doubled = {aligned[36:1], 1'b0};
        shifted = doubled >>> exponent;
        carry = shifted[0] || (aligned[0] && (aligned[20:1] & mask) == (mask >> 1));
        return shifted[18:1] + 18'(carry);
    endfunction

    logic [19:0] exponent_mask;
    logic [40:0] new_entry;

    assign exponent_mask = 20'((21'd1 << aligned_exponent) - 21'd1);
    assign new_entry = {aligned_exponent,
                        mantissa(aligned_imag, aligned_exponent, exponent_mask),
                        mantissa(aligned_real, aligned_exponent, exponent_mask)};

    // Pixel buffers, oldest entry in position 0. A buffer being finished
    // rotates as it is read, so the norm pass leaves it ready for the weight
    // pass.
    logic [1:0] buffer_write;
    logic [1:0] buffer_shift;
    logic       finish_select;
    logic       finish_rotate;

    for (genvar b = 0; b < 2; b++) begin : pixel_buffer
        logic [15:0][40:0] entry;

        assign buffer_write[b] = aligned_valid && aligned_buffer == b;
        assign buffer_shift[b] = buffer_write[b] || (finish_rotate && finish_select == b);

        always_ff @(posedge clock) begin
            if (buffer_shift[b]) begin
                entry <= {buffer_write[b] ? new_entry : entry[0], entry[15:1]};
            end
        end
    end

    // Buffer ownership. While a pixel is arriving, pixel_ready already speaks
    // for the one after it, so the sequencer can commit that pixel early.
    logic [1:0]      buffer_busy;
    logic [1:0]      buffer_full;
    logic [1:0][4:0] largest_exponent;
    logic            receiving;
    logic            release_buffer;
    logic            first_part;
    logic            last_part;

    assign first_part = part_valid && part_index == 4'd0;
    assign last_part = part_valid && part_index == 4'd15;
    assign pixel_ready = !buffer_busy[receiving ? !receive_select : receive_select];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            buffer_busy <= '0;
            buffer_full <= '0;
            largest_exponent <= '0;
            receive_select <= 1'b0;
            receiving <= 1'b0;
            finish_select <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (first_part && receive_select == b[0]) begin
                    buffer_busy[b] <= 1'b1;
                end else if (release_buffer && finish_select == b[0]) begin
                    buffer_busy[b] <= 1'b0;
                end
                if (buffer_write[b] && aligned_last) begin
                    buffer_full[b] <= 1'b1;
                end else if (release_buffer && finish_select == b[0]) begin
                    buffer_full[b] <= 1'b0;
                end
                if (buffer_write[b] && aligned_exponent > largest_exponent[b]) begin
                    largest_exponent[b] <= aligned_exponent;
                end else if (release_buffer && finish_select == b[0]) begin
                    largest_exponent[b] <= '0;
                end
            end
            if (first_part) begin
                receiving <= 1'b1;
            end else if (last_part) begin
                receiving <= 1'b0;
            end
            if (last_part) begin
                receive_select <= !receive_select;
            end
            if (release_buffer) begin
                finish_select <= !finish_select;
            end
        end
    end

    // The buffer position of an entry follows from its order of arrival, so
    // the parts of a pixel must come in index order.
    logic [3:0] next_index;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            next_index <= '0;
        end else if (part_valid) begin
            next_index <= part_index + 4'd1;
        end
    end

    always @(posedge clock) begin
        if (reset_n && part_valid) begin
            assert (part_index == next_index);
        end
    end

    // Finish sequence
    typedef enum logic [2:0] {
        FINISH_IDLE,
        FINISH_NORM,
        FINISH_ROOT,
        FINISH_SQUARE,
        FINISH_GAIN,
        FINISH_OUTPUT
    } finish_state_t;

    finish_state_t finish_state;
    logic [3:0]    read_count;
    logic          output_advance;
    logic          read_issue;
    logic          read_valid;
    logic          read_output;
    logic          product_valid;
    logic          last_write;
    logic          finish_start;
    logic [4:0]    finish_exponent;

    assign output_advance = !weight_valid || weight_ready;
    assign read_issue = finish_start || finish_state == FINISH_NORM || finish_state == FINISH_GAIN || (finish_state == FINISH_OUTPUT && output_advance);
    assign release_buffer = finish_state == FINISH_OUTPUT && output_advance && read_count == 4'd15;
    assign finish_exponent = largest_exponent[finish_select];

    // The norm pass may start in the cycle that writes the last entry. It
    // shares the operand and product registers with the weight pass, so the
    // last weight of the previous pixel must have left both before its
    // squares arrive.
    assign last_write = buffer_write[finish_select] && aligned_last;
    assign finish_start = finish_state == FINISH_IDLE && (buffer_full[finish_select] || last_write) && !(read_valid && read_output) && (!product_valid || output_advance);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            finish_state <= FINISH_IDLE;
            read_count <= '0;
        end else begin
            case (finish_state)
                FINISH_IDLE: begin
                    if (finish_start) begin
                        finish_state <= FINISH_NORM;
                        read_count <= 4'd1;
                    end
                end
                FINISH_NORM: begin
                    read_count <= read_count + 4'd1;
                    if (read_count == 4'd15) begin
                        finish_state <= FINISH_ROOT;
                    end
                end
                FINISH_ROOT: begin
                    if (rsqrt_out_valid) begin
                        finish_state <= FINISH_SQUARE;
                    end
                end
                FINISH_SQUARE: begin
                    finish_state <= FINISH_GAIN;
                end
                FINISH_GAIN: begin
                    finish_state <= FINISH_OUTPUT;
                    read_count <= 4'd1;
                end
                FINISH_OUTPUT: begin
                    if (output_advance) begin
                        read_count <= read_count + 4'd1;
                        if (read_count == 4'd15) begin
                            finish_state <= FINISH_IDLE;
                        end
                    end
                end
                default: begin
                    finish_state <= FINISH_IDLE;
                end
            endcase
        end
    end

    // Buffer read. The first read of a pass takes position 0 of a full buffer,
    // or position 1 while the last write shifts it. Every later read takes
    // position 1 and rotates position 0 to the tail, so the norm pass ends
    // with entry 0 in position 1 again.
    logic [1:0][40:0] read_window;
    logic [40:0]      read_entry;

    assign read_window = finish_select ? pixel_buffer[1].entry[1:0] : pixel_buffer[0].entry[1:0];
    assign read_entry = finish_start && !last_write ? read_window[0] : read_window[1];
    assign finish_rotate = read_issue && !finish_start;

    // Operand register. It holds the entry, or the rsqrt mantissa for the
    // gain, and drives the booth-coded side of both multipliers without a
    // select. The other side takes it again for a square, or the gain.
    logic [3:0]         read_index;
    logic [4:0]         read_exponent;
    logic signed [17:0] operand_real;
    logic signed [17:0] operand_imag;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_output <= 1'b0;
            read_index <= '0;
            read_exponent <= '0;
            operand_real <= '0;
            operand_imag <= '0;
        end else begin
            if (read_issue) begin
                read_valid <= 1'b1;
                read_output <= finish_state == FINISH_GAIN || finish_state == FINISH_OUTPUT;
                read_index <= read_count;
                read_exponent <= read_entry[40:36];
                operand_real <= read_entry[17:0];
                operand_imag <= read_entry[35:18];
            end else if (finish_state == FINISH_ROOT && rsqrt_out_valid) begin
                operand_real <= {2'b00, rsqrt_mantissa[15:0]};
            end else if (!read_output || output_advance) begin
                read_valid <= 1'b0;
            end
        end
    end

    // One pair of multipliers for the norm, the gain and the weights
    logic [14:0]        gain;
    logic signed [9:0]  shift_base;
    logic               norm_zero;
    logic signed [17:0] scale_real;
    logic signed [17:0] scale_imag;
    logic signed [35:0] real_product;
    logic signed [35:0] imag_product;

    assign scale_real = read_output ? {3'b000, gain} : operand_real;
    assign scale_imag = read_output ? {3'b000, gain} : operand_imag;
    assign real_product = scale_real * operand_real;
    assign imag_product = scale_imag * operand_imag;

    // Product register, shared by the squares of the norm pass, the gain and
    // the weights. The weight shift is t_k + 16, which keeps left shifts of up
    // to 16 inside one right shifter.
    logic              square_valid;
    logic              square_first;
    logic              square_last;
    logic [4:0]        square_gap;
    logic [3:0]        product_index;
    logic              product_zero_norm;
    logic [5:0]        product_shift;
    logic [32:0]       product_real;
    logic [32:0]       product_imag;
    logic signed [9:0] weight_shift_full;

    assign weight_shift_full = shift_base - 10'(read_exponent);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
            square_first <= 1'b0;
            square_last <= 1'b0;
            square_gap <= '0;
            product_valid <= 1'b0;
            product_index <= '0;
            product_zero_norm <= 1'b0;
            product_shift <= '0;
            product_real <= '0;
            product_imag <= '0;
        end else begin
            square_valid <= read_valid && !read_output;
            if (output_advance) begin
                product_valid <= read_valid && read_output;
            end
            if (read_valid && !read_output) begin
                square_first <= read_index == 4'd0;
                square_last <= read_index == 4'd15;
                square_gap <= finish_exponent - read_exponent;
                product_real <= real_product[32:0];
                product_imag <= imag_product[32:0];
            end else if (finish_state == FINISH_SQUARE) begin
                product_real <= real_product[32:0];
            end else if (read_valid && read_output && output_advance) begin
                product_index <= read_index;
                product_zero_norm <= norm_zero && read_index == 4'd15;
                product_real <= real_product[32:0];
                product_imag <= imag_product[32:0];
                if (weight_shift_full < 0) begin
                    product_shift <= 6'd0;
                end else if (weight_shift_full > 10'sd48) begin
                    product_shift <= 6'd48;
                end else begin
                    product_shift <= weight_shift_full[5:0];
                end
            end
        end
    end

    // Norm pass: term, shifted by 2 (emax - e_k)
    logic [34:0] term_shifted;
    logic        term_valid;
    logic        term_first;
    logic        term_last;
    logic [34:0] term;

    assign term_shifted = {34'(product_real) + 34'(product_imag), 1'b0} >> {square_gap, 1'b0};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
            term <= '0;
        end else begin
            term_valid <= square_valid;
            if (square_valid) begin
                term_first <= square_first;
                term_last <= square_last;
                term <= term_shifted;
            end
        end
    end

    // Norm pass: sum, rounded half up through the carry in
    logic [37:0] norm;
    logic        norm_done;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            norm <= '0;
            norm_done <= 1'b0;
            norm_zero <= 1'b0;
        end else begin
            norm_done <= term_valid && term_last;
            if (term_valid) begin
                norm <= (term_first ? 38'd0 : norm) + 38'(term[34:1]) + 38'(term[0]);
            end
            if (norm_done) begin
                norm_zero <= norm == '0;
            end
        end
    end

    assign rsqrt_valid = norm_done;
    assign rsqrt_value = {2'b00, norm};

    // Gain and shift of the pixel. The rsqrt mantissa stays below 2^16, so the
    // gain fits 15 bits. A zero norm comes back as mantissa 0, which makes the
    // gain and so every weight zero.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gain <= '0;
            shift_base <= '0;
        end else begin
            if (finish_state == FINISH_GAIN) begin
                gain <= 15'((product_real[31:0] + 32'd65536) >> 17);
            end
            if (finish_state == FINISH_ROOT && rsqrt_out_valid) begin
                shift_base <= 10'({rsqrt_shift, 1'b0}) + 10'({finish_exponent, 1'b0}) - 10'd1 - {{2{exponent_min[7]}}, exponent_min} - 10'(weight_shift);
            end
        end
    end

    // Truncated value at least 32767. With its round bit it rounds to 32767
    // or above, so clamping it is exact.
    function automatic logic clamp_high(input logic [48:0] shifted);
        return !shifted[48] && (shifted[47:16] != '0 || shifted[15:1] == '1);
    endfunction

    // Truncated value at most -32769, which rounds to -32768 or below
    function automatic logic clamp_low(input logic [48:0] shifted);
        return shifted[48] && shifted[47:16] != '1;
    endfunction

    // Weight pass: round and clamp. The clamp is decided on the truncated
    // value alone, so only the low 16 bits need the round carry.
    logic signed [48:0] weight_real_wide;
    logic signed [48:0] weight_imag_wide;
    logic signed [48:0] weight_real_shifted;
    logic signed [48:0] weight_imag_shifted;
    logic [15:0]        weight_real;
    logic [15:0]        weight_imag;

    assign weight_real_wide = {product_real[31:0], 17'd0};
    assign weight_imag_wide = {product_imag[31:0], 17'd0};
    assign weight_real_shifted = weight_real_wide >>> product_shift;
    assign weight_imag_shifted = weight_imag_wide >>> product_shift;

    always_comb begin
        weight_real = weight_real_shifted[16:1] + 16'(weight_real_shifted[0]);
        if (clamp_high(weight_real_shifted)) begin
            weight_real = 16'h7FFF;
        end else if (clamp_low(weight_real_shifted)) begin
            weight_real = 16'h8000;
        end
        weight_imag = weight_imag_shifted[16:1] + 16'(weight_imag_shifted[0]);
        if (clamp_high(weight_imag_shifted)) begin
            weight_imag = 16'h7FFF;
        end else if (clamp_low(weight_imag_shifted)) begin
            weight_imag = 16'h8000;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            weight_valid <= 1'b0;
            weight_index <= '0;
            weight_data <= '0;
            weight_zero_norm <= 1'b0;
        end else if (output_advance) begin
            weight_valid <= product_valid;
            if (product_valid) begin
                weight_index <= product_index;
                weight_data <= {weight_imag, weight_real};
                weight_zero_norm <= product_zero_norm;
            end
        end
    end

endmodule
