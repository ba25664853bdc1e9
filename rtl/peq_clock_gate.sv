// Integrated clock gate on the kit's latch-based cell.
module peq_clock_gate (
  input  logic clock,
  input  logic reset_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  // The gate also opens while reset_n is low, so that registers with an
  // asynchronous reset get clock edges during reset. In RTL simulation an
  // always_ff block that starts in reset applies it only on such an edge.
  sg13g2_slgcp_1 u_gate (
    .CLK  (clock),
    .GATE (enable | ~reset_n),
    .SCE  (scan_en),
    .GCLK (gated_clock)
  );

endmodule
