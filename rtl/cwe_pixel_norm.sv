// Turns the sixteen whitened outputs of a pixel into its weights. Each output
// arrives as four lane partial sums, which we add, align to the smallest row
// exponent and keep as an 18-bit complex mantissa with its own exponent in one
// of two pixel buffers. A buffer is a shift register that takes the outputs in
// index order. While the next pixel fills the other buffer, the finish pass
// rotates the sixteen entries once through the multiplier pair to sum the
// norm, takes its reciprocal square root in the common unit, and rotates them
// through again to scale them into weights. Both factors of each product are
// registered at the operand stage, the multipliers form carry-save products and
// add them a cycle later, and nothing in that pipeline stalls.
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
    input  logic         weight_ready,

    // Region gate activity
    output logic         busy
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
    // A buffer whose weight pass has reached read 8 counts as free, because
    // the pass never stalls and releases it within seven cycles, while the
    // first part of a pixel arrives eleven cycles after the sequencer starts it.
    logic [1:0]      buffer_busy;
    logic [1:0]      buffer_full;
    logic [1:0][4:0] largest_exponent;
    logic            receiving;
    logic            release_buffer;
    logic            release_soon;
    logic            first_part;
    logic            last_part;
    logic            ready_select;

    assign first_part = part_valid && part_index == 4'd0;
    assign last_part = part_valid && part_index == 4'd15;
    assign ready_select = receiving ? !receive_select : receive_select;
    assign pixel_ready = !buffer_busy[ready_select] || (release_soon && finish_select == ready_select);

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

    // An early release must come before the next pixel reaches the buffer
    always @(posedge clock) begin
        if (reset_n && release_buffer) begin
            assert (!(first_part && receive_select == finish_select));
            assert (!(receiving && receive_select == finish_select));
        end
    end

    // Finish sequence. The multiplier pipeline never stalls: every read enters
    // it in its own cycle, and the weight pass starts only when the weight
    // port can take all sixteen weights. So the next norm pass may follow the
    // last weight read at once, while the weights are still in flight.
    typedef enum logic [2:0] {
        FINISH_IDLE,
        FINISH_NORM,
        FINISH_ROOT,
        FINISH_GAIN,
        FINISH_OUTPUT
    } finish_state_t;

    finish_state_t finish_state;
    logic [3:0]    read_count;
    logic          gain_ready;
    logic          gain_arrives;
    logic          output_start;
    logic          square_issue;
    logic          gain_issue;
    logic          output_issue;
    logic          read_issue;
    logic          last_write;
    logic          finish_start;
    logic [4:0]    finish_exponent;

    assign finish_exponent = largest_exponent[finish_select];
    assign last_write = buffer_write[finish_select] && aligned_last;
    assign finish_start = finish_state == FINISH_IDLE && (buffer_full[finish_select] || last_write);
    assign output_start = finish_state == FINISH_GAIN && (gain_arrives || gain_ready) && weight_ready;
    assign square_issue = finish_start || finish_state == FINISH_NORM;
    assign gain_issue = finish_state == FINISH_ROOT && rsqrt_out_valid;
    assign output_issue = output_start || finish_state == FINISH_OUTPUT;
    assign read_issue = square_issue || output_issue;
    assign release_buffer = finish_state == FINISH_OUTPUT && read_count == 4'd15;
    assign release_soon = finish_state == FINISH_OUTPUT && read_count >= 4'd8;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            finish_state <= FINISH_IDLE;
            read_count <= '0;
            gain_ready <= 1'b0;
        end else begin
            if (gain_arrives) begin
                gain_ready <= 1'b1;
            end else if (finish_start) begin
                gain_ready <= 1'b0;
            end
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
                        finish_state <= FINISH_GAIN;
                    end
                end
                FINISH_GAIN: begin
                    if (output_start) begin
                        finish_state <= FINISH_OUTPUT;
                        read_count <= 4'd1;
                    end
                end
                FINISH_OUTPUT: begin
                    read_count <= read_count + 4'd1;
                    if (read_count == 4'd15) begin
                        finish_state <= FINISH_IDLE;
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
    logic [4:0]       read_exponent;

    assign read_window = finish_select ? pixel_buffer[1].entry[1:0] : pixel_buffer[0].entry[1:0];
    assign read_entry = finish_start && !last_write ? read_window[0] : read_window[1];
    assign read_exponent = read_entry[40:36];
    assign finish_rotate = read_issue && !finish_start;

    // Operand stage. Each entry carries its kind, index and shift: t_k + 16
    // for a weight, and 2 (emax - e_k) for a square from the next stage on,
    // because emax can still grow with the last write. The weight shift of 16
    // more keeps left shifts of up to 16 inside one right shifter.
    logic signed [9:0]  shift_base;
    logic signed [9:0]  weight_shift_full;
    logic [5:0]         weight_shift_clamped;
    logic               norm_zero;
    logic [14:0]        gain;
    logic [14:0]        gain_next;
    logic               operand_valid;
    logic               operand_gain;
    logic               operand_zero;
    logic [3:0]         operand_index;
    logic [5:0]         operand_shift;
    logic [17:0]        operand_real;
    logic [17:0]        operand_imag;
    logic [17:0]        factor_real;
    logic [17:0]        factor_imag;

    // The 68-bit select of the product stage has a copy of the square flag of
    // its own. Both carry keep_copy, or synthesis would merge them.
    (* keep_copy *) logic operand_square;
    (* keep_copy *) logic operand_square_copy;

    assign weight_shift_full = shift_base - 10'(read_exponent);

    always_comb begin
        if (weight_shift_full < 0) begin
            weight_shift_clamped = 6'd0;
        end else if (weight_shift_full > 10'sd48) begin
            weight_shift_clamped = 6'd48;
        end else begin
            weight_shift_clamped = weight_shift_full[5:0];
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
            operand_square <= 1'b0;
            operand_square_copy <= 1'b0;
            operand_gain <= 1'b0;
            operand_zero <= 1'b0;
            operand_index <= '0;
            operand_shift <= '0;
            operand_real <= '0;
            operand_imag <= '0;
        end else begin
            operand_valid <= read_issue || gain_issue;
            operand_square <= square_issue;
            operand_square_copy <= square_issue;
            operand_gain <= gain_issue;
            if (read_issue) begin
                operand_zero <= norm_zero;
                operand_index <= read_count;
                operand_shift <= square_issue ? {1'b0, read_exponent} : weight_shift_clamped;
                operand_real <= read_entry[17:0];
                operand_imag <= read_entry[35:18];
            end else if (gain_issue) begin
                operand_real <= {2'b00, rsqrt_mantissa[15:0]};
            end
        end
    end

    // Multiplicands. A square takes its own operand, the gain product its
    // mantissa, and a weight the gain. The gain is loaded from gain_next,
    // because the weight pass can start in the cycle in which the gain
    // arrives, and the gain register only takes it at the end of that cycle.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            factor_real <= '0;
            factor_imag <= '0;
        end else begin
            if (read_issue && square_issue) begin
                factor_real <= read_entry[17:0];
                factor_imag <= read_entry[35:18];
            end else if (read_issue) begin
                factor_real <= {3'b000, gain_next};
                factor_imag <= {3'b000, gain_next};
            end else if (gain_issue) begin
                factor_real <= {2'b00, rsqrt_mantissa[15:0]};
                factor_imag <= {3'b000, gain_next};
            end
        end
    end

    // Multiplicands and square copy against the selects they replaced
    always @(posedge clock) begin
        if (reset_n) begin
            square_copy_equal: assert (operand_square_copy == operand_square);
            if (operand_valid) begin
                factor_real_selected: assert (factor_real == (operand_square || operand_gain ? operand_real : {3'b000, gain}));
                factor_imag_selected: assert (factor_imag == (operand_square ? operand_imag : {3'b000, gain}));
            end
        end
    end

    // Carry-save products modulo 2^34. Row i adds b << i where bit i of a is
    // set. The sign bit of a subtracts b << 17, as its complement in row 17
    // and a one in row 18.
    function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    function automatic logic [67:0] carry_save_product(input logic [17:0] a, input logic [17:0] b);
        logic [33:0] multiplicand;
        logic [33:0] row     [19];
        logic [33:0] level_1 [13];
        logic [33:0] level_2 [9];
        logic [33:0] level_3 [6];
        logic [33:0] level_4 [4];
        logic [33:0] level_5 [3];

        multiplicand = 34'(signed'(b));
        for (int i = 0; i < 17; i++) begin
            row[i] = a[i] ? multiplicand << i : '0;
        end
        row[17] = a[17] ? ~(multiplicand << 17) : '0;
        row[18] = 34'(a[17]);

        for (int g = 0; g < 6; g++) begin
            {level_1[2 * g + 1], level_1[2 * g]} = compress(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
        end
        level_1[12] = row[18];

        for (int g = 0; g < 4; g++) begin
            {level_2[2 * g + 1], level_2[2 * g]} = compress(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
        end
        level_2[8] = level_1[12];

        for (int g = 0; g < 3; g++) begin
            {level_3[2 * g + 1], level_3[2 * g]} = compress(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
        end

        for (int g = 0; g < 2; g++) begin
            {level_4[2 * g + 1], level_4[2 * g]} = compress(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
        end

        {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
        level_5[2] = level_4[3];

        return compress(level_5[0], level_5[1], level_5[2]);
    endfunction

    // Partial product stage. The two squares of a norm term are merged into
    // the real pair, which then holds |m_k|^2.
    logic [67:0] partial_real;
    logic [67:0] partial_imag;
    logic [67:0] merged_first;
    logic [67:0] merged;

    assign partial_real = carry_save_product(operand_real, factor_real);
    assign partial_imag = carry_save_product(operand_imag, factor_imag);
    assign merged_first = compress(partial_real[33:0], partial_real[67:34], partial_imag[33:0]);
    assign merged = compress(merged_first[33:0], merged_first[67:34], partial_imag[67:34]);

    logic        partial_valid;
    logic        partial_square;
    logic        partial_gain;
    logic        partial_zero;
    logic [3:0]  partial_index;
    logic [5:0]  partial_shift;
    logic [67:0] partial_real_sum;
    logic [67:0] partial_imag_sum;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            partial_valid <= 1'b0;
            partial_square <= 1'b0;
            partial_gain <= 1'b0;
            partial_zero <= 1'b0;
            partial_index <= '0;
            partial_shift <= '0;
            partial_real_sum <= '0;
            partial_imag_sum <= '0;
        end else begin
            partial_valid <= operand_valid;
            if (operand_valid) begin
                partial_square <= operand_square;
                partial_gain <= operand_gain;
                partial_zero <= operand_zero;
                partial_index <= operand_index;
                partial_shift <= operand_square ? {finish_exponent - operand_shift[4:0], 1'b0} : operand_shift;
                partial_real_sum <= operand_square_copy ? merged : partial_real;
                partial_imag_sum <= partial_imag;
            end
        end
    end

    // Final add
    logic        product_valid;
    logic        product_square;
    logic        product_gain;
    logic        product_zero;
    logic [3:0]  product_index;
    logic [5:0]  product_shift;
    logic [33:0] product_real;
    logic [33:0] product_imag;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            product_square <= 1'b0;
            product_gain <= 1'b0;
            product_zero <= 1'b0;
            product_index <= '0;
            product_shift <= '0;
            product_real <= '0;
            product_imag <= '0;
        end else begin
            product_valid <= partial_valid;
            if (partial_valid) begin
                product_square <= partial_square;
                product_gain <= partial_gain;
                product_zero <= partial_zero;
                product_index <= partial_index;
                product_shift <= partial_shift;
                product_real <= partial_real_sum[33:0] + partial_real_sum[67:34];
                product_imag <= partial_imag_sum[33:0] + partial_imag_sum[67:34];
            end
        end
    end

    // Norm pass: each term shifted by 2 (emax - e_k) and added in carry-save
    // form. Its round bit goes into the free low bit of the carry.
    logic [34:0] term;
    logic [37:0] term_value;
    logic        term_first;
    logic [37:0] norm_sum;
    logic [37:0] norm_carry;
    logic [37:0] norm_sum_start;
    logic [37:0] norm_carry_start;
    logic [37:0] norm_majority;
    logic        norm_final;
    logic [37:0] norm;
    logic        norm_done;

    assign term = {product_real, 1'b0} >> product_shift;
    assign term_value = 38'(term[34:1]);
    assign term_first = product_index == 4'd0;
    assign norm_sum_start = term_first ? '0 : norm_sum;
    assign norm_carry_start = term_first ? '0 : norm_carry;
    assign norm_majority = (norm_sum_start & norm_carry_start) | (norm_sum_start & term_value) | (norm_carry_start & term_value);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            norm_sum <= '0;
            norm_carry <= '0;
            norm_final <= 1'b0;
            norm <= '0;
            norm_done <= 1'b0;
            norm_zero <= 1'b0;
        end else begin
            norm_final <= product_valid && product_square && product_index == 4'd15;
            norm_done <= norm_final;
            if (product_valid && product_square) begin
                norm_sum <= norm_sum_start ^ norm_carry_start ^ term_value;
                norm_carry <= {norm_majority[36:0], term[0]};
            end
            if (norm_final) begin
                norm <= norm_sum + norm_carry;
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
    logic [14:0] gain_product;

    assign gain_arrives = product_valid && product_gain;
    assign gain_product = 15'((product_real[31:0] + 32'd65536) >> 17);

    // AND-OR rather than a mux, because synthesis would merge a mux with the
    // hold mux of gain, and gain would then lose its enable and clock gate.
    assign gain_next = ({15{gain_arrives}} & gain_product) | ({15{!gain_arrives}} & gain);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gain <= '0;
            shift_base <= '0;
        end else begin
            if (gain_arrives) begin
                gain <= gain_product;
            end
            if (gain_issue) begin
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

    logic product_weight;

    assign product_weight = product_valid && !product_square && !product_gain;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            weight_valid <= 1'b0;
            weight_index <= '0;
            weight_data <= '0;
            weight_zero_norm <= 1'b0;
        end else begin
            weight_valid <= product_weight;
            if (product_weight) begin
                weight_index <= product_index;
                weight_data <= {weight_imag, weight_real};
                weight_zero_norm <= product_zero && product_index == 4'd15;
            end
        end
    end

    // A pixel anywhere in the pipeline, a buffer or the finish pass
    assign busy = sum_valid || aligned_valid || operand_valid || partial_valid || product_valid || norm_final
        || norm_done || weight_valid || buffer_busy != '0 || buffer_full != '0 || finish_state != FINISH_IDLE;

    // Every weight is taken as it is offered
    always @(posedge clock) begin
        if (reset_n && weight_valid) begin
            assert (weight_ready);
        end
    end

endmodule
