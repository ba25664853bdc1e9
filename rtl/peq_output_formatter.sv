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
  input  logic [4:0]  fifo_taken,
  output logic [3:0]  fifo_inspect_index,
  input  logic [35:0] fifo_inspect_data
);

  localparam logic [3:0] TAG_HEADER = 4'd1;
  localparam logic [3:0] TAG_INFO = 4'd2;
  localparam logic [3:0] TAG_GATE = 4'd3;
  localparam logic [3:0] TAG_REPLY = 4'd4;
  localparam logic [11:0] EVENT_FLAGS = 12'hFD2;     // header flags that report events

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

  // READ-BACK AFTER A CLK_MOM RESET
  logic        far_reset_seen;
  logic        clear_start;
  logic [1:0]  clear_settle;
  logic        scanning;
  logic [4:0]  scan_position;    // next word to read back
  logic [4:0]  written_snapshot;
  logic        word_header;
  logic        word_info;
  logic [11:0] word_events;
  logic [7:0]  word_dropped;
  logic        use_shadow;
  logic        scan_last;
  logic        scan_done;
  logic        scanned_header;
  logic [11:0] scanned_events;
  logic [7:0]  scanned_dropped;
  logic        after_header;     // the word read back before was a header
  logic        shadow_valid;     // the port's word, kept because its slot was written again
  logic [4:0]  shadow_position;
  logic        shadow_header;
  logic [11:0] shadow_events;
  logic [7:0]  shadow_dropped;
  logic [4:0]  waiting;          // words written and not yet taken
  logic        shadow_capture;
  logic [4:0]  shadow_lead;
  logic [11:0] restored_events;
  logic [7:0]  restored_dropped;
  logic [9:0]  dropped_sum;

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
  assign fifo_write = (out_count != 2'd0) & ~fifo_full & ~mom_side_reset & ~scanning;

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

  assign dropped_sum = {2'd0, dropped_count} + {2'd0, restored_dropped} + {9'd0, pulse_dropped};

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
      end else begin
        dropped_count <= (dropped_sum > 10'd255) ? 8'hff : dropped_sum[7:0];
      end
    end
  end

  // READ-BACK AFTER A CLK_MOM RESET
  // A clk_mom reset clears the gate FIFO and the port's register without a
  // word to this side, but the words stay in the FIFO's memory. Two cycles
  // after the request arrives the taken count is final, so every word from
  // there to the write count is read back, one a cycle, and the events of
  // each header and the dropped count of each info word go to the next
  // header, as if the formatter had discarded them. FIFO writes wait for the
  // read-back.
  assign clear_start = mom_reset_request & ~far_reset_seen & ~own_exchange & ~scanning;

  assign scan_last = scanning & (scan_position + 5'd1 == written_snapshot);
  assign scan_done = (clear_settle[1] & (written_snapshot == fifo_taken)) | scan_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_reset_seen <= 1'b1;
      clear_settle <= 2'b00;
      scanning <= 1'b0;
      after_header <= 1'b0;
    end else begin
      far_reset_seen <= mom_reset_request;
      clear_settle <= {clear_settle[0], clear_start};
      if (clear_settle[1]) begin
        scanning <= written_snapshot != fifo_taken;
      end else if (scan_last) begin
        scanning <= 1'b0;
      end
      after_header <= scanning & scanned_header;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      written_snapshot <= fifo_written;
    end
    if (clear_settle[1]) begin
      scan_position <= fifo_taken;
    end else if (scanning) begin
      scan_position <= scan_position + 5'd1;
    end
  end

  assign fifo_inspect_index = scanning ? scan_position[3:0] : fifo_written[3:0];
  assign word_header = fifo_inspect_data[35:32] == TAG_HEADER;
  assign word_info = fifo_inspect_data[35:32] == TAG_INFO;
  assign word_events = word_header ? (fifo_inspect_data[23:12] & EVENT_FLAGS) : 12'd0;
  assign word_dropped = word_info ? fifo_inspect_data[31:24] : 8'd0;
  assign use_shadow = shadow_valid & (scan_position == shadow_position);
  assign scanned_header = use_shadow ? shadow_header : word_header;
  assign scanned_events = use_shadow ? shadow_events : word_events;
  assign scanned_dropped = use_shadow ? shadow_dropped : word_dropped;

  // An info word counts only behind a header read back with it, because an
  // info word first in line belongs to a header that was taken. A header read
  // back last had its info word still in the output queue or not yet made, so
  // that word's count is the snapshot taken when the header was written.
  always_comb begin
    restored_events = 12'd0;
    restored_dropped = 8'd0;
    if (clear_settle[1] && written_snapshot != fifo_taken) begin
      restored_events[8] = 1'b1;
    end
    if (scanning) begin
      restored_events = restored_events | scanned_events;
      if (after_header) begin
        restored_dropped = scanned_dropped;
      end else if (scanned_header && scan_last) begin
        restored_dropped = dropped_snapshot;
      end
    end
  end

  // A write 16 or more words ahead of the taken count lands in the slot of a
  // word that may still wait in the gate port's register, so that word's
  // events are kept until the taken count passes it.
  assign waiting = fifo_written - fifo_taken;
  assign shadow_capture = fifo_write & waiting[4];
  assign shadow_lead = fifo_taken - shadow_position;

  // The read-back ends with both counts on their way back to zero, so the
  // shadow ends with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (shadow_capture) begin
      shadow_valid <= 1'b1;
    end else if (scan_done) begin
      shadow_valid <= 1'b0;
    end else if (!mom_side_reset && !scanning && shadow_lead != 5'd0 && !shadow_lead[4]) begin
      shadow_valid <= 1'b0;
    end
  end

  always_ff @(posedge hold_clock) begin
    if (shadow_capture) begin
      shadow_position <= fifo_written ^ 5'd16;
      shadow_header <= word_header;
      shadow_events <= word_events;
      shadow_dropped <= word_dropped;
    end
  end

  assign head_tag = slot0[35:32];
  assign fifo_data[35:32] = head_tag;
  assign fifo_data[31:24] = (head_tag == TAG_INFO) ? dropped_snapshot : slot0[31:24];
  assign fifo_data[23:12] = (head_tag == TAG_HEADER) ? (slot0[23:12] | sticky) : slot0[23:12];
  assign fifo_data[11:0] = slot0[11:0];

  // HOLD CLOCK
  // The line descriptor, the second output slot, the reply queue and the
  // shadow word share one clock gate, which opens on any of their loads.
  peq_clock_gate u_hold_gate (
    .clock       (clk),
    .reset_n     (1'b1),
    .enable      (line_start | push | (reply_valid & !reply_full) | shadow_capture),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

endmodule
