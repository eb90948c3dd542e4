// Two-operand adder with a Kogge-Stone carry tree. The carries over windows
// of eight bits are kept as a boundary, because area mapping otherwise folds
// the tree into a ripple chain. The carry in enters the generate of bit 0, so
// it costs one gate on that bit only.
module cwe_prefix_adder #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] augend,
    input  logic [WIDTH-1:0] addend,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    // One Kogge-Stone level over a span, {propagate, generate}
    function automatic logic [2*WIDTH-1:0] prefix_level(input logic [WIDTH-1:0] generate_in, input logic [WIDTH-1:0] propagate_in, input int span);
        logic [WIDTH-1:0] generate_out;
        logic [WIDTH-1:0] propagate_out;
        generate_out = generate_in;
        propagate_out = propagate_in;
        for (int i = span; i < WIDTH; i++) begin
            generate_out[i] = generate_in[i] | (propagate_in[i] & generate_in[i - span]);
            propagate_out[i] = propagate_in[i] & propagate_in[i - span];
        end
        return {propagate_out, generate_out};
    endfunction

    logic [WIDTH-1:0]   half_sum;
    logic [WIDTH-1:0]   bit_generate;
    logic [2*WIDTH-1:0] low_levels;
    logic [2*WIDTH-1:0] high_levels;
    logic [WIDTH-1:0]   carry;

    (* keep *) logic [WIDTH-1:0] group_generate;
    (* keep *) logic [WIDTH-1:0] group_propagate;

    // Bit terms
    assign half_sum = augend ^ addend;

    always_comb begin
        bit_generate = augend & addend;
        bit_generate[0] = (augend[0] & addend[0]) | (half_sum[0] & carry_in);
    end

    // Windows up to eight bits
    always_comb begin
        low_levels = {half_sum, bit_generate};
        for (int span = 1; span < 8 && span < WIDTH; span = span * 2) begin
            low_levels = prefix_level(low_levels[WIDTH-1:0], low_levels[2*WIDTH-1:WIDTH], span);
        end
    end

    assign group_generate = low_levels[WIDTH-1:0];
    assign group_propagate = low_levels[2*WIDTH-1:WIDTH];

    // Windows from eight bits up
    always_comb begin
        high_levels = {group_propagate, group_generate};
        for (int span = 8; span < WIDTH; span = span * 2) begin
            high_levels = prefix_level(high_levels[WIDTH-1:0], high_levels[2*WIDTH-1:WIDTH], span);
        end
    end

    // Bit i of carry leaves bit i
    assign carry = high_levels[WIDTH-1:0];
    assign sum = half_sum ^ {carry[WIDTH-2:0], carry_in};
    assign carry_out = carry[WIDTH-1];

endmodule
