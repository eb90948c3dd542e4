// Clock gate with test enable, for netlist simulation with Liberty cell models
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latched;

    // Open while the clock is low, so the enable is held through the high phase
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
