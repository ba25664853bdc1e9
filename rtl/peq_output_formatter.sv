// Line packets, status replies and header flags into the gate FIFO.
module peq_output_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LINE DESCRIPTOR
  input  logic        line_start,
  input  logic [7:0]  line_pulse,
  input  logic [11:0] line_flags,
  input  logic [11:0] line_gate_count,
  input  logic [15:0] line_phase,
  input  logic [6:0]  line_burst_length,

  // EQUALIZER GATES
  input  logic        gate_valid,
  input  logic [31:0] gate_data,
  output logic        gate_ready,

  // STATUS REPLIES
  input  logic        reply_valid,
  input  logic [7:0]  reply_address,
  input  logic [15:0] reply_data,

  // EVENTS
  input  logic        pulse_dropped,
  input  logic        dropped_word,
  input  logic        resync_word,
  input  logic        pulse_lost,
  input  logic        config_refused,

  // GATE FIFO
  output logic        fifo_write,
  output logic [35:0] fifo_data,
  input  logic        fifo_full,
  input  logic        mom_side_reset,
  input  logic        mom_reset_request,
  input  logic        own_exchange,
  input  logic [4:0]  fifo_written,
  input  logic [4:0]  fifo_taken
);

  localparam logic [3:0] TAG_HEADER = 4'd1;
  localparam logic [3:0] TAG_INFO = 4'd2;
  localparam logic [3:0] TAG_GATE = 4'd3;
  localparam logic [3:0] TAG_REPLY = 4'd4;

  typedef enum logic [1:0] {
    IDLE,
    INFO,
    GATES
  } packet_t;

  // DESCRIPTOR
  logic        line_waiting;
  logic [7:0]  pulse;
  logic [11:0] pulse_flags;
  logic [11:0] gate_count;
  logic [15:0] phase;
  logic [6:0]  burst_length;

  // PACKET STATE
  packet_t     state;
  logic [11:0] gates_left;
  logic        discard;          // rest of the current packet goes nowhere
  logic        dropping;
  logic        produce;
  logic [35:0] produced;
  logic        push;
  logic        reply_take;
  logic        header_take;
  logic        info_take;
  logic        gate_take;
  logic        room;

  // STATUS QUEUE
  logic [23:0] replies [4];
  logic [1:0]  reply_head;
  logic [1:0]  reply_tail;
  logic [2:0]  reply_count;
  logic        reply_full;
  logic        reply_waiting;
  logic [23:0] reply_word;
  logic [35:0] reply_packet;

  // OUTPUT QUEUE
  logic [35:0] slot0;
  logic [35:0] slot1;
  logic [1:0]  out_count;
  logic        space;            // out_count != 2
  logic [3:0]  head_tag;
  logic        header_written;

  // FLAGS
  logic [11:0] sticky;
  logic [11:0] events;
  logic        output_lost;
  logic        status_lost;
  logic [7:0]  dropped_count;
  logic [7:0]  dropped_snapshot;
  logic        hold_clock;

  // LEDGER
  localparam int LEDGER_DEPTH = 8;

  logic [11:0]             ledger_events [LEDGER_DEPTH];
  logic [7:0]              ledger_dropped [LEDGER_DEPTH];
  logic [4:0]              ledger_position [LEDGER_DEPTH];
  logic [LEDGER_DEPTH-1:0] ledger_valid;
  logic [2:0]              ledger_head;
  logic [2:0]              ledger_tail;
  logic                    ledger_pop;
  logic                    far_reset_seen;
  logic                    clear_start;
  logic [1:0]              clear_settle;
  logic [4:0]              written_snapshot;
  logic [4:0]              cleared_words;
  logic                    restore;
  logic [11:0]             restored_events;
  logic [10:0]             restored_dropped;

  // DESCRIPTOR LATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_waiting <= 1'b0;
    end else if (line_start) begin
      line_waiting <= 1'b1;
    end else if (header_take) begin
      line_waiting <= 1'b0;
    end
  end

  always_ff @(posedge hold_clock) begin
    if (line_start) begin
      pulse <= line_pulse;
      pulse_flags <= line_flags;
      gate_count <= line_gate_count;
      phase <= line_phase;
      burst_length <= line_burst_length;
    end
  end

  // STATUS QUEUE
  assign reply_full = reply_count[2];
  assign reply_waiting = (reply_count != 3'd0);
  assign status_lost = reply_valid & reply_full;
  assign reply_word = replies[reply_head];
  assign reply_packet = {TAG_REPLY, reply_word[23:16], 8'd0, reply_word[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_head <= 2'd0;
      reply_tail <= 2'd0;
      reply_count <= 3'd0;
    end else begin
      if (reply_valid && !reply_full) begin
        reply_tail <= reply_tail + 2'd1;
      end
      if (reply_take) begin
        reply_head <= reply_head + 2'd1;
      end
      reply_count <= reply_count + {2'd0, reply_valid & ~reply_full} - {2'd0, reply_take};
    end
  end

  always_ff @(posedge hold_clock) begin
    if (reply_valid && !reply_full) begin
      replies[reply_tail] <= {reply_address, reply_data};
    end
  end

  // PACKET SEQUENCE
  // Words wait for room in the output queue, except while discarding at full rate.
  assign room = space | mom_side_reset;
  assign gate_ready = (state == GATES) & (discard | space);

  assign reply_take = (state == IDLE) & reply_waiting & room;
  assign header_take = (state == IDLE) & ~reply_waiting & line_waiting & room;
  assign info_take = (state == INFO) & (room | discard);
  assign gate_take = (state == GATES) & gate_valid & gate_ready;
  assign produce = reply_take | header_take | info_take | gate_take;

  always_comb begin
    if (reply_take) begin
      produced = reply_packet;
    end else if (header_take) begin
      produced = {TAG_HEADER, pulse, pulse_flags, gate_count};
    end else if (info_take) begin
      produced = {TAG_INFO, 8'd0, phase, burst_length, 1'b0};
    end else begin
      produced = {TAG_GATE, gate_data};
    end
  end

  assign dropping = mom_side_reset | ((state != IDLE) & discard);
  assign push = produce & ~dropping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gates_left <= 12'd0;
      discard <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (header_take) begin
            state <= INFO;
            discard <= mom_side_reset;
          end
        end
        INFO: begin
          discard <= discard | mom_side_reset;
          gates_left <= gate_count;
          if (info_take) begin
            state <= GATES;
          end
        end
        default: begin
          discard <= discard | mom_side_reset;
          if (gate_take) begin
            gates_left <= gates_left - 12'd1;
            if (gates_left == 12'd1) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // OUTPUT QUEUE
  // The FIFO takes no word while its far side is in reset, so queued words are discarded.
  assign fifo_write = (out_count != 2'd0) & ~fifo_full & ~mom_side_reset;

  // The queue's space flag is kept as a register of its own, because
  // gate_ready reaches the equalizer's gate start within the cycle.
  logic [1:0] out_count_next;

  assign out_count_next = out_count + {1'b0, push} - {1'b0, fifo_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      space <= 1'b1;
    end else if (mom_side_reset) begin
      out_count <= 2'd0;
      space <= 1'b1;
    end else begin
      out_count <= out_count_next;
      space <= out_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write || out_count == 2'd0) begin
      slot0 <= space ? produced : slot1;
    end
  end

  always_ff @(posedge hold_clock) begin
    if (push) begin
      slot1 <= produced;
    end
  end

  // HEADER FLAGS
  // Event flags and the dropped count are merged as the header leaves, so events are collected up
  // to the FIFO write.
  assign output_lost = (mom_side_reset & (out_count != 2'd0)) | (produce & dropping);
  assign events = {1'b0,
                   status_lost,
                   config_refused,
                   output_lost,
                   resync_word,
                   pulse_lost,
                   1'b0,
                   dropped_word,
                   2'b00,
                   pulse_dropped,
                   1'b0};
  assign header_written = fifo_write & (head_tag == TAG_HEADER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 12'h800;
      dropped_count <= 8'd0;
      dropped_snapshot <= 8'd0;
    end else begin
      sticky <= events | restored_events | (header_written ? 12'd0 : sticky);
      if (header_written) begin
        dropped_snapshot <= dropped_count;
        dropped_count <= {7'd0, pulse_dropped};
      end else if (restore) begin
        dropped_count <= (restored_dropped > 11'd255) ? 8'hff : restored_dropped[7:0];
      end else if (pulse_dropped && dropped_count != 8'hff) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  // HEADERS IN FLIGHT
  // Each header written into the gate FIFO keeps its events and dropped count
  // here until the taken count passes it. A clk_mom reset clears the FIFO and
  // the port register without a word to this side, so the ledger hands the
  // events of every header not yet taken to the next header, as if the
  // formatter had discarded it.
  // The head leaves once the taken count has passed it.
  assign ledger_pop = ledger_valid[ledger_head] & ~mom_side_reset &
                      ((fifo_written - ledger_position[ledger_head]) > (fifo_written - fifo_taken));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ledger_valid <= '0;
      ledger_head <= 3'd0;
      ledger_tail <= 3'd0;
    end else if (restore) begin
      ledger_valid <= '0;
      ledger_head <= ledger_tail;
    end else begin
      if (ledger_pop) begin
        ledger_valid[ledger_head] <= 1'b0;
        ledger_head <= ledger_head + 3'd1;
      end
      if (header_written) begin
        ledger_valid[ledger_tail] <= 1'b1;
        ledger_tail <= ledger_tail + 3'd1;
      end
    end
  end

  always_ff @(posedge hold_clock) begin
    if (header_written) begin
      ledger_events[ledger_tail] <= sticky;
      ledger_dropped[ledger_tail] <= dropped_count;
      ledger_position[ledger_tail] <= fifo_written;
    end
  end

  // CLEAR BY A CLK_MOM RESET
  // The taken count is read two cycles after the request arrives, because its
  // last step may cross up to a cycle behind the request, and it is cleared
  // only after this side has answered.
  assign clear_start = mom_reset_request & ~far_reset_seen & ~own_exchange;
  assign restore = clear_settle[1];
  assign cleared_words = written_snapshot - fifo_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_reset_seen <= 1'b1;
      clear_settle <= 2'b00;
    end else begin
      far_reset_seen <= mom_reset_request;
      clear_settle <= {clear_settle[0], clear_start};
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      written_snapshot <= fifo_written;
    end
  end

  always_comb begin
    restored_events = 12'd0;
    restored_dropped = {3'd0, dropped_count} + {10'd0, pulse_dropped};
    if (restore) begin
      restored_events[8] = cleared_words != 5'd0;
      for (int entry = 0; entry < LEDGER_DEPTH; entry++) begin
        if (ledger_valid[entry] && (written_snapshot - ledger_position[entry]) <= cleared_words) begin
          restored_events = restored_events | ledger_events[entry];
          restored_dropped = restored_dropped + {3'd0, ledger_dropped[entry]};
        end
      end
    end
  end

  assign head_tag = slot0[35:32];
  assign fifo_data[35:32] = head_tag;
  assign fifo_data[31:24] = (head_tag == TAG_INFO) ? dropped_snapshot : slot0[31:24];
  assign fifo_data[23:12] = (head_tag == TAG_HEADER) ? (slot0[23:12] | sticky) : slot0[23:12];
  assign fifo_data[11:0] = slot0[11:0];

  // HOLD CLOCK
  // The line descriptor, the second output slot, the reply queue and the
  // ledger share one clock gate, which opens on any of their loads.
  peq_clock_gate u_hold_gate (
    .clock       (clk),
    .reset_n     (1'b1),
    .enable      (line_start | push | (reply_valid & !reply_full) | header_written),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

endmodule
