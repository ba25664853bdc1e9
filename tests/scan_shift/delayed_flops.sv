// Kit flops with 100 ps from clock to output, for zero-delay netlist simulation.
`timescale 1ns/10ps

// The kit models switch Q in zero time, so in Icarus a flop behind more
// clock buffers or a clock gate than its driver takes the new value. The
// scripts rename every flop of the netlist copy to the wrapper here.

module delayed_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module delayed_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module delayed_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;

  sg13g2_dfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.1 Q = q_cell;
endmodule

module delayed_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;

  sg13g2_dfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #0.1 Q = q_cell;
endmodule

module delayed_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module delayed_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module delayed_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;

  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
endmodule

module delayed_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;

  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
endmodule
