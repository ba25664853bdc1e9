// Asynchronous FIFO with Gray pointers and a reset exchange between its two sides.
module peq_async_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 8,
  parameter bit TAKEN = 0,             // count words taken behind the read side
  parameter bit WORD_GATES = 1         // a clock gate for each word
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             read_side_reset,
  output logic             read_side_request,
  output logic             write_side_pending,
  output logic [$clog2(DEPTH):0] written,
  output logic [$clog2(DEPTH):0] taken,
  input  logic [$clog2(DEPTH)-1:0] inspect_index,
  output logic [WIDTH-1:0] inspect_data,
  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read,
  output logic             empty,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_taken,
  output logic             write_side_reset
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] memory;

  logic                  write_request;
  logic                  write_acknowledge;
  logic                  write_halted;
  logic                  write_clear;
  logic                  write_far_request;
  logic                  write_pending;
  logic                  write_commit;       // the one decision behind a pointer step and its word
  logic [WIDTH-1:0]      commit_data;
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_ahead;
  logic [ADDRESS_BITS:0] write_ahead_gray;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_next;
  logic [ADDRESS_BITS:0] write_gray_hold1;
  logic [ADDRESS_BITS:0] write_gray_hold2;
  logic [ADDRESS_BITS:0] write_gray_published;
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
    .clear           (write_clear),
    .far_reset       (write_far_request),
    .own_reset       (write_pending)
  );

  peq_reset_exchange u_read_exchange (
    .clock           (read_clock),
    .reset_n         (read_reset_n),
    .far_request     (write_request),
    .far_acknowledge (write_acknowledge),
    .request         (read_request),
    .acknowledge     (read_acknowledge),
    .halted          (read_halted),
    .clear           (read_clear),
    .far_reset       (),
    .own_reset       ()
  );

  assign read_side_reset    = write_halted;
  assign read_side_request  = write_far_request;
  assign write_side_pending = write_pending;
  assign write_side_reset   = read_halted;

  // WRITE DECISION
  // A reset falls asynchronously into write_enable. Only write_commit samples
  // it, and both the pointer step and the memory write follow that flop, so a
  // reset near the edge can never step the pointer over an unwritten word.
  assign write_ahead       = write_binary + {{ADDRESS_BITS{1'b0}}, write_commit};
  assign write_ahead_gray  = write_ahead ^ (write_ahead >> 1);
  assign full              = write_halted | (write_ahead_gray == {~read_gray_sync[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_sync[ADDRESS_BITS-2:0]});
  assign write_enable      = write & ~full;
  assign written           = write_ahead;

  always_ff @(posedge write_clock) begin
    write_commit <= write_enable;
    commit_data  <= write_data;
  end

  // WRITE POINTER
  // Pointers carry no reset. Each side clears its own pointer on its own clock once the far side has stopped.
  assign write_binary_next = write_binary + 1'b1;
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_commit) begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
    end
  end

  // The far side sees a pointer step three cycles after it is made, so a
  // reset that falls around a commit reaches the far side as a request first
  // and halts it before it can read that word.
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_gray_hold1     <= '0;
      write_gray_hold2     <= '0;
      write_gray_published <= '0;
    end else begin
      write_gray_hold1     <= write_gray;
      write_gray_hold2     <= write_gray_hold1;
      write_gray_published <= write_gray_hold2;
    end
  end

  // MEMORY
  // With WORD_GATES each word has a clock gate of its own, so a write clocks
  // only its word and the words need no load multiplexer. The gate FIFO keeps
  // one gate for all words, because 16 more gates fed from the clk_core trunk
  // delayed the whole register tree by 0.49 ns (run full-15).
  if (WORD_GATES) begin : g_word_gates
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clock;

      peq_clock_gate u_entry_gate (
        .clock       (write_clock),
        .reset_n     (1'b1),
        .enable      (write_commit && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        memory[entry] <= commit_data;
      end
    end
  end else begin : g_memory_gate
    logic memory_clock;

    peq_clock_gate u_memory_gate (
      .clock       (write_clock),
      .reset_n     (1'b1),
      .enable      (write_commit),
      .scan_en     (scan_en),
      .gated_clock (memory_clock)
    );

    always_ff @(posedge memory_clock) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= commit_data;
    end
  end

  // The write side can read its words back, which the gate FIFO's writer
  // does after a reset of the read side.
  assign inspect_data = memory[inspect_index];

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
    .data_in  (write_gray_published),
    .data_out (write_gray_sync)
  );

  // TAKEN COUNT
  // Words taken behind the read side, counted in Gray code alone, so that a
  // reset near a take changes one bit and lands on the old or the new count.
  if (TAKEN) begin : g_taken
    logic [ADDRESS_BITS:0] taken_gray;
    logic [ADDRESS_BITS:0] taken_binary;
    logic [ADDRESS_BITS:0] taken_binary_next;
    logic [ADDRESS_BITS:0] taken_gray_sync;

    always_comb begin
      taken_binary[ADDRESS_BITS] = taken_gray[ADDRESS_BITS];
      for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--) begin
        taken_binary[bit_index] = taken_binary[bit_index + 1] ^ taken_gray[bit_index];
      end
    end

    assign taken_binary_next = taken_binary + 1'b1;

    always_ff @(posedge read_clock) begin
      if (read_clear) begin
        taken_gray <= '0;
      end else if (read_taken) begin
        taken_gray <= taken_binary_next ^ (taken_binary_next >> 1);
      end
    end

    peq_sync #(.WIDTH(ADDRESS_BITS + 1)) u_taken_sync (
      .clock    (write_clock),
      .reset_n  (1'b1),
      .data_in  (taken_gray),
      .data_out (taken_gray_sync)
    );

    always_comb begin
      taken[ADDRESS_BITS] = taken_gray_sync[ADDRESS_BITS];
      for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--) begin
        taken[bit_index] = taken[bit_index + 1] ^ taken_gray_sync[bit_index];
      end
    end
  end else begin : g_no_taken
    assign taken = '0;
  end

endmodule
