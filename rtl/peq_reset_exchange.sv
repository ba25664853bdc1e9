// One side of the reset exchange between the two clock domains of a FIFO.
module peq_reset_exchange (
  input  logic clock,
  input  logic reset_n,            // this domain's reset, released on clock
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic halted,             // own side must not move its pointer
  output logic clear,              // own pointer returns to zero
  output logic far_reset,          // the far side asks for the exchange
  output logic own_reset           // this side asks for the exchange
);

  logic far_request_sync;
  logic far_acknowledge_sync;
  logic pending;
  logic granted;
  logic granted_q;
  logic granted_q2;
  logic leave;

  // FAR SIDE HANDSHAKE
  // These synchronizers carry no reset, because the exchange keeps running while this side is in reset.
  peq_sync #(.WIDTH(1)) u_request_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (far_request),
    .data_out (far_request_sync)
  );

  peq_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (far_acknowledge),
    .data_out (far_acknowledge_sync)
  );

  // OWN RESET REQUEST
  assign granted = request & far_acknowledge_sync;
  assign leave   = pending & reset_n & granted & granted_q2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b1;
    end else if (leave) begin
      pending <= 1'b0;
    end
  end

  // A new request waits for the acknowledge of the previous one to fall, so a stale acknowledge is never taken.
  always_ff @(posedge clock) begin
    request <= pending & ~leave & (request | ~far_acknowledge_sync);
  end

  // The request falls two cycles after the own pointer clears. The far side may see both
  // changes with up to one period of wire skew, and still sees the pointer settle first.
  always_ff @(posedge clock) begin
    granted_q  <= granted;
    granted_q2 <= granted & granted_q;
  end

  // ANSWER TO THE FAR SIDE
  // Held low while this side is in reset, which gives every exchange flop a known value after power-up.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= far_request_sync;
    end
  end

  assign halted    = pending | far_request_sync;
  assign far_reset = far_request_sync;
  assign own_reset = pending;
  assign clear     = granted | far_request_sync;

endmodule
