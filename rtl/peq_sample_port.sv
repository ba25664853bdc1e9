// Sample input registers and loss marking in front of the sample FIFO.
module peq_sample_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [33:0] smp_data,
  output logic        fifo_write,
  output logic [34:0] fifo_data,
  input  logic        fifo_full,
  input  logic        fifo_far_reset
);

  logic        valid_q;
  logic [33:0] data_q;
  logic        loss;                 // a word was dropped or a reset seen since the last write

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= smp_data;
  end

  // FIFO WRITE
  assign fifo_write = valid_q & ~fifo_full;
  assign fifo_data  = {loss, data_q};

  // LOSS MARK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss <= 1'b1;
    end else if (fifo_far_reset || (valid_q && fifo_full)) begin
      loss <= 1'b1;
    end else if (fifo_write) begin
      loss <= 1'b0;
    end
  end

endmodule
