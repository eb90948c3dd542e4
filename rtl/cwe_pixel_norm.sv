// Turns the sixteen whitened outputs of a pixel into its weights. Each output
// arrives as four lane partial sums, which we add, align to the smallest row
// exponent and keep as an 18-bit complex mantissa with its own exponent in one
// of two pixel buffers. While the next pixel fills the other buffer, the finish
// pass sums the norm, takes its reciprocal square root in the common unit and
// scales the sixteen mantissas into weights, one per cycle under back-pressure.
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
    logic [35:0]        lane_real;
    logic [35:0]        lane_imag;
    logic [7:0]         part_exponent;
    logic [8:0]         exponent_gap;
    logic [5:0]         align_shift;
    logic signed [36:0] lane_real_doubled;
    logic signed [36:0] lane_imag_doubled;
    logic signed [36:0] lane_real_shifted;
    logic signed [36:0] lane_imag_shifted;
    logic               receive_select;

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
    logic [3:0]  sum_index;
    logic        sum_buffer;
    logic [35:0] sum_real;
    logic [35:0] sum_imag;
    logic [5:0]  sum_shift;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
            sum_index <= '0;
            sum_buffer <= 1'b0;
            sum_real <= '0;
            sum_imag <= '0;
            sum_shift <= '0;
        end else begin
            sum_valid <= part_valid;
            if (part_valid) begin
                sum_index <= part_index;
                sum_buffer <= receive_select;
                sum_real <= lane_real;
                sum_imag <= lane_imag;
                sum_shift <= align_shift;
            end
        end
    end

    // Alignment. Every rounding below keeps the value shifted to one bit
    // below its last place, and the round bit is added in the next step.
    assign lane_real_doubled = {sum_real, 1'b0};
    assign lane_imag_doubled = {sum_imag, 1'b0};
    assign lane_real_shifted = lane_real_doubled >>> sum_shift;
    assign lane_imag_shifted = lane_imag_doubled >>> sum_shift;

    logic        aligned_valid;
    logic [3:0]  aligned_index;
    logic        aligned_buffer;
    logic [36:0] aligned_real;
    logic [36:0] aligned_imag;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            aligned_valid <= 1'b0;
            aligned_index <= '0;
            aligned_buffer <= 1'b0;
            aligned_real <= '0;
            aligned_imag <= '0;
        end else begin
            aligned_valid <= sum_valid;
            if (sum_valid) begin
                aligned_index <= sum_index;
                aligned_buffer <= sum_buffer;
                aligned_real <= lane_real_shifted;
                aligned_imag <= lane_imag_shifted;
            end
        end
    end

    // Output exponent from the larger magnitude. For a negative truncated
    // value v and round bit r, the magnitude of v + r is ~v + !r.
    logic [35:0] rounded_real;
    logic [35:0] rounded_imag;
    logic [35:0] magnitude_real_abs;
    logic [35:0] magnitude_imag_abs;
    logic [35:0] magnitude_bits;
    logic [4:0]  output_exponent;

    assign rounded_real = aligned_real[36:1] + 36'(aligned_real[0]);
    assign rounded_imag = aligned_imag[36:1] + 36'(aligned_imag[0]);
    assign magnitude_real_abs = (aligned_real[36:1] ^ {36{aligned_real[36]}}) + 36'(aligned_real[0] ^ aligned_real[36]);
    assign magnitude_imag_abs = (aligned_imag[36:1] ^ {36{aligned_imag[36]}}) + 36'(aligned_imag[0] ^ aligned_imag[36]);
    assign magnitude_bits = magnitude_real_abs | magnitude_imag_abs;

    always_comb begin
        output_exponent = '0;
        for (int i = 0; i < 20; i++) begin
            if (magnitude_bits[16 + i]) begin
                output_exponent = 5'(i + 1);
            end
        end
    end

    logic        magnitude_valid;
    logic [3:0]  magnitude_index;
    logic        magnitude_buffer;
    logic [35:0] magnitude_real;
    logic [35:0] magnitude_imag;
    logic [4:0]  magnitude_exponent;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            magnitude_valid <= 1'b0;
            magnitude_index <= '0;
            magnitude_buffer <= 1'b0;
            magnitude_real <= '0;
            magnitude_imag <= '0;
            magnitude_exponent <= '0;
        end else begin
            magnitude_valid <= aligned_valid;
            if (aligned_valid) begin
                magnitude_index <= aligned_index;
                magnitude_buffer <= aligned_buffer;
                magnitude_real <= rounded_real;
                magnitude_imag <= rounded_imag;
                magnitude_exponent <= output_exponent;
            end
        end
    end

    // Mantissa, rounded half up, into the buffer
    logic signed [36:0] mantissa_real_doubled;
    logic signed [36:0] mantissa_imag_doubled;
    logic signed [36:0] mantissa_real_shifted;
    logic signed [36:0] mantissa_imag_shifted;
    logic [17:0]        mantissa_real;
    logic [17:0]        mantissa_imag;

    assign mantissa_real_doubled = {magnitude_real, 1'b0};
    assign mantissa_imag_doubled = {magnitude_imag, 1'b0};
    assign mantissa_real_shifted = mantissa_real_doubled >>> magnitude_exponent;
    assign mantissa_imag_shifted = mantissa_imag_doubled >>> magnitude_exponent;
    assign mantissa_real = mantissa_real_shifted[18:1] + 18'(mantissa_real_shifted[0]);
    assign mantissa_imag = mantissa_imag_shifted[18:1] + 18'(mantissa_imag_shifted[0]);

    logic [40:0] buffer [32];

    always_ff @(posedge clock) begin
        if (magnitude_valid) begin
            buffer[{magnitude_buffer, magnitude_index}] <= {magnitude_exponent, mantissa_imag, mantissa_real};
        end
    end

    // Largest exponent of each buffered pixel
    logic [1:0][4:0] largest_exponent;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            largest_exponent <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (magnitude_valid && magnitude_buffer == b[0]) begin
                    if (magnitude_index == 4'd0 || magnitude_exponent > largest_exponent[b]) begin
                        largest_exponent[b] <= magnitude_exponent;
                    end
                end
            end
        end
    end

    // Buffer ownership. A buffer counts as full two cycles before its last
    // entry is written, so the norm pass can read entry 0 in the cycle before.
    // The norm pass first needs the largest exponent two cycles after its
    // first read, when the last entry has been written.
    // While a pixel is arriving, pixel_ready already speaks for the one after
    // it, so the sequencer can commit that pixel early.
    logic [1:0] buffer_busy;
    logic [1:0] buffer_full;
    logic       receiving;
    logic       finish_select;
    logic       release_buffer;
    logic       first_part;
    logic       last_part;
    logic       last_entry;

    assign first_part = part_valid && part_index == 4'd0;
    assign last_part = part_valid && part_index == 4'd15;
    assign last_entry = sum_valid && sum_index == 4'd15;
    assign pixel_ready = !buffer_busy[receiving ? !receive_select : receive_select];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            buffer_busy <= '0;
            buffer_full <= '0;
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
                if (last_entry && sum_buffer == b[0]) begin
                    buffer_full[b] <= 1'b1;
                end else if (release_buffer && finish_select == b[0]) begin
                    buffer_full[b] <= 1'b0;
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
    logic          finish_start;
    logic [4:0]    finish_exponent;

    assign output_advance = !weight_valid || weight_ready;
    assign read_issue = finish_start || finish_state == FINISH_NORM || finish_state == FINISH_GAIN || (finish_state == FINISH_OUTPUT && output_advance);
    assign release_buffer = finish_state == FINISH_OUTPUT && output_advance && read_count == 4'd15;
    assign finish_exponent = largest_exponent[finish_select];

    // The norm pass uses the same read register as the weight pass, so a new
    // pixel starts only once the last weight entry of the previous one moves on.
    assign finish_start = finish_state == FINISH_IDLE && buffer_full[finish_select] && (!read_valid || !read_output || output_advance);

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
            endcase
        end
    end

    // Buffer read into the multiplier operands. The left operands are the
    // mantissa, the right ones the mantissa again for the norm or the gain
    // for the weights. In the gain step the rsqrt mantissa is squared.
    logic [40:0]        read_entry;
    logic [14:0]        gain;
    logic [14:0]        gain_next;
    logic [14:0]        read_gain;
    logic [3:0]         read_index;
    logic [4:0]         read_exponent;
    logic signed [17:0] real_left;
    logic signed [17:0] real_right;
    logic signed [17:0] imag_left;
    logic signed [17:0] imag_right;

    assign read_entry = buffer[{finish_select, read_count}];
    assign read_gain = finish_state == FINISH_GAIN ? gain_next : gain;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_output <= 1'b0;
            read_index <= '0;
            read_exponent <= '0;
            real_left <= '0;
            real_right <= '0;
            imag_left <= '0;
            imag_right <= '0;
        end else begin
            if (read_issue) begin
                read_valid <= 1'b1;
                read_output <= finish_state == FINISH_GAIN || finish_state == FINISH_OUTPUT;
                read_index <= read_count;
                read_exponent <= read_entry[40:36];
                real_left <= read_entry[17:0];
                imag_left <= read_entry[35:18];
                if (finish_state == FINISH_GAIN || finish_state == FINISH_OUTPUT) begin
                    real_right <= {3'b000, read_gain};
                    imag_right <= {3'b000, read_gain};
                end else begin
                    real_right <= read_entry[17:0];
                    imag_right <= read_entry[35:18];
                end
            end else if (finish_state == FINISH_ROOT && rsqrt_out_valid) begin
                real_left <= {2'b00, rsqrt_mantissa[15:0]};
                real_right <= {2'b00, rsqrt_mantissa[15:0]};
            end else if (!read_output || output_advance) begin
                read_valid <= 1'b0;
            end
        end
    end

    // One pair of multipliers for the norm, the gain and the weights
    logic signed [35:0] real_product;
    logic signed [35:0] imag_product;

    assign real_product = real_left * real_right;
    assign imag_product = imag_left * imag_right;

    // Norm pass: squares
    logic        square_valid;
    logic        square_first;
    logic        square_last;
    logic [32:0] square_real;
    logic [32:0] square_imag;
    logic [4:0]  square_exponent;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
            square_first <= 1'b0;
            square_last <= 1'b0;
            square_real <= '0;
            square_imag <= '0;
            square_exponent <= '0;
        end else begin
            square_valid <= read_valid && !read_output;
            if (read_valid && !read_output) begin
                square_first <= read_index == 4'd0;
                square_last <= read_index == 4'd15;
                square_real <= real_product[32:0];
                square_imag <= imag_product[32:0];
                square_exponent <= read_exponent;
            end else if (finish_state == FINISH_SQUARE) begin
                square_real <= real_product[32:0];
            end
        end
    end

    // Norm pass: scaled term
    logic [5:0]  term_shift;
    logic [34:0] term_shifted;
    logic        term_valid;
    logic        term_first;
    logic        term_last;
    logic [34:0] term;

    assign term_shift = {finish_exponent - square_exponent, 1'b0};
    assign term_shifted = {34'(square_real) + 34'(square_imag), 1'b0} >> term_shift;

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
    logic        norm_zero;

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
    logic signed [9:0] shift_base;

    assign gain_next = 15'((square_real[31:0] + 32'd65536) >> 17);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gain <= '0;
            shift_base <= '0;
        end else begin
            if (finish_state == FINISH_GAIN) begin
                gain <= gain_next;
            end
            if (finish_state == FINISH_ROOT && rsqrt_out_valid) begin
                shift_base <= 10'({rsqrt_shift, 1'b0}) + 10'({finish_exponent, 1'b0}) - 10'd1 - {{2{exponent_min[7]}}, exponent_min} - 10'(weight_shift);
            end
        end
    end

    // Weight pass: product. The shift is t_k + 16, which keeps left shifts of
    // up to 16 inside one right shifter.
    logic signed [9:0] weight_shift_full;
    logic              product_valid;
    logic [3:0]        product_index;
    logic              product_zero_norm;
    logic [31:0]       product_real;
    logic [31:0]       product_imag;
    logic [5:0]        product_shift;

    assign weight_shift_full = shift_base - 10'(read_exponent);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            product_index <= '0;
            product_zero_norm <= 1'b0;
            product_real <= '0;
            product_imag <= '0;
            product_shift <= '0;
        end else if (output_advance) begin
            product_valid <= read_valid && read_output;
            if (read_valid && read_output) begin
                product_index <= read_index;
                product_zero_norm <= norm_zero && read_index == 4'd15;
                product_real <= real_product[31:0];
                product_imag <= imag_product[31:0];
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

    assign weight_real_wide = {product_real, 17'd0};
    assign weight_imag_wide = {product_imag, 17'd0};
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
