// March C- engine for the two macros of one pair, of which it tests one per run
// (member). A run makes two passes of up w0, up r0 w1, up r1 w0, down r0 w1,
// down r1 w0, up r0: the first with solid words (all zeros and all ones), the
// second with a checkerboard that alternates by bit and by address. Every read is
// taken by the capture register beside its macro and compared in the collar a
// cycle later, and a mismatch sets fail until the next start.
module cwe_mbist_collar #(
    parameter int ADDRESS_WIDTH = 8
) (
    input  logic                     clk,
    input  logic                     reset_n,

    // Controller
    input  logic                     start,
    input  logic                     member,
    output logic                     done,
    output logic                     fail,

    // BIST port of both members
    output logic [1:0]               bist_enable,
    output logic                     bist_enable_memory,
    output logic                     bist_write,
    output logic                     bist_read,
    output logic [ADDRESS_WIDTH-1:0] bist_address,
    output logic [63:0]              bist_write_data,

    // Capture registers beside both members
    output logic [1:0]               bist_capture,
    input  logic [63:0]              capture_data_0,
    input  logic [63:0]              capture_data_1
);

    logic                     running;
    // Every collar of a group loads the same member, and without keep_copy
    // synthesis would merge their selects into one flop for the group
    (* keep_copy *)
    logic                     selected;
    logic                     checkerboard;
    logic [2:0]               element;
    logic                     second_step;
    logic [ADDRESS_WIDTH-1:0] index;
    logic [2:0]               finish_delay;

    logic                     two_steps;
    logic                     read_step;
    logic                     data_value;
    logic                     descending;
    logic                     last_index;
    logic [ADDRESS_WIDTH-1:0] address;
    logic                     even_bits;
    logic                     odd_bits;

    logic                     data_even;
    logic                     data_odd;
    logic                     read_even;
    logic                     read_odd;
    logic                     compare;
    logic                     expect_even;
    logic                     expect_odd;
    logic [63:0]              compare_word;
    logic [63:0]              expected_word;

    // Operation of the current step
    assign two_steps = element != 3'd0 && element != 3'd5;
    assign read_step = element == 3'd5 || (two_steps && !second_step);
    assign descending = element == 3'd3 || element == 3'd4;
    assign last_index = &index;
    assign address = descending ? ~index : index;

    // r0/w0 use the background and r1/w1 its inverse
    always_comb begin
        if (read_step) begin
            data_value = element == 3'd2 || element == 3'd4;
        end else begin
            data_value = element == 3'd1 || element == 3'd3;
        end
    end

    assign even_bits = data_value ^ (checkerboard && address[0]);
    assign odd_bits = data_value ^ (checkerboard && !address[0]);

    // Sequence
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            selected <= 1'b0;
            checkerboard <= 1'b0;
            element <= '0;
            second_step <= 1'b0;
            index <= '0;
            finish_delay <= '0;
            done <= 1'b0;
            bist_enable <= '0;
        end else begin
            finish_delay <= {finish_delay[1:0], 1'b0};
            if (start) begin
                running <= 1'b1;
                selected <= member;
                checkerboard <= 1'b0;
                element <= '0;
                second_step <= 1'b0;
                index <= '0;
                finish_delay <= '0;
                done <= 1'b0;
                bist_enable <= member ? 2'b10 : 2'b01;
            end else if (running) begin
                second_step <= two_steps && !second_step;
                if (!two_steps || second_step) begin
                    index <= index + 1'b1;
                    if (last_index) begin
                        element <= element == 3'd5 ? 3'd0 : element + 3'd1;
                        if (element == 3'd5) begin
                            checkerboard <= 1'b1;
                            running <= !checkerboard;
                            finish_delay[0] <= checkerboard;
                        end
                    end
                end
            end else if (finish_delay[2]) begin
                done <= 1'b1;
                bist_enable <= '0;
            end
        end
    end

    // Macro pins, one cycle behind the sequence. They are loaded only while
    // a run is on and in the cycle after it, because the sequence state does
    // not move outside a run.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bist_enable_memory <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= '0;
            data_even <= 1'b0;
            data_odd <= 1'b0;
        end else if (running || start || bist_enable_memory) begin
            bist_enable_memory <= running && !start;
            bist_write <= running && !start && !read_step;
            bist_read <= running && !start && read_step;
            bist_address <= address;
            data_even <= even_bits;
            data_odd <= odd_bits;
        end
    end

    assign bist_write_data = {32{data_odd, data_even}};

    // Compare. A_DOUT has a single load, the capture register beside its
    // macro, which takes the read word in the cycle after the read while
    // bist_capture is high. The word is compared from that register a cycle
    // later. The capture registers also take functional reads, so the
    // compared word is held at zero outside a compare.
    assign compare_word = !compare ? '0 : selected ? capture_data_1 : capture_data_0;
    assign expected_word = {32{expect_odd, expect_even}};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bist_capture <= '0;
            read_even <= 1'b0;
            read_odd <= 1'b0;
            compare <= 1'b0;
            expect_even <= 1'b0;
            expect_odd <= 1'b0;
            fail <= 1'b0;
        end else if (start || bist_read || bist_capture != '0 || compare) begin
            bist_capture <= {bist_read && selected, bist_read && !selected};
            read_even <= data_even;
            read_odd <= data_odd;
            compare <= bist_capture != '0;
            expect_even <= read_even;
            expect_odd <= read_odd;
            if (start) begin
                fail <= 1'b0;
            end else if (compare && compare_word != expected_word) begin
                fail <= 1'b1;
            end
        end
    end

endmodule
