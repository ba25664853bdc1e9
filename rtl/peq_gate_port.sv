// Gate output registers with the valid/ready handshake behind the gate FIFO.
module peq_gate_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [35:0] fifo_data,
  output logic        fifo_read,
  input  logic        fifo_far_reset,
  output logic        gate_valid,
  output logic [35:0] gate_data,
  input  logic        gate_ready,
  output logic        taken
);

  assign taken = gate_valid & gate_ready;

  // OUTPUT REGISTER LOAD
  assign fifo_read = ~fifo_empty & (~gate_valid | gate_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
    end else if (fifo_far_reset) begin
      gate_valid <= 1'b0;
    end else if (fifo_read) begin
      gate_valid <= 1'b1;
    end else if (gate_ready) begin
      gate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      gate_data <= fifo_data;
    end
  end

endmodule
