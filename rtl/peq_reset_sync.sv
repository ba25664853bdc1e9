// Domain reset, asserted asynchronously and released on the domain clock.
module peq_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic       flop_reset_n;
  logic [1:0] stage;

  // Scan mode lifts the reset from these flops as well, so that they shift.
  assign flop_reset_n = reset_n_in | scan_mode;

  always_ff @(posedge clock or negedge flop_reset_n) begin
    if (!flop_reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset_n_out = stage[1] | scan_mode;

endmodule
