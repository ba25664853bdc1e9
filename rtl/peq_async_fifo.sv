// Asynchronous FIFO with Gray pointers and a reset exchange between its two sides.
module peq_async_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 8
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             read_side_reset,
  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read,
  output logic             empty,
  output logic [WIDTH-1:0] read_data,
  output logic             write_side_reset
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      memory [DEPTH];

  logic                  write_request;
  logic                  write_acknowledge;
  logic                  write_halted;
  logic                  write_clear;
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_next;
  logic [ADDRESS_BITS:0] read_gray_sync;
  logic                  write_enable;

  logic                  read_request;
  logic                  read_acknowledge;
  logic                  read_halted;
  logic                  read_clear;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_next;
  logic [ADDRESS_BITS:0] write_gray_sync;
  logic                  read_enable;

  // RESET EXCHANGE
  peq_reset_exchange u_write_exchange (
    .clock           (write_clock),
    .reset_n         (write_reset_n),
    .far_request     (read_request),
    .far_acknowledge (read_acknowledge),
    .request         (write_request),
    .acknowledge     (write_acknowledge),
    .halted          (write_halted),
    .clear           (write_clear)
  );

  peq_reset_exchange u_read_exchange (
    .clock           (read_clock),
    .reset_n         (read_reset_n),
    .far_request     (write_request),
    .far_acknowledge (write_acknowledge),
    .request         (read_request),
    .acknowledge     (read_acknowledge),
    .halted          (read_halted),
    .clear           (read_clear)
  );

  assign read_side_reset  = write_halted;
  assign write_side_reset = read_halted;

  // WRITE SIDE
  // Pointers carry no reset. Each side clears its own pointer on its own clock once the far side has stopped.
  assign full              = write_halted | (write_gray == {~read_gray_sync[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_sync[ADDRESS_BITS-2:0]});
  assign write_enable      = write & ~full;
  assign write_binary_next = write_binary + 1'b1;
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
    end
  end

  // The words sit behind one clock gate that opens on a write, so that the
  // FIFO's flops are clocked only in the cycles in which a word is written.
  logic memory_clock;

  peq_clock_gate u_memory_gate (
    .clock       (write_clock),
    .reset_n     (1'b1),
    .enable      (write_enable),
    .scan_en     (scan_en),
    .gated_clock (memory_clock)
  );

  always_ff @(posedge memory_clock) begin
    memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
  end

  peq_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // READ SIDE
  assign empty            = read_halted | (read_gray == write_gray_sync);
  assign read_enable      = read & ~empty;
  assign read_binary_next = read_binary + 1'b1;
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);
  assign read_data        = memory[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
    end
  end

  peq_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

endmodule
