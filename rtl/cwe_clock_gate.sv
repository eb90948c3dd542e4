// Integrated clock gate, transparent in test
module cwe_clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_mode,
    output logic gated_clock
);

    sg13g2_slgcp_1 gate (
        .CLK (clock),
        .GATE(enable),
        .SCE (test_mode),
        .GCLK(gated_clock)
    );

endmodule
