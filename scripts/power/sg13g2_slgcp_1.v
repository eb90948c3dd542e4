// Zero-delay model of the kit's clock gate with test enable
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    /*verilator tracing_off*/
    reg enable;

    // Latch open while CLK is low, as in the Liberty statetable
    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
    /*verilator tracing_on*/

endmodule
