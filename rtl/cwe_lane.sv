// One complex multiply-accumulate lane with its covariance and inverse banks.
// In PRESCAN the lane walks its own 34 covariance words for every vector, in
// FACTOR it runs its Cholesky tasks for the column that the sequencer starts and
// scales the finished sums once the broadcast y_k arrives, and in EMIT and
// IMAGING it follows the sequencer's slots. The operand muxes end in registers
// a stage ahead of the four 18 x 18 multipliers, the shared adder after them
// is split into two 24-bit halves a cycle apart, and its sum is saturated and
// queued from registers a cycle later.
module cwe_lane #(
    parameter int LANE = 0
) (
    input  logic               clk,
    input  logic               region_clock,
    input  logic               reset_n,

    // Phase and abort
    input  logic [2:0]         phase,
    input  logic               flush,
    input  logic               cancel,

    // Prescan walk
    input  logic               walk_start,
    input  logic               walk_first,
    input  logic [3:0]         product_shift,
    output logic               sample_request,
    output logic [3:0]         sample_index,
    input  logic [31:0]        sample_bus,
    output logic               overflow,

    // Coil exponents
    input  logic               exponent_start,
    input  logic signed [4:0]  exponent_offset,
    output logic               exponent_valid,
    output logic [3:0]         exponent_row,
    output logic [5:0]         exponent_bits,

    // Factor columns
    input  logic               column_start,
    input  logic [3:0]         column,
    input  logic signed [7:0]  column_shift,
    input  logic               scale_valid,
    input  logic [16:0]        scale_mantissa,
    input  logic [6:0]         scale_shift,
    output logic               pivot_valid,
    output logic               pivot_accepted,
    output logic [47:0]        pivot_value,
    output logic               row_read,
    output logic [3:0]         row_index,
    input  logic [35:0]        row_data,
    output logic               fill_valid,
    output logic [3:0]         fill_index,
    output logic [35:0]        fill_data,
    output logic               report_valid,
    output logic [3:0]         report_row,
    output logic [4:0]         report_magnitude,
    output logic               column_done,
    output logic               saturated,

    // EMIT and IMAGING slots
    input  logic               slot_active,
    input  logic               slot_valid,
    input  logic [3:0]         slot_row,
    input  logic [3:0]         slot_column,
    input  logic               slot_first,
    input  logic               slot_last,
    input  logic signed [7:0]  slot_shift,
    input  logic signed [7:0]  slot_exponent,
    input  logic [31:0]        pixel_bus,
    output logic               result_valid,
    output logic [3:0]         result_index,
    output logic [71:0]        result_data,
    output logic               inverse_active,

    // Memory BIST
    input  logic               bist_start,
    input  logic               bist_member,
    output logic               bist_done,
    output logic               bist_fail
);

    localparam logic [2:0] PHASE_FACTOR  = 3'd2;
    localparam logic [2:0] PHASE_EMIT    = 3'd3;
    localparam logic [2:0] PHASE_IMAGING = 3'd4;

    localparam int QUEUE_ENTRIES = 4;

    // Operation kinds in the bank pipeline
    localparam logic [2:0] OP_NONE     = 3'd0;
    localparam logic [2:0] OP_EXPONENT = 3'd1;
    localparam logic [2:0] OP_INIT     = 3'd2;
    localparam logic [2:0] OP_MAC      = 3'd3;
    localparam logic [2:0] OP_PIVOT    = 3'd4;
    localparam logic [2:0] OP_UNIT     = 3'd5;
    localparam logic [2:0] OP_EMIT     = 3'd6;
    localparam logic [2:0] OP_PIXEL    = 3'd7;

    // Multiplier operand selections, one-hot
    localparam int MULT_SAMPLE = 0;
    localparam int MULT_ROW    = 1;
    localparam int MULT_PIVOT  = 2;
    localparam int MULT_PIXEL  = 3;
    localparam int MULT_SCALE  = 4;

    // Row tables of this lane
    function automatic logic [3:0] l_row(input logic [1:0] slot);
        logic [15:0] rows;
        case (LANE)
            0:       rows = {4'd12, 4'd11, 4'd7, 4'd0};
            1:       rows = {4'd14, 4'd9, 4'd6, 4'd1};
            2:       rows = {4'd13, 4'd10, 4'd5, 4'd2};
            default: rows = {4'd15, 4'd8, 4'd4, 4'd3};
        endcase
        return rows[4*slot+:4];
    endfunction

    function automatic logic [5:0] l_base(input logic [1:0] slot);
        logic [23:0] bases;
        case (LANE)
            0:       bases = {6'd21, 6'd9, 6'd1, 6'd0};
            1:       bases = {6'd19, 6'd9, 6'd2, 6'd0};
            2:       bases = {6'd20, 6'd9, 6'd3, 6'd0};
            default: bases = {6'd18, 6'd9, 6'd4, 6'd0};
        endcase
        return bases[6*slot+:6];
    endfunction

    // Row 15 - i of M reuses the words of row i of L' when i is below 8
    function automatic logic [3:0] m_row(input logic [1:0] slot);
        logic [15:0] rows;
        case (LANE)
            0:       rows = {4'd15, 4'd8, 4'd4, 4'd3};
            1:       rows = {4'd14, 4'd9, 4'd6, 4'd1};
            2:       rows = {4'd13, 4'd10, 4'd5, 4'd2};
            default: rows = {4'd12, 4'd11, 4'd7, 4'd0};
        endcase
        return rows[4*slot+:4];
    endfunction

    function automatic logic [5:0] m_base(input logic [1:0] slot);
        logic [23:0] bases;
        case (LANE)
            0:       bases = {6'd0, 6'd1, 6'd47, 6'd34};
            1:       bases = {6'd0, 6'd2, 6'd49, 6'd34};
            2:       bases = {6'd0, 6'd3, 6'd48, 6'd34};
            default: bases = {6'd0, 6'd4, 6'd50, 6'd34};
        endcase
        return bases[6*slot+:6];
    endfunction

    // Arithmetic helpers
    function automatic logic [5:0] bit_length(input logic [31:0] value);
        logic [5:0] length;
        length = '0;
        for (int b = 0; b < 32; b++) begin
            if (value[b]) begin
                length = 6'(b + 1);
            end
        end
        return length;
    endfunction

    // rnd(v, t) with sat32, or sat16 when narrow is set, in two stages. The
    // first shifts: right by t - 1, leaving the round bit in bit 0, or left by
    // -t, where v clamps unless the bits that leave the word all equal its
    // sign. The second rounds and saturates, and it decides the clamp from the
    // truncated value and the round bit, so that only the result waits for the
    // carry of the round bit. The clamp flag is bit 32 of the result.
    //
    // For the conjugate the first stage takes u = ~v instead of -v, so that no
    // carry chain sits in front of the shifter, and the missing one comes back
    // exactly. On a right shift floor((u + 1) / 2^(t-1)) is one more than
    // floor(u / 2^(t-1)) only when the t - 1 bits shifted out of u are all
    // ones, so that case sets the round bit, which is the same result once
    // rounded. On a left shift ones are shifted in and the second stage adds
    // the one as its round bit, with the clamp decided for -v from u.
    typedef struct packed {
        logic        right;
        logic        fits;
        logic        sign;
        logic [33:0] value;
    } convert_t;

    // The mask holds the bits below t - 1 on a right shift, and on a left
    // shift the bits of v that must equal its sign (W - 1 + t up to 31).
    // Only zero fits a left shift by W bits or more.
    typedef struct packed {
        logic        right;
        logic        conjugate;
        logic        only_zero;
        logic [5:0]  amount;
        logic [32:0] mask;
    } convert_setup_t;

    function automatic convert_setup_t convert_setup(input logic signed [7:0] shift, input logic narrow);
        convert_setup_t    setup;
        logic signed [6:0] headroom;
        setup.right = shift > 8'sd0;
        setup.conjugate = narrow;
        if (setup.right) begin
            setup.amount = shift > 8'sd34 ? 6'd33 : 6'(shift - 8'sd1);
            setup.only_zero = 1'b0;
            setup.mask = ~(33'h1_FFFF_FFFF << setup.amount);
        end else begin
            setup.amount = shift < -8'sd33 ? 6'd33 : 6'(-shift);
            headroom = (narrow ? 7'sd15 : 7'sd31) - 7'(setup.amount);
            setup.only_zero = headroom < 7'sd0;
            setup.mask = {1'b0, 32'hFFFF_FFFF << headroom[4:0]};
        end
        return setup;
    endfunction

    function automatic convert_t convert_shift(input logic signed [32:0] value, input convert_setup_t setup, input logic negate);
        convert_t    first;
        logic [31:0] differs;
        logic        in_range;
        logic        in_range_above;
        logic        low_ones;
        logic        sticky;
        logic [31:0] reversed;
        logic [34:0] source;
        logic [33:0] shifted;
        logic [31:0] unreversed;

        // Left shift clamp
        differs = value[31:0] ^ {32{value[32]}};
        in_range = !(|(differs & setup.mask[31:0]));
        in_range_above = !(|(differs & {setup.mask[30:0], 1'b0}));
        low_ones = &(value[31:0] | setup.mask[31:0]);
        if (!negate) begin
            first.fits = value == '0 || (!setup.only_zero && in_range);
        end else if (value[32]) begin
            first.fits = &value || (!setup.only_zero && (in_range || (in_range_above && low_ones)));
        end else begin
            first.fits = !setup.only_zero && in_range && !low_ones;
        end

        // One shifter serves both directions. A left shift is a right shift
        // of the reversed word.
        for (int b = 0; b < 32; b++) begin
            reversed[b] = value[31-b];
        end
        source = setup.right ? {value[32], value[32], value} : {{3{negate}}, reversed};
        shifted = 34'(signed'(source) >>> setup.amount);
        for (int b = 0; b < 32; b++) begin
            unreversed[b] = shifted[31-b];
        end
        sticky = negate && &(value | ~setup.mask);

        first.right = setup.right;
        first.sign = value[32];
        first.value = setup.right ? {shifted[33:1], shifted[0] || sticky} : {1'b0, unreversed, negate};
        return first;
    endfunction

    function automatic logic [32:0] convert_round(input convert_t first, input logic narrow);
        logic [32:0] truncated;
        logic        round;
        logic [16:0] low;
        logic [15:0] high;
        logic        upper_equal;
        logic        low_ones;
        logic        below_ones;
        logic        fits;
        truncated = first.value[33:1];
        round = first.value[0];
        low = {1'b0, truncated[15:0]} + 17'(round);
        high = low[16] ? truncated[31:16] + 16'd1 : truncated[31:16];
        if (narrow) begin
            upper_equal = &truncated[32:15] || !(|truncated[32:15]);
            low_ones = &truncated[14:0];
            below_ones = &truncated[32:16] && !truncated[15];
        end else begin
            upper_equal = truncated[32] == truncated[31];
            low_ones = &truncated[30:0];
            below_ones = truncated[32] && !truncated[31];
        end
        if (!first.right) begin
            fits = first.fits;
        end else if (round) begin
            fits = (upper_equal && !(!truncated[32] && low_ones)) || (below_ones && low_ones);
        end else begin
            fits = upper_equal;
        end
        if (fits) begin
            return {1'b0, high, low[15:0]};
        end
        if (narrow) begin
            return {1'b1, {17{first.sign}}, {15{!first.sign}}};
        end
        return {1'b1, first.sign, {31{!first.sign}}};
    endfunction

    // sat18(t + r) of a scale product shifted down by h - 1, which holds
    // t = floor(v / 2^h) above its round bit r. The clamp is decided from t
    // and r alone, so only the low 18 bits wait for the carry of r. Clamp flag
    // in bit 18.
    function automatic logic [18:0] saturate_18(input logic signed [36:0] halved);
        logic [35:0] truncated;
        logic        round;
        logic        upper_equal;
        logic        low_ones;
        logic        fits;
        truncated = halved[36:1];
        round = halved[0];
        upper_equal = &truncated[35:17] || !(|truncated[35:17]);
        low_ones = &truncated[16:0];
        if (round) begin
            fits = (upper_equal && !(!truncated[35] && low_ones)) || (&truncated[35:18] && !truncated[17] && low_ones);
        end else begin
            fits = upper_equal;
        end
        if (fits) begin
            return {1'b0, truncated[17:0] + 18'(round)};
        end
        return {1'b1, truncated[35], {17{!truncated[35]}}};
    endfunction

    // sat33, clamp flag in bit 33
    function automatic logic [33:0] saturate_33(input logic signed [47:0] value);
        if (&value[47:32] || !(|value[47:32])) begin
            return {1'b0, value[32:0]};
        end
        return {1'b1, value[47], {32{!value[47]}}};
    endfunction

    // Three rows to a sum row and a carry row
    function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    // Radix-4 Booth product in carry-save form. The rows are kept
    // non-negative, so sum + carry is exact with no wrap at bit 36, and it
    // equals +-a b + 2^35 - t 2^16, where t is the sign of the top digit. That
    // sign is left to the combine stage so that the tree takes nine rows in
    // four levels. The rows carry the constant 2^35 - sum of 2^(18+2i) in
    // their top bits, and negate flips the sign of every digit.
    // A zero digit always counts as positive. Its row is then the same
    // constant whatever the sign bits of b, so a 16-bit operand, whose top
    // digit is always zero, leaves the top row and t still.
    function automatic logic [71:0] booth_product(input logic signed [17:0] a, input logic signed [17:0] b, input logic negate);
        logic [35:0] rows [9];
        logic [35:0] first [6];
        logic [35:0] second [4];
        logic [35:0] third [2];
        logic [2:0]  digit;
        logic        one;
        logic        two;
        logic        negative;
        logic [18:0] chosen;
        logic [18:0] row_bits;
        for (int i = 0; i < 9; i++) begin
            rows[i] = '0;
        end
        for (int i = 0; i < 9; i++) begin
            digit = {b[2*i+1], b[2*i], i == 0 ? 1'b0 : b[2*i-1]};
            one = digit[1] ^ digit[0];
            two = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
            negative = (digit[2] ^ negate) && (one || two);
            chosen = ({19{one}} & {a[17], a}) | ({19{two}} & {a, 1'b0});
            row_bits = chosen ^ {19{negative}};
            if (i == 0) begin
                rows[0][20:0] = {!row_bits[18], row_bits[18], row_bits[18], row_bits[17:0]};
            end else if (i < 8) begin
                rows[i] = rows[i] | (36'({1'b1, !row_bits[18], row_bits[17:0]}) << (2 * i));
            end else begin
                rows[i] = rows[i] | (36'({!row_bits[18], row_bits[17:0]}) << (2 * i));
            end
            if (i < 8) begin
                rows[i+1][2*i] = negative;
            end
        end

        // Rows of three become a sum and a carry row, four times
        {first[1], first[0]} = compress(rows[0], rows[1], rows[2]);
        {first[3], first[2]} = compress(rows[3], rows[4], rows[5]);
        {first[5], first[4]} = compress(rows[6], rows[7], rows[8]);
        {second[1], second[0]} = compress(first[0], first[1], first[2]);
        {second[3], second[2]} = compress(first[3], first[4], first[5]);
        {third[1], third[0]} = compress(second[0], second[1], second[2]);
        return compress(third[0], third[1], second[3]);
    endfunction

    typedef struct packed {
        logic              first;
        logic              last;
        logic              pivot;
        logic              fill;
        logic [3:0]        index;
        logic [1:0]        slot;
        logic [5:0]        address;
        logic              m_type;
        logic              result_fill;
        logic signed [7:0] shift;
        logic signed [7:0] exponent;
        logic              term;
        logic              diagonal;
    } op_t;

    // Registers marked keep_copy are loaded alike in every lane from the
    // broadcast inputs. Flat synthesis would merge them into one flop that
    // drives all four lanes, and the attribute keeps one in each lane.

    // Prescan walk state
    logic        walk_active;
    logic        walk_odd;
    (* keep_copy *)
    logic        walk_skip;
    logic [1:0]  entry_slot;
    logic [3:0]  entry_position;
    logic [3:0]  entry_coil;
    logic [5:0]  entry_address;
    logic        entry_last;
    logic        walk_mux;
    logic [8:1]  walk_stage;
    logic [5:0]  walk_address [4];
    logic        walk_diagonal;
    (* keep_copy *)
    logic [3:0]  walk_shift;

    // Exponent pass
    logic              exponent_active;
    logic [1:0]        exponent_slot;
    logic [3:0][5:0]   coil_exponent;
    logic [1:0]        exponent_count;

    // Factor walker
    logic [3:0]        current_column;
    logic signed [7:0] current_column_shift;
    logic              task_active;
    logic [2:0]        task_slot;
    logic [3:0]        task_read;
    logic [3:0]        walker_column;
    logic signed [7:0] walker_column_shift;
    logic              walker_active;
    logic [2:0]        walker_slot;
    logic [3:0]        walker_read;
    logic [7:0]        applicable;
    logic [2:0]        next_slot;
    logic              next_found;
    logic [2:0]        first_slot;
    logic              first_found;
    logic [5:0]        reserved;

    logic              task_is_m;
    logic [1:0]        task_row_slot;
    logic [3:0]        task_row;
    logic              task_pivot;
    logic              task_unit;
    logic [3:0]        task_reads;
    logic              task_first;
    logic              task_last;
    logic              task_queued;
    logic [3:0]        task_index;
    logic [5:0]        task_read_address;
    logic [5:0]        task_result_address;
    logic              task_fill;
    logic signed [7:0] task_init_shift;
    logic              walker_issue;
    logic              walker_blocked;

    // Bank pipeline: decide, access, capture, operand, multiply, combine, accumulate
    logic [2:0]  decide_kind;
    op_t         decide_op;
    logic        decide_reads;
    logic        pipeline_busy;
    logic [2:0]  access_kind;
    op_t         access_op;
    logic [2:0]  capture_kind;
    op_t         capture_op;
    logic [2:0]  operand_kind;
    op_t         operand_op;
    logic [2:0]  multiply_kind;
    op_t         multiply_op;
    logic [2:0]  combine_kind;
    op_t         combine_op;
    logic [2:0]  accumulate_kind;
    op_t         accumulate_op;
    logic [2:0]  total_kind;
    op_t         total_op;
    logic [2:0]  finish_kind;
    op_t         finish_op;
    logic [1:0]  slot_row_slot;
    logic        slot_row_found;

    logic        bank_enable;
    logic        bank_write;
    logic [5:0]  bank_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_read_data;
    logic        read_pending;
    logic [63:0] read_word;
    logic [31:0] sample_operand;
    logic [35:0] row_operand;
    logic [31:0] pixel_operand;

    logic        inverse_enable;
    logic        inverse_access;
    logic        inverse_write;
    logic [5:0]  inverse_address;
    logic [31:0] inverse_write_data;
    logic [63:0] inverse_read_data;
    logic        inverse_pending;
    logic [63:0] inverse_capture;
    logic [31:0] inverse_word;
    logic [1:0]  bist_capture;

    // Scale queue and drain
    logic signed [32:0] queue_real    [QUEUE_ENTRIES];
    logic signed [32:0] queue_imag    [QUEUE_ENTRIES];
    logic [5:0]         queue_address [QUEUE_ENTRIES];
    logic               queue_unit    [QUEUE_ENTRIES];
    logic               queue_m       [QUEUE_ENTRIES];
    logic [3:0]         queue_row     [QUEUE_ENTRIES];
    logic               queue_fill    [QUEUE_ENTRIES];
    logic [1:0]         queue_head;
    logic [1:0]         queue_tail;
    logic [2:0]         queue_count;
    logic               queue_push;
    logic               pivot_last;
    logic               pivot_floor_met;
    logic               pixel_last;
    (* keep_copy *)
    logic               scale_held;
    (* keep_copy *)
    logic               scale_loaded;
    logic               drain_issue;
    (* keep_copy *)
    logic [16:0]        scale_y;
    (* keep_copy *)
    logic [6:0]         scale_h;
    (* keep_copy *)
    logic [4:0]         scale_amount;
    logic               drain_operand;
    logic               drain_multiply;
    logic               drain_combine;
    logic               drain_align;
    logic               drain_saturate;
    logic [1:0]         drain_entry;
    logic signed [32:0] drain_real;
    logic signed [32:0] drain_imag;
    logic [5:0]         drain_address [2:5];
    logic               drain_unit    [2:5];
    logic               drain_m       [2:5];
    logic [3:0]         drain_row     [2:5];
    logic               drain_fill    [2:5];
    logic [36:0]        scale_source_real;
    logic [36:0]        scale_source_imag;
    logic signed [36:0] rounded_real;
    logic signed [36:0] rounded_imag;
    logic [18:0]        shifted_real;
    logic [18:0]        shifted_imag;
    logic signed [17:0] unit_value;
    logic signed [17:0] drain_result_real;
    logic signed [17:0] drain_result_imag;
    logic               drain_clamp;

    // Lane results
    logic               result_load;
    logic               result_pixel;

    // Row exponent report
    logic               report_load;
    logic [3:0]         report_next_row;
    logic signed [17:0] report_real;
    logic signed [17:0] report_imag;

    // Multiply and accumulate
    logic [4:0]         select_next;
    logic [4:0]         mult_select;
    logic signed [17:0] mult_a [4];
    logic signed [17:0] mult_b [2];
    logic signed [17:0] operand_a [4];
    logic signed [17:0] operand_b [2];
    logic [3:0]         mult_negate;
    logic               multiply_load;
    logic               operand_b_load;
    logic               multiply_wide;
    logic [3:0]         multiply_negate;
    logic               scale_place;
    logic [51:0]        product_sum [4];
    logic [51:0]        product_carry [4];
    logic [51:0]        correction [2];
    logic [51:0]        product_sum_next [4];
    logic [51:0]        product_carry_next [4];
    logic [51:0]        correction_next [2];
    logic               combine_load;
    logic               combine_wide;
    logic [51:0]        pair_sum_real;
    logic [51:0]        pair_sum_imag;
    logic signed [51:0] pair_real;
    logic signed [51:0] pair_imag;
    logic signed [17:0] read_real;
    logic signed [17:0] read_imag;
    logic signed [17:0] row_real;
    logic signed [17:0] row_imag;
    logic [23:0]        accumulator_low_real;
    logic [23:0]        accumulator_low_imag;
    logic [23:0]        accumulator_high_real;
    logic [23:0]        accumulator_high_imag;
    logic [7:0]         init_high_real;
    logic [7:0]         init_high_imag;
    logic [24:0]        low_sum_real;
    logic [24:0]        low_sum_imag;
    logic [23:0]        low_real;
    logic [23:0]        low_imag;
    logic               low_carry_real;
    logic               low_carry_imag;
    logic [23:0]        term_high_real;
    logic [23:0]        term_high_imag;
    logic [23:0]        term_high_next_real;
    logic [23:0]        term_high_next_imag;
    logic [23:0]        high_sum_real;
    logic [23:0]        high_sum_imag;
    logic signed [47:0] total_real;
    logic signed [47:0] total_imag;
    logic [33:0]        push_real;
    logic [33:0]        push_imag;
    logic               add_base_accumulator;
    logic               add_base_read;
    logic               add_pair;
    logic               add_rounded;
    logic               high_base_accumulator;
    logic               high_base_read;
    logic               low_active;
    logic               high_active;

    // Init read and EMIT conversion
    convert_setup_t     convert_plan;
    logic signed [32:0] convert_input_real;
    logic signed [32:0] convert_input_imag;
    convert_t           convert_real;
    convert_t           convert_imag;
    logic [32:0]        converted_real;
    logic [32:0]        converted_imag;
    logic [32:0]        init_real;
    logic [32:0]        init_imag;
    logic               emit_clamp;
    logic [15:0]        emit_value_real;
    logic [15:0]        emit_value_imag;
    logic [15:0]        emit_value_imag_bank;
    logic [5:0]         diagonal_bits;
    logic signed [7:0]  diagonal_exponent;
    logic [63:0]        walk_write_data;
    logic               walk_clamp;

    // Prescan walk

    // Entry e is put on the sample bus in walk cycle 2e, read in 2e+4 and
    // written in 2e+9, so reads fall on even and writes on odd walk cycles.
    assign entry_coil = entry_position == 4'd0 ? l_row(entry_slot) : entry_position - 4'd1;
    assign entry_address = l_base(entry_slot) + 6'(entry_coil);
    assign entry_last = entry_slot == 2'd3 && entry_position == l_row(2'd3);
    assign walk_mux = walk_start || (walk_active && !walk_odd);

    assign sample_request = walk_mux;
    assign sample_index = entry_coil;

    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            walk_active <= 1'b0;
            walk_odd <= 1'b0;
            walk_skip <= 1'b0;
            entry_slot <= '0;
            entry_position <= '0;
            walk_stage <= '0;
        end else if (flush) begin
            walk_active <= 1'b0;
            walk_odd <= 1'b0;
            entry_slot <= '0;
            entry_position <= '0;
            walk_stage <= '0;
        end else begin
            walk_stage <= {walk_stage[7:1], walk_mux};
            if (walk_start) begin
                walk_active <= 1'b1;
                walk_skip <= walk_first;
            end
            if (walk_start || walk_active) begin
                walk_odd <= !walk_odd;
            end
            if (walk_mux) begin
                if (entry_last) begin
                    walk_active <= 1'b0;
                    walk_odd <= 1'b0;
                    entry_slot <= '0;
                    entry_position <= '0;
                end else if (entry_position == l_row(entry_slot)) begin
                    entry_slot <= entry_slot + 2'd1;
                    entry_position <= '0;
                end else begin
                    entry_position <= entry_position + 4'd1;
                end
            end
        end
    end

    always_ff @(posedge region_clock) begin
        if (walk_start) begin
            walk_shift <= product_shift;
        end
        if (walk_mux) begin
            walk_address[0] <= entry_address;
            walk_diagonal <= entry_position == 4'd0;
        end
        // Entries are two cycles apart, so each address moves on only every
        // second cycle: walk_address[k] holds the entry in walk stages 2k+1
        // and 2k+2. The three moves share one enable and one clock gate, and
        // a register may take a stale address, which no bank access uses.
        // walk_address[0] keeps a load of its own, because a vector taken
        // one cycle late starts its walk while the last entry of the walk
        // before still needs walk_address[3] in stages 7 and 8.
        if (walk_stage[2] || walk_stage[4] || walk_stage[6]) begin
            for (int k = 1; k < 4; k++) begin
                walk_address[k] <= walk_address[k-1];
            end
        end
    end

    // The moves above stay in step only while every entry in flight has the
    // same parity or has made its last move, which holds because a walk
    // never starts before the last entry of the one before is in stage 6.
    walk_parity: assert property (@(posedge clk) disable iff (!reset_n)
        !walk_start || walk_stage[5:1] == '0);

    // Coil exponent pass

    // The pass reports slots 0 to 3 in order, and column 0 reads each slot
    // soon after it is reported. The table is a shift register that takes
    // each report at entry 3, so slot s sits at entry s - exponent_count
    // (modulo 4). Its 24 flops then share one enable and one clock gate,
    // where a write by slot would leave them on the free-running clock in
    // groups of six.
    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            exponent_count <= '0;
        end else if (exponent_start) begin
            exponent_count <= '0;
        end else if (exponent_valid) begin
            exponent_count <= exponent_count + 2'd1;
        end
    end

    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            exponent_active <= 1'b0;
            exponent_slot <= '0;
        end else if (flush) begin
            exponent_active <= 1'b0;
            exponent_slot <= '0;
        end else if (exponent_start) begin
            exponent_active <= 1'b1;
            exponent_slot <= '0;
        end else if (exponent_active) begin
            exponent_slot <= exponent_slot + 2'd1;
            if (exponent_slot == 2'd3) begin
                exponent_active <= 1'b0;
            end
        end
    end

    // Factor task walker

    // Task slots 0 to 3 are the L rows in ascending order and 4 to 7 the M rows.
    // In column k the L rows from k up come first (the pivot, then row k+1),
    // then the M rows up to k, which is the order of the column schedule. The
    // walker acts on column_start in the same cycle.
    assign walker_column = column_start ? column : current_column;
    assign walker_column_shift = column_start ? column_shift : current_column_shift;
    assign walker_active = column_start ? first_found : task_active;
    assign walker_slot = column_start ? first_slot : task_slot;
    assign walker_read = column_start ? 4'd0 : task_read;

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            applicable[slot] = l_row(2'(slot)) >= walker_column;
            applicable[slot+4] = m_row(2'(slot)) <= walker_column;
        end
    end

    always_comb begin
        first_found = 1'b0;
        first_slot = '0;
        for (int slot = 7; slot >= 0; slot--) begin
            if (applicable[slot]) begin
                first_found = 1'b1;
                first_slot = 3'(slot);
            end
        end
    end

    always_comb begin
        next_found = 1'b0;
        next_slot = '0;
        for (int slot = 7; slot >= 0; slot--) begin
            if (applicable[slot] && 3'(slot) > walker_slot) begin
                next_found = 1'b1;
                next_slot = 3'(slot);
            end
        end
    end

    always_comb begin
        task_is_m = walker_slot[2];
        task_row_slot = walker_slot[1:0];
        task_row = task_is_m ? m_row(task_row_slot) : l_row(task_row_slot);
        task_pivot = !task_is_m && task_row == walker_column;
        task_unit = task_is_m && task_row == walker_column;
        task_reads = task_is_m ? (task_unit ? 4'd1 : walker_column - task_row) : walker_column + 4'd1;
        task_first = walker_read == 4'd0;
        task_last = walker_read == task_reads - 4'd1;
        task_queued = !task_pivot;
        task_fill = !task_is_m && task_row == walker_column + 4'd1;
        task_init_shift = 8'(signed'(coil_exponent[task_row_slot - exponent_count])) + walker_column_shift;
        if (task_is_m) begin
            task_index = task_row + walker_read;
            task_read_address = m_base(task_row_slot) + 6'(walker_read);
            task_result_address = m_base(task_row_slot) + 6'(walker_column - task_row);
        end else begin
            task_index = walker_read - 4'd1;
            task_read_address = task_first ? l_base(task_row_slot) + 6'(walker_column) : l_base(task_row_slot) + 6'(task_index);
            task_result_address = l_base(task_row_slot) + 6'(walker_column);
        end
    end

    // A task takes its queue entry with its first operation, so it never
    // finishes into a full queue. A drain result takes the bank port first.
    assign walker_blocked = task_first && task_queued && reserved >= 6'(QUEUE_ENTRIES);
    assign walker_issue = phase == PHASE_FACTOR && walker_active && !drain_saturate && !walker_blocked && !flush;

    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            task_active <= 1'b0;
            task_slot <= '0;
            task_read <= '0;
            current_column <= '0;
            current_column_shift <= '0;
        end else if (flush) begin
            task_active <= 1'b0;
            task_slot <= '0;
            task_read <= '0;
        end else if (column_start || walker_issue) begin
            if (column_start) begin
                current_column <= column;
                current_column_shift <= column_shift;
            end
            task_active <= walker_active;
            task_slot <= walker_slot;
            task_read <= walker_read;
            if (walker_issue) begin
                if (task_last) begin
                    task_active <= next_found;
                    task_slot <= next_slot;
                    task_read <= '0;
                end else begin
                    task_read <= walker_read + 4'd1;
                end
            end
        end
    end

    // Decision of the cycle
    always_comb begin
        slot_row_slot = '0;
        slot_row_found = 1'b0;
        for (int slot = 0; slot < 4; slot++) begin
            if (m_row(2'(slot)) == slot_row) begin
                slot_row_slot = 2'(slot);
                slot_row_found = 1'b1;
            end
        end
    end

    always_comb begin
        decide_kind = OP_NONE;
        decide_op = '0;
        if (phase == PHASE_FACTOR && exponent_active && !flush) begin
            decide_kind = OP_EXPONENT;
            decide_op.slot = exponent_slot;
            decide_op.index = l_row(exponent_slot);
            decide_op.address = l_base(exponent_slot) + 6'(l_row(exponent_slot));
        end else if (walker_issue) begin
            if (task_unit) begin
                decide_kind = OP_UNIT;
            end else if (task_first && !task_is_m) begin
                decide_kind = OP_INIT;
            end else if (task_pivot) begin
                decide_kind = OP_PIVOT;
            end else begin
                decide_kind = OP_MAC;
            end
            decide_op.first = task_first;
            decide_op.last = task_last;
            decide_op.pivot = task_pivot;
            decide_op.fill = task_fill && !task_first;
            decide_op.index = task_index;
            decide_op.slot = task_row_slot;
            decide_op.address = task_result_address;
            decide_op.m_type = task_is_m;
            decide_op.result_fill = task_fill;
            decide_op.shift = task_init_shift;
        end else if (phase == PHASE_EMIT && slot_active && slot_valid && slot_row_found && !flush) begin
            decide_kind = OP_EMIT;
            decide_op.index = slot_row;
            decide_op.address = m_base(slot_row_slot) + 6'(slot_column - slot_row);
            decide_op.shift = slot_shift;
            decide_op.exponent = slot_exponent;
            decide_op.diagonal = slot_row == slot_column;
        end else if (phase == PHASE_IMAGING && slot_active && !flush) begin
            decide_kind = OP_PIXEL;
            decide_op.first = slot_first;
            decide_op.last = slot_last;
            decide_op.index = slot_column;
            decide_op.address = m_base(slot_row_slot) + 6'(slot_column - slot_row);
            decide_op.term = slot_valid && slot_row_found;
        end
    end

    assign pipeline_busy = decide_kind != OP_NONE || access_kind != OP_NONE || capture_kind != OP_NONE
        || operand_kind != OP_NONE || multiply_kind != OP_NONE || combine_kind != OP_NONE || accumulate_kind != OP_NONE
        || total_kind != OP_NONE || finish_kind != OP_NONE;
    assign decide_reads = decide_kind == OP_EXPONENT || decide_kind == OP_INIT || decide_kind == OP_MAC || decide_kind == OP_EMIT;

    // Covariance bank port, registered at the macro pins
    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_enable <= 1'b0;
            bank_write <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            bank_enable <= 1'b0;
            bank_write <= 1'b0;
            if (!flush) begin
                if (walk_stage[8] || drain_saturate) begin
                    bank_enable <= 1'b1;
                    bank_write <= 1'b1;
                end else if ((walk_stage[3] && !walk_skip) || decide_reads) begin
                    bank_enable <= 1'b1;
                end
            end
            read_pending <= bank_enable && !bank_write;
        end
    end

    always_ff @(posedge region_clock) begin
        if (walk_stage[8]) begin
            bank_address <= walk_address[3];
            bank_write_data <= walk_write_data;
        end else if (walk_stage[3]) begin
            bank_address <= walk_address[1];
        end else if (drain_saturate) begin
            bank_address <= drain_address[5];
            bank_write_data <= {{14{drain_result_imag[17]}}, drain_result_imag, {14{drain_result_real[17]}}, drain_result_real};
        end else if (decide_reads) begin
            bank_address <= decide_kind == OP_INIT || decide_kind == OP_MAC ? task_read_address : decide_op.address;
        end
    end

    // The capture registers beside the banks are the only loads of A_DOUT.
    // They take BIST reads too, for the collar to compare a cycle later.
    always_ff @(posedge region_clock) begin
        if (read_pending || bist_capture[0]) begin
            read_word <= bank_read_data;
        end
    end

    // Operation stages
    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            access_kind <= OP_NONE;
            capture_kind <= OP_NONE;
            operand_kind <= OP_NONE;
            multiply_kind <= OP_NONE;
            combine_kind <= OP_NONE;
            accumulate_kind <= OP_NONE;
            total_kind <= OP_NONE;
            finish_kind <= OP_NONE;
        end else if (flush) begin
            access_kind <= OP_NONE;
            capture_kind <= OP_NONE;
            operand_kind <= OP_NONE;
            multiply_kind <= OP_NONE;
            combine_kind <= OP_NONE;
            accumulate_kind <= OP_NONE;
            total_kind <= OP_NONE;
            finish_kind <= OP_NONE;
        end else if (pipeline_busy) begin
            access_kind <= decide_kind;
            capture_kind <= access_kind;
            operand_kind <= capture_kind;
            multiply_kind <= operand_kind;
            combine_kind <= multiply_kind;
            accumulate_kind <= combine_kind;
            total_kind <= accumulate_kind;
            finish_kind <= total_kind;
        end
    end

    always_ff @(posedge region_clock) begin
        if (decide_kind != OP_NONE) begin
            access_op <= decide_op;
        end
        if (access_kind != OP_NONE) begin
            capture_op <= access_op;
        end
        if (capture_kind != OP_NONE) begin
            operand_op <= capture_op;
        end
        if (operand_kind != OP_NONE) begin
            multiply_op <= operand_op;
        end
        if (multiply_kind != OP_NONE) begin
            combine_op <= multiply_op;
        end
        if (combine_kind != OP_NONE) begin
            accumulate_op <= combine_op;
        end
        if (accumulate_kind != OP_NONE) begin
            total_op <= accumulate_op;
        end
        if (total_kind != OP_NONE) begin
            finish_op <= total_op;
        end
    end

    // Row buffer port: the index goes out with the access, and the entry comes
    // back registered from the row buffer and is taken here one cycle later.
    assign row_read = access_kind == OP_MAC || access_kind == OP_PIVOT;
    assign row_index = access_op.index;

    // Each bus into the lane ends in its own register, with no logic in front
    always_ff @(posedge region_clock) begin
        if (walk_stage[1]) begin
            sample_operand <= sample_bus;
        end
        if (capture_kind == OP_MAC || capture_kind == OP_PIVOT) begin
            row_operand <= row_data;
        end
        if (capture_kind == OP_PIXEL && capture_op.term) begin
            pixel_operand <= pixel_bus;
        end
    end

    // Inverse bank port, written in EMIT and read in IMAGING only
    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            inverse_enable <= 1'b0;
            inverse_write <= 1'b0;
            inverse_pending <= 1'b0;
        end else begin
            inverse_enable <= 1'b0;
            inverse_write <= 1'b0;
            if (!flush) begin
                if (combine_kind == OP_EMIT) begin
                    inverse_enable <= 1'b1;
                    inverse_write <= 1'b1;
                end else if (decide_kind == OP_PIXEL && decide_op.term) begin
                    inverse_enable <= 1'b1;
                end
            end
            inverse_pending <= inverse_access && !inverse_write;
        end
    end

    always_ff @(posedge region_clock) begin
        if (combine_kind == OP_EMIT) begin
            inverse_address <= combine_op.address;
            inverse_write_data <= {emit_value_imag_bank, emit_value_real};
        end else if (decide_kind == OP_PIXEL && decide_op.term) begin
            inverse_address <= decide_op.address;
        end
    end

    always_ff @(posedge region_clock) begin
        if (inverse_pending || bist_capture[1]) begin
            inverse_capture <= inverse_read_data;
        end
    end

    assign inverse_word = {inverse_capture[47:32], inverse_capture[15:0]};

    // Operand stage
    assign read_real = read_word[17:0];
    assign read_imag = read_word[49:32];
    assign row_real = row_operand[17:0];
    assign row_imag = row_operand[35:18];
    assign drain_real = queue_real[drain_entry];
    assign drain_imag = queue_imag[drain_entry];

    // The operand select is registered one-hot from the stage before, so that
    // it reaches the operand muxes from flops.
    always_comb begin
        select_next = '0;
        if (flush) begin
            select_next = '0;
        end else if (walk_stage[1]) begin
            select_next[MULT_SAMPLE] = 1'b1;
        end else if (drain_issue && !queue_unit[queue_head]) begin
            select_next[MULT_SCALE] = 1'b1;
        end else if (capture_kind == OP_MAC) begin
            select_next[MULT_ROW] = 1'b1;
        end else if (capture_kind == OP_PIVOT) begin
            select_next[MULT_PIVOT] = 1'b1;
        end else if (capture_kind == OP_PIXEL && capture_op.term) begin
            select_next[MULT_PIXEL] = 1'b1;
        end
    end

    // In a walk x_i goes to the b side, which the Booth digits are taken
    // from, and stays in operand_b along the row, so only the diagonal entry,
    // which brings a new x_i, loads it. With the digits still, only the rows
    // of nonzero digits move with each x_j on the a side. A walk entry reads
    // nothing above bit 32 of its product, so multiply_wide stays low for it.
    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            mult_select <= '0;
            multiply_load <= 1'b0;
            multiply_wide <= 1'b0;
            operand_b_load <= 1'b0;
        end else begin
            mult_select <= select_next;
            multiply_load <= mult_select != '0;
            multiply_wide <= mult_select != '0 && !mult_select[MULT_SAMPLE];
            operand_b_load <= select_next != '0 && !(walk_stage[1] && !walk_diagonal);
        end
    end

    // Multipliers 0 to 3 take a_re b_re, a_im b_im, a_im b_re and a_re b_im.
    // A scale gives them the high and low halves of the sum against y instead.
    always_comb begin
        logic signed [17:0] a_real;
        logic signed [17:0] a_imag;
        logic signed [17:0] b_real;
        logic signed [17:0] b_imag;
        a_real = '0;
        a_imag = '0;
        b_real = '0;
        b_imag = '0;
        if (mult_select[MULT_ROW] || mult_select[MULT_PIVOT]) begin
            b_real = row_real;
            b_imag = row_imag;
        end
        if (mult_select[MULT_SAMPLE]) begin
            a_real = 18'(signed'(sample_operand[15:0]));
            a_imag = 18'(signed'(sample_operand[31:16]));
        end
        // Only the diagonal entry of a row passes the sample to the b side,
        // so that the b muxes stay still while x_i is held.
        if (mult_select[MULT_SAMPLE] && operand_b_load) begin
            b_real = 18'(signed'(sample_operand[15:0]));
            b_imag = 18'(signed'(sample_operand[31:16]));
        end
        if (mult_select[MULT_ROW]) begin
            a_real = a_real | read_real;
            a_imag = a_imag | read_imag;
        end
        if (mult_select[MULT_PIVOT]) begin
            a_real = a_real | row_real;
            a_imag = a_imag | row_imag;
        end
        if (mult_select[MULT_PIXEL]) begin
            a_real = a_real | 18'(signed'(inverse_word[15:0]));
            a_imag = a_imag | 18'(signed'(inverse_word[31:16]));
            b_real = 18'(signed'(pixel_operand[15:0]));
            b_imag = 18'(signed'(pixel_operand[31:16]));
        end
        mult_a[0] = a_real;
        mult_a[1] = a_imag;
        mult_a[2] = a_imag;
        mult_a[3] = a_real;
        mult_b[0] = b_real;
        mult_b[1] = b_imag;
        if (mult_select[MULT_SCALE]) begin
            mult_a[0] = 18'(drain_real >>> 16);
            mult_a[1] = {2'b00, drain_real[15:0]};
            mult_a[2] = 18'(drain_imag >>> 16);
            mult_a[3] = {2'b00, drain_imag[15:0]};
            mult_b[0] = {1'b0, scale_y};
            mult_b[1] = {1'b0, scale_y};
        end
    end

    // Product signs: the real half is p0 + p1 and the imaginary half p2 + p3,
    // each product taken with the sign that the operation needs
    always_comb begin
        mult_negate = 4'b0000;
        if (mult_select[MULT_SAMPLE]) begin
            mult_negate = 4'b0100;
        end else if (mult_select[MULT_ROW] || mult_select[MULT_PIVOT]) begin
            mult_negate = 4'b0111;
        end else if (mult_select[MULT_PIXEL]) begin
            mult_negate = 4'b0010;
        end
    end

    always_ff @(posedge region_clock) begin
        if (mult_select != '0) begin
            for (int m = 0; m < 4; m++) begin
                operand_a[m] <= mult_a[m];
            end
            multiply_negate <= mult_negate;
        end
        if (operand_b_load) begin
            operand_b[0] <= mult_b[0];
            operand_b[1] <= mult_b[1];
        end
    end

    // Multiply stage: four Booth products, each left as a sum and a carry row.
    // A scale moves the first product of each half up by 16 bits here, so
    // that the combine adder sees no select. The correction row takes off the
    // 2^35 of each product and adds back the top digit's sign, which the
    // Booth rows leave out. With zero digits taken as positive, that sign is
    // zero whenever the top digit is, which is the case for every 16-bit b.
    assign scale_place = drain_multiply && !drain_unit[2] && !walk_stage[3];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            logic [35:0] sum;
            logic [35:0] carry;
            {carry, sum} = booth_product(operand_a[m], operand_b[m % 2], multiply_negate[m]);
            if (m % 2 == 0 && scale_place) begin
                product_sum_next[m] = {sum, 16'd0};
                product_carry_next[m] = {carry, 16'd0};
            end else begin
                product_sum_next[m] = 52'(sum);
                product_carry_next[m] = 52'(carry);
            end
        end
        for (int h = 0; h < 2; h++) begin
            logic top_first;
            logic top_second;
            top_first = (operand_b[0][17] ^ multiply_negate[2*h])
                && !(operand_b[0][17] == operand_b[0][16] && operand_b[0][16] == operand_b[0][15]);
            top_second = (operand_b[1][17] ^ multiply_negate[2*h+1])
                && !(operand_b[1][17] == operand_b[1][16] && operand_b[1][16] == operand_b[1][15]);
            if (scale_place) begin
                correction_next[h] = 52'h7_FFF8_0000_0000 | (52'(top_first) << 32) | (52'(top_second) << 16);
            end else begin
                correction_next[h] = 52'hF_FFF0_0000_0000 | (52'({top_first & top_second, top_first ^ top_second}) << 16);
            end
        end
    end

    // A walk product is exact in bits 32 to 0, and the low bits of every sum
    // behind it depend on nothing higher, so the bits above load only with
    // multiply_wide.
    always_ff @(posedge region_clock) begin
        if (multiply_load) begin
            for (int m = 0; m < 4; m++) begin
                product_sum[m][32:0] <= product_sum_next[m][32:0];
                product_carry[m][32:0] <= product_carry_next[m][32:0];
            end
            correction[0][32:0] <= correction_next[0][32:0];
            correction[1][32:0] <= correction_next[1][32:0];
        end
        if (multiply_wide) begin
            for (int m = 0; m < 4; m++) begin
                product_sum[m][51:33] <= product_sum_next[m][51:33];
                product_carry[m][51:33] <= product_carry_next[m][51:33];
            end
            correction[0][51:33] <= correction_next[0][51:33];
            correction[1][51:33] <= correction_next[1][51:33];
        end
    end

    // Combine controls, registered from the multiply stage. combine_wide
    // loads the sums above bit 32 for every operation except a walk entry.
    always_ff @(posedge region_clock) begin
        if (walk_stage[3]) begin
            combine_load <= 1'b1;
            combine_wide <= 1'b0;
        end else if (drain_multiply) begin
            combine_load <= !drain_unit[2];
            combine_wide <= !drain_unit[2];
        end else begin
            combine_load <= multiply_kind == OP_MAC || multiply_kind == OP_PIVOT
                || (multiply_kind == OP_PIXEL && multiply_op.term);
            combine_wide <= multiply_kind == OP_MAC || multiply_kind == OP_PIVOT
                || (multiply_kind == OP_PIXEL && multiply_op.term);
        end
    end

    // Combine stage: both products of a half and the correction row go into
    // one adder
    cwe_combine_adder #(
        .WIDTH(52)
    ) combine_real (
        .first_sum(product_sum[0]),
        .first_carry(product_carry[0]),
        .second_sum(product_sum[1]),
        .second_carry(product_carry[1]),
        .correction(correction[0]),
        .sum(pair_sum_real)
    );

    cwe_combine_adder #(
        .WIDTH(52)
    ) combine_imag (
        .first_sum(product_sum[2]),
        .first_carry(product_carry[2]),
        .second_sum(product_sum[3]),
        .second_carry(product_carry[3]),
        .correction(correction[1]),
        .sum(pair_sum_imag)
    );

    always_ff @(posedge region_clock) begin
        if (combine_load) begin
            pair_real[32:0] <= pair_sum_real[32:0];
            pair_imag[32:0] <= pair_sum_imag[32:0];
        end
        if (combine_wide) begin
            pair_real[51:33] <= pair_sum_real[51:33];
            pair_imag[51:33] <= pair_sum_imag[51:33];
        end
    end

    // Init read and EMIT conversion share one rounding unit per half: the
    // shift in the operand stage, rounding and saturation in the multiply
    // stage, and the result in the combine stage. The init read is rnd(A_ik,
    // c_i + c_k + g) with sat32 and goes straight into the accumulator, and
    // EMIT gives Q = sat16(rnd(conj(Mm), F_j - X_k)), whose diagonal carries
    // X_k in its imaginary half on the bus but 0 in the bank.
    always_ff @(posedge region_clock) begin
        if (capture_kind == OP_INIT || capture_kind == OP_EMIT) begin
            convert_plan <= convert_setup(capture_op.shift, capture_kind == OP_EMIT);
        end
        if (operand_kind == OP_INIT || operand_kind == OP_EMIT) begin
            convert_real <= convert_shift(convert_input_real, convert_plan, 1'b0);
            convert_imag <= convert_shift(convert_input_imag, convert_plan, convert_plan.conjugate);
        end
        if (multiply_kind == OP_INIT || multiply_kind == OP_EMIT) begin
            converted_real <= convert_round(convert_real, multiply_kind == OP_EMIT);
            converted_imag <= convert_round(convert_imag, multiply_kind == OP_EMIT);
        end
    end

    // The shifters see zero outside an init read or EMIT, because read_word
    // changes with every prescan read. The conjugate enters as the one's
    // complement of the imaginary half, and the conversion adds the one.
    always_comb begin
        convert_input_real = '0;
        convert_input_imag = '0;
        if (operand_kind == OP_EMIT) begin
            convert_input_real = 33'(read_real);
            convert_input_imag = ~33'(read_imag);
        end else if (operand_kind == OP_INIT) begin
            convert_input_real = 33'(signed'(read_word[31:0]));
            convert_input_imag = 33'(signed'(read_word[63:32]));
        end
    end
    assign init_real = converted_real;
    assign init_imag = converted_imag;
    assign emit_clamp = init_real[32] || (init_imag[32] && !combine_op.diagonal);
    assign emit_value_real = init_real[15:0];
    assign emit_value_imag = combine_op.diagonal ? 16'(combine_op.exponent) : init_imag[15:0];
    assign emit_value_imag_bank = combine_op.diagonal ? 16'd0 : init_imag[15:0];

    // Coil exponent c_i = floor((b_i - 29 - g) / 2). It is taken from the
    // reported bit length, a cycle after the diagonal read, which is still two
    // cycles before the walker of column 0 needs it.
    assign diagonal_bits = bit_length(operand_kind == OP_EXPONENT ? read_word[31:0] : 32'd0);
    assign diagonal_exponent = (signed'({2'b00, exponent_bits}) - 8'sd29 - 8'(exponent_offset)) >>> 1;

    always_ff @(posedge region_clock) begin
        if (exponent_valid) begin
            coil_exponent <= {6'(diagonal_exponent), coil_exponent[3:1]};
        end
    end

    // Adder controls, registered from the combine stage. The adder sums a
    // base and one term per half. The prescan uses it once per entry, for
    // the sum with the old word, and walker operations and prescan steps
    // never share it. The controls keep their value between operations, so
    // that the adder inputs move only when an operation needs them, and a
    // unit task, which pushes zero, clears them.
    always_ff @(posedge region_clock) begin
        if (walk_stage[5]) begin
            add_base_accumulator <= 1'b0;
            add_base_read <= !walk_skip;
            add_pair <= 1'b0;
            add_rounded <= 1'b1;
        end else if (combine_kind == OP_MAC || combine_kind == OP_PIVOT || combine_kind == OP_PIXEL) begin
            add_base_accumulator <= !combine_op.first;
            add_base_read <= 1'b0;
            add_pair <= combine_kind != OP_PIXEL || combine_op.term;
            add_rounded <= 1'b0;
        end else if (combine_kind == OP_INIT) begin
            add_base_accumulator <= 1'b1;
            add_base_read <= 1'b0;
            add_pair <= 1'b0;
            add_rounded <= 1'b0;
        end else if (combine_kind == OP_UNIT) begin
            add_base_accumulator <= 1'b0;
            add_base_read <= 1'b0;
            add_pair <= 1'b0;
            add_rounded <= 1'b0;
        end
    end

    // Shift of the column's scale, loaded a cycle after y_k so that it comes
    // from flops
    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            scale_loaded <= 1'b0;
        end else begin
            scale_loaded <= scale_valid && phase == PHASE_FACTOR && !flush;
        end
    end

    always_ff @(posedge region_clock) begin
        if (scale_loaded) begin
            scale_amount <= scale_h < 7'd16 ? 5'd0 : scale_h > 7'd36 ? 5'd20 : 5'(scale_h - 7'd16);
        end
    end

    // Accumulate stage, low half. The 48-bit sum is split into two 24-bit
    // adders one cycle apart, and the high half of the term waits for its
    // carry in a register. The round bit of a prescan product enters as the
    // carry in, through the extra low bit of each operand.
    assign low_active = accumulate_kind != OP_NONE || walk_stage[6];
    assign high_active = total_kind != OP_NONE || walk_stage[7];

    logic [23:0] base_low_real;
    logic [23:0] base_low_imag;
    logic [23:0] term_low_real;
    logic [23:0] term_low_imag;
    logic        round_low_real;
    logic        round_low_imag;

    assign base_low_real = ({24{add_base_accumulator}} & accumulator_low_real) | ({24{add_base_read}} & read_word[23:0]);
    assign base_low_imag = ({24{add_base_accumulator}} & accumulator_low_imag) | ({24{add_base_read}} & read_word[55:32]);
    assign term_low_real = ({24{add_pair}} & pair_real[23:0]) | ({24{add_rounded}} & rounded_real[24:1]);
    assign term_low_imag = ({24{add_pair}} & pair_imag[23:0]) | ({24{add_rounded}} & rounded_imag[24:1]);
    assign round_low_real = add_rounded && rounded_real[0];
    assign round_low_imag = add_rounded && rounded_imag[0];

    cwe_prefix_adder #(
        .WIDTH(24)
    ) low_adder_real (
        .augend(base_low_real),
        .addend(term_low_real),
        .carry_in(round_low_real),
        .sum(low_sum_real[23:0]),
        .carry_out(low_sum_real[24])
    );

    cwe_prefix_adder #(
        .WIDTH(24)
    ) low_adder_imag (
        .augend(base_low_imag),
        .addend(term_low_imag),
        .carry_in(round_low_imag),
        .sum(low_sum_imag[23:0]),
        .carry_out(low_sum_imag[24])
    );

    // A walk sum is exact in bits 32 to 0, bits 8 to 0 of the high half, so
    // the bits above load only for other operations.
    assign term_high_next_real = ({24{add_pair}} & pair_real[47:24]) | ({24{add_rounded}} & 24'(signed'(rounded_real[36:25])));
    assign term_high_next_imag = ({24{add_pair}} & pair_imag[47:24]) | ({24{add_rounded}} & 24'(signed'(rounded_imag[36:25])));

    always_ff @(posedge region_clock) begin
        if (low_active) begin
            low_real <= low_sum_real[23:0];
            low_imag <= low_sum_imag[23:0];
            low_carry_real <= low_sum_real[24];
            low_carry_imag <= low_sum_imag[24];
            term_high_real[8:0] <= term_high_next_real[8:0];
            term_high_imag[8:0] <= term_high_next_imag[8:0];
            high_base_accumulator <= add_base_accumulator;
            high_base_read <= add_base_read;
        end
        if (accumulate_kind != OP_NONE) begin
            term_high_real[23:9] <= term_high_next_real[23:9];
            term_high_imag[23:9] <= term_high_next_imag[23:9];
        end
    end

    // Accumulate stage, high half. Only a walk adds the bank word, and it
    // reads nothing above bit 8 of this half, so the word's sign goes no
    // further.
    logic [23:0] base_high_real;
    logic [23:0] base_high_imag;

    assign base_high_real = ({24{high_base_accumulator}} & accumulator_high_real) | ({24{high_base_read}} & {15'd0, read_word[31], read_word[31:24]});
    assign base_high_imag = ({24{high_base_accumulator}} & accumulator_high_imag) | ({24{high_base_read}} & {15'd0, read_word[63], read_word[63:56]});

    cwe_prefix_adder #(
        .WIDTH(24)
    ) high_adder_real (
        .augend(base_high_real),
        .addend(term_high_real),
        .carry_in(low_carry_real),
        .sum(high_sum_real),
        .carry_out()
    );

    cwe_prefix_adder #(
        .WIDTH(24)
    ) high_adder_imag (
        .augend(base_high_imag),
        .addend(term_high_imag),
        .carry_in(low_carry_imag),
        .sum(high_sum_imag),
        .carry_out()
    );

    always_ff @(posedge region_clock) begin
        if (high_active) begin
            total_real[32:0] <= {high_sum_real[8:0], low_real};
            total_imag[32:0] <= {high_sum_imag[8:0], low_imag};
        end
        if (total_kind != OP_NONE) begin
            total_real[47:33] <= high_sum_real[23:9];
            total_imag[47:33] <= high_sum_imag[23:9];
        end
    end

    // An init read loads the low accumulator from the combine stage and the
    // high one a cycle later, each while the previous task's last term, one
    // stage on, goes to the queue and not back here.
    always_ff @(posedge region_clock) begin
        if (combine_kind == OP_INIT) begin
            accumulator_low_real <= init_real[23:0];
            accumulator_low_imag <= init_imag[23:0];
            init_high_real <= init_real[31:24];
            init_high_imag <= init_imag[31:24];
        end else if ((accumulate_kind == OP_MAC || accumulate_kind == OP_PIVOT || accumulate_kind == OP_PIXEL) && !accumulate_op.last) begin
            accumulator_low_real <= low_sum_real[23:0];
            accumulator_low_imag <= low_sum_imag[23:0];
        end
        if (accumulate_kind == OP_INIT) begin
            accumulator_high_real <= 24'(signed'(init_high_real));
            accumulator_high_imag <= 24'(signed'(init_high_imag));
        end else if ((total_kind == OP_MAC || total_kind == OP_PIVOT || total_kind == OP_PIXEL) && !total_op.last) begin
            accumulator_high_real <= high_sum_real;
            accumulator_high_imag <= high_sum_imag;
        end
    end

    // Finish stage: saturation and the queue take the sum from registers
    assign push_real = saturate_33(total_real);
    assign push_imag = saturate_33(total_imag);
    assign queue_push = (finish_kind == OP_INIT || finish_kind == OP_MAC || finish_kind == OP_UNIT) && finish_op.last && !finish_op.pivot;

    // The pivot and the pixel sums need no clamp, so they leave from the high
    // adder a cycle earlier
    assign pivot_last = (total_kind == OP_INIT || total_kind == OP_PIVOT) && total_op.last && total_op.pivot;

    // Floor test of the pivot on the value that the total register loads.
    // A pivot is in the high half, so both enables of that register are set.
    assign pivot_floor_met = !high_sum_real[23] && (high_sum_real[22:0] != '0 || low_real[23:16] != '0);
    assign pixel_last = total_kind == OP_PIXEL && total_op.last;

    // The scale shifter sees zero outside the align stage of a drain, because
    // pair_real and pair_imag change with every prescan and pixel product.
    assign scale_source_real = {37{drain_align}} & pair_real[51:15];
    assign scale_source_imag = {37{drain_align}} & pair_imag[51:15];

    // The prescan product shifted down by s - 1 and the scale product shifted
    // down by h - 1 share one register, each with its round bit in bit 0. A
    // scale keeps only the bits from 15 up, because h is at least 16. A
    // prescan product fits in 33 bits, and bit 32 is its sign.
    always_ff @(posedge region_clock) begin
        if (walk_stage[5]) begin
            rounded_real <= signed'({{3{pair_real[32]}}, pair_real[32:0], 1'b0}) >>> walk_shift;
            rounded_imag <= signed'({{3{pair_imag[32]}}, pair_imag[32:0], 1'b0}) >>> walk_shift;
        end else if (drain_align) begin
            rounded_real <= signed'(scale_source_real) >>> scale_amount;
            rounded_imag <= signed'(scale_source_imag) >>> scale_amount;
        end
    end

    // Prescan: A plus rnd(x_i conj(x_j), s) with sat32. The sum lies in
    // [-2^32, 2^32 - 1], so it clamps exactly when bits 32 and 31 differ.
    always_comb begin
        walk_clamp = 1'b0;
        walk_write_data[31:0] = total_real[31:0];
        walk_write_data[63:32] = total_imag[31:0];
        if (total_real[32] != total_real[31]) begin
            walk_write_data[31:0] = {total_real[32], {31{!total_real[32]}}};
            walk_clamp = 1'b1;
        end
        if (total_imag[32] != total_imag[31]) begin
            walk_write_data[63:32] = {total_imag[32], {31{!total_imag[32]}}};
            walk_clamp = 1'b1;
        end
    end

    // Scale queue and drain

    // A drain takes the multipliers only in a cycle that no walker operation
    // has claimed, so reads go first and the drains fill the gaps.
    assign drain_issue = phase == PHASE_FACTOR && queue_count != 3'd0 && (scale_held || scale_valid) && capture_kind == OP_NONE && !flush;

    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
            reserved <= '0;
            scale_held <= 1'b0;
            drain_operand <= 1'b0;
            drain_multiply <= 1'b0;
            drain_combine <= 1'b0;
            drain_align <= 1'b0;
            drain_saturate <= 1'b0;
        end else if (flush) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
            reserved <= '0;
            scale_held <= 1'b0;
            drain_operand <= 1'b0;
            drain_multiply <= 1'b0;
            drain_combine <= 1'b0;
            drain_align <= 1'b0;
            drain_saturate <= 1'b0;
        end else begin
            drain_operand <= drain_issue;
            drain_multiply <= drain_operand;
            drain_combine <= drain_multiply;
            drain_align <= drain_combine;
            drain_saturate <= drain_align;
            if (column_start) begin
                scale_held <= 1'b0;
            end else if (scale_valid && phase == PHASE_FACTOR) begin
                scale_held <= 1'b1;
            end
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (drain_issue) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(drain_issue);
            reserved <= reserved + 6'(walker_issue && task_first && task_queued) - 6'(drain_issue);
        end
    end

    always_ff @(posedge region_clock) begin
        if (scale_valid && phase == PHASE_FACTOR) begin
            scale_y <= scale_mantissa;
            scale_h <= scale_shift;
        end
        if (queue_push) begin
            queue_real[queue_tail] <= push_real[32:0];
            queue_imag[queue_tail] <= push_imag[32:0];
            queue_address[queue_tail] <= finish_op.address;
            queue_unit[queue_tail] <= finish_kind == OP_UNIT;
            queue_m[queue_tail] <= finish_op.m_type;
            queue_row[queue_tail] <= m_row(finish_op.slot);
            queue_fill[queue_tail] <= finish_op.result_fill;
        end
        if (drain_issue) begin
            drain_entry <= queue_head;
        end
    end

    // A push may reuse the entry in the cycle after its drain issues, so the
    // drain takes everything it needs from the queue in its operand stage.
    always_ff @(posedge region_clock) begin
        if (drain_operand) begin
            drain_address[2] <= queue_address[drain_entry];
            drain_unit[2] <= queue_unit[drain_entry];
            drain_m[2] <= queue_m[drain_entry];
            drain_row[2] <= queue_row[drain_entry];
            drain_fill[2] <= queue_fill[drain_entry];
        end
        if (drain_multiply) begin
            drain_address[3] <= drain_address[2];
            drain_unit[3] <= drain_unit[2];
            drain_m[3] <= drain_m[2];
            drain_row[3] <= drain_row[2];
            drain_fill[3] <= drain_fill[2];
        end
        if (drain_combine) begin
            drain_address[4] <= drain_address[3];
            drain_unit[4] <= drain_unit[3];
            drain_m[4] <= drain_m[3];
            drain_row[4] <= drain_row[3];
            drain_fill[4] <= drain_fill[3];
        end
        if (drain_align) begin
            drain_address[5] <= drain_address[4];
            drain_unit[5] <= drain_unit[4];
            drain_m[5] <= drain_m[4];
            drain_row[5] <= drain_row[4];
            drain_fill[5] <= drain_fill[4];
        end
    end

    // Saturate stage: L' and Mm entries are sat18(rnd(a y, h)), and Mm_kk is
    // rnd(y, 3). The prescan also leaves its products in rounded_real and
    // rounded_imag, so the clamp logic takes them only in this stage of a drain.
    assign shifted_real = saturate_18(drain_saturate ? rounded_real : 37'sd0);
    assign shifted_imag = saturate_18(drain_saturate ? rounded_imag : 37'sd0);
    assign unit_value = 18'((scale_y + 17'd4) >> 3);
    assign drain_result_real = drain_unit[5] ? unit_value : shifted_real[17:0];
    assign drain_result_imag = drain_unit[5] ? 18'sd0 : shifted_imag[17:0];
    assign drain_clamp = !drain_unit[5] && (shifted_real[18] || shifted_imag[18]);

    // The magnitude for the row exponent is taken a cycle after the clamp, from
    // registers, so an Mm entry reaches report_magnitude two cycles after it is
    // written. The sequencer allows for that after the column barrier.
    always_ff @(posedge region_clock) begin
        if (drain_saturate && drain_m[5]) begin
            report_next_row <= drain_row[5];
            report_real <= drain_result_real;
            report_imag <= drain_result_imag;
        end
    end

    logic [4:0] report_length;

    cwe_magnitude report_size (
        .real_part(report_real),
        .imag_part(report_imag),
        .length(report_length)
    );

    // Outputs

    // The lane reports done while its last drain is still in the align or
    // saturate stage, because the sequencer needs two cycles to start the next
    // column and the drain's write and row buffer entry land before the first
    // read.
    always_ff @(posedge region_clock or negedge reset_n) begin
        if (!reset_n) begin
            overflow <= 1'b0;
            saturated <= 1'b0;
            exponent_valid <= 1'b0;
            pivot_valid <= 1'b0;
            pivot_accepted <= 1'b0;
            fill_valid <= 1'b0;
            report_load <= 1'b0;
            report_valid <= 1'b0;
            result_valid <= 1'b0;
            column_done <= 1'b0;
        end else begin
            overflow <= walk_stage[8] && walk_clamp && !flush;
            saturated <= !flush && ((combine_kind == OP_INIT && (init_real[32] || init_imag[32]))
                || (queue_push && (push_real[33] || push_imag[33]))
                || (drain_saturate && drain_clamp)
                || (combine_kind == OP_EMIT && emit_clamp));
            exponent_valid <= operand_kind == OP_EXPONENT && !flush;
            pivot_valid <= pivot_last && !flush;
            pivot_accepted <= pivot_last && !flush && pivot_floor_met;
            fill_valid <= !flush && ((multiply_kind == OP_MAC && multiply_op.fill) || (drain_saturate && drain_fill[5]));
            report_load <= drain_saturate && drain_m[5] && !flush;
            report_valid <= report_load && !flush;
            result_valid <= !flush && (combine_kind == OP_EMIT || pixel_last);
            column_done <= phase == PHASE_FACTOR && !column_start && !flush && !task_active
                && access_kind == OP_NONE && capture_kind == OP_NONE && operand_kind == OP_NONE
                && multiply_kind == OP_NONE && combine_kind == OP_NONE && accumulate_kind == OP_NONE
                && total_kind == OP_NONE && finish_kind == OP_NONE
                && reserved == '0 && queue_count == '0 && !drain_operand && !drain_multiply && !drain_combine;
        end
    end

    always_ff @(posedge region_clock) begin
        if (operand_kind == OP_EXPONENT) begin
            exponent_row <= operand_op.index;
            exponent_bits <= diagonal_bits;
        end

        if (report_load) begin
            report_row <= report_next_row;
            report_magnitude <= report_length;
        end

        // One output register carries the row buffer entries and the results.
        // The row entries that a MAC reads are taken from its operand register.
        if (multiply_kind == OP_MAC && multiply_op.fill) begin
            result_index <= multiply_op.index;
            result_data[35:0] <= {operand_a[1], operand_a[0]};
        end else if (drain_saturate && drain_fill[5]) begin
            result_index <= current_column;
            result_data[35:0] <= {drain_result_imag, drain_result_real};
        end else if (combine_kind == OP_EMIT) begin
            result_index <= combine_op.index;
            result_data[35:0] <= {4'd0, emit_value_imag, emit_value_real};
        end else if (result_pixel) begin
            result_index <= total_op.index;
            result_data[35:0] <= {high_sum_real[11:0], low_real};
        end
    end

    // The upper half is zero except for a pixel result. Its clear is written
    // inside the load, because synthesis gates the clock only of such flops.
    assign result_load = (multiply_kind == OP_MAC && multiply_op.fill) || (drain_saturate && drain_fill[5])
        || combine_kind == OP_EMIT || pixel_last;
    assign result_pixel = pixel_last && !(multiply_kind == OP_MAC && multiply_op.fill)
        && !(drain_saturate && drain_fill[5]) && combine_kind != OP_EMIT;

    always_ff @(posedge region_clock) begin
        if (result_load) begin
            result_data[71:36] <= result_pixel ? {high_sum_imag[11:0], low_imag} : 36'd0;
        end
    end

    // The pivot is read only while pivot_valid is high, which is the cycle in
    // which the total register holds it. The port is zero in every other
    // cycle, so that its wires to the sequencer do not follow every sum.
    assign pivot_value = {48{pivot_valid}} & total_real;

    pivot_flag_matches_sum: assert property (@(posedge region_clock) disable iff (!reset_n)
        pivot_accepted == (pivot_valid && !total_real[47] && total_real[46:16] != '0));

    assign fill_index = result_index;
    assign fill_data = result_data[35:0];

    // Banks and their BIST collar
    logic [1:0]  bist_enable;
    logic        bist_enable_memory;
    logic        bist_write;
    logic        bist_read;
    logic [5:0]  bist_address;
    logic [63:0] bist_write_data;

    cwe_sram_64x64 cov_bank (
        .clock             (clk),
        .enable            (bank_enable),
        .write             (bank_write),
        .address           (bank_address),
        .write_data        (bank_write_data),
        .read_data         (bank_read_data),
        .bist_enable       (bist_enable[0]),
        .bist_enable_memory(bist_enable_memory),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data)
    );

    // An access decided in the cycle of a command would reach the bank in the
    // first cycle of the new phase, which may be PRESCAN, so the cancel drops
    // it at the pins. It belongs to an EMIT row or a pixel that the command
    // discards.
    assign inverse_access = inverse_enable && !cancel;
    assign inverse_active = inverse_access;

    cwe_sram_64x64 inv_bank (
        .clock             (clk),
        .enable            (inverse_access),
        .write             (inverse_write),
        .address           (inverse_address),
        .write_data        ({{16{inverse_write_data[31]}}, inverse_write_data[31:16], {16{inverse_write_data[15]}}, inverse_write_data[15:0]}),
        .read_data         (inverse_read_data),
        .bist_enable       (bist_enable[1]),
        .bist_enable_memory(bist_enable_memory),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data)
    );

    cwe_mbist_collar #(
        .ADDRESS_WIDTH(6)
    ) collar (
        .clk               (region_clock),
        .reset_n           (reset_n),
        .start             (bist_start),
        .member            (bist_member),
        .done              (bist_done),
        .fail              (bist_fail),
        .bist_enable       (bist_enable),
        .bist_enable_memory(bist_enable_memory),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .bist_capture      (bist_capture),
        .capture_data_0    (read_word),
        .capture_data_1    (inverse_capture)
    );

endmodule
