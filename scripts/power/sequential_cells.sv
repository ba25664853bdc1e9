// Zero-delay models of the kit's sequential cells, for Verilator.
`timescale 1ns/1ps

// The kit's own models take D and CLK through the delayed outputs of
// $setuphold, which Verilator leaves undriven, so their flops never load.
// The activity script renames every sequential instance of the netlist copy
// to the module of the same cell here.

// SCAN FLOPS
module power_sdfrbpq_1 (output logic Q, input logic CLK, D, RESET_B, SCD, SCE);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module power_sdfrbpq_2 (output logic Q, input logic CLK, D, RESET_B, SCD, SCE);
  power_sdfrbpq_1 u_cell (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module power_sdfrbp_1 (output logic Q, Q_N, input logic CLK, D, RESET_B, SCD, SCE);
  power_sdfrbpq_1 u_cell (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign Q_N = ~Q;
endmodule

module power_sdfrbp_2 (output logic Q, Q_N, input logic CLK, D, RESET_B, SCD, SCE);
  power_sdfrbp_1 u_cell (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

// The kit gives clear priority when RESET_B and SET_B are both low.
module power_sdfbbp_1 (output logic Q, Q_N, input logic CLK, D, RESET_B, SCD, SCE, SET_B);
  always_ff @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
  assign Q_N = ~Q;
endmodule

// PLAIN FLOPS
module power_dfrbpq_1 (output logic Q, input logic CLK, D, RESET_B);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module power_dfrbpq_2 (output logic Q, input logic CLK, D, RESET_B);
  power_dfrbpq_1 u_cell (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module power_dfrbp_1 (output logic Q, Q_N, input logic CLK, D, RESET_B);
  power_dfrbpq_1 u_cell (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module power_dfrbp_2 (output logic Q, Q_N, input logic CLK, D, RESET_B);
  power_dfrbp_1 u_cell (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

// LATCHES
module power_dlhq_1 (output logic Q, input logic D, GATE);
  always_latch
    if (GATE)
      Q <= D;
endmodule

module power_dlhrq_1 (output logic Q, input logic D, GATE, RESET_B);
  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (GATE)
      Q <= D;
endmodule

module power_dlhr_1 (output logic Q, Q_N, input logic D, GATE, RESET_B);
  power_dlhrq_1 u_cell (.Q(Q), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module power_dllrq_1 (output logic Q, input logic D, GATE_N, RESET_B);
  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;
endmodule

module power_dllr_1 (output logic Q, Q_N, input logic D, GATE_N, RESET_B);
  power_dllrq_1 u_cell (.Q(Q), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

// CLOCK GATES
module power_lgcp_1 (output logic GCLK, input logic CLK, GATE);
  logic enable;
  always_latch
    if (!CLK)
      enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module power_slgcp_1 (output logic GCLK, input logic GATE, CLK, SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
