// Kit flip-flops and latches with 10 ps on their outputs, for Icarus
//
// The kit's primitives update in the same time step as the clock edge, so a
// flop behind more clock buffers would take its neighbour's new value. The
// netlist is renamed to these modules before it is compiled.
`timescale 1ns/1ps

`define CWE_Q_DELAY 0.01

module sg13g2_dfrbp_1_delayed (output Q, output Q_N, input CLK, input D, input RESET_B);
    wire q, q_n;
    sg13g2_dfrbp_1 kit (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
    assign #`CWE_Q_DELAY Q_N = q_n;
endmodule

module sg13g2_dfrbp_2_delayed (output Q, output Q_N, input CLK, input D, input RESET_B);
    wire q, q_n;
    sg13g2_dfrbp_2 kit (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
    assign #`CWE_Q_DELAY Q_N = q_n;
endmodule

module sg13g2_dfrbpq_1_delayed (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_1 kit (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
endmodule

module sg13g2_dfrbpq_2_delayed (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_2 kit (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
endmodule

module sg13g2_sdfbbp_1_delayed (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD,
                                input SCE, input SET_B);
    wire q, q_n;
    sg13g2_sdfbbp_1 kit (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE),
                          .SET_B(SET_B));
    assign #`CWE_Q_DELAY Q = q;
    assign #`CWE_Q_DELAY Q_N = q_n;
endmodule

module sg13g2_sdfrbp_1_delayed (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD,
                                input SCE);
    wire q, q_n;
    sg13g2_sdfrbp_1 kit (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #`CWE_Q_DELAY Q = q;
    assign #`CWE_Q_DELAY Q_N = q_n;
endmodule

module sg13g2_sdfrbp_2_delayed (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD,
                                input SCE);
    wire q, q_n;
    sg13g2_sdfrbp_2 kit (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #`CWE_Q_DELAY Q = q;
    assign #`CWE_Q_DELAY Q_N = q_n;
endmodule

module sg13g2_sdfrbpq_1_delayed (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_1 kit (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #`CWE_Q_DELAY Q = q;
endmodule

module sg13g2_sdfrbpq_2_delayed (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_2 kit (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #`CWE_Q_DELAY Q = q;
endmodule

module sg13g2_dlhq_1_delayed (output Q, input D, input GATE);
    wire q;
    sg13g2_dlhq_1 kit (.Q(q), .D(D), .GATE(GATE));
    assign #`CWE_Q_DELAY Q = q;
endmodule

module sg13g2_dlhr_1_delayed (output Q, output Q_N, input D, input GATE, input RESET_B);
    wire q, q_n;
    sg13g2_dlhr_1 kit (.Q(q), .Q_N(q_n), .D(D), .GATE(GATE), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
    assign #`CWE_Q_DELAY Q_N = q_n;
endmodule

module sg13g2_dlhrq_1_delayed (output Q, input D, input GATE, input RESET_B);
    wire q;
    sg13g2_dlhrq_1 kit (.Q(q), .D(D), .GATE(GATE), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
endmodule

module sg13g2_dllr_1_delayed (output Q, output Q_N, input D, input GATE_N, input RESET_B);
    wire q, q_n;
    sg13g2_dllr_1 kit (.Q(q), .Q_N(q_n), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
    assign #`CWE_Q_DELAY Q_N = q_n;
endmodule

module sg13g2_dllrq_1_delayed (output Q, input D, input GATE_N, input RESET_B);
    wire q;
    sg13g2_dllrq_1 kit (.Q(q), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
    assign #`CWE_Q_DELAY Q = q;
endmodule

`undef CWE_Q_DELAY
