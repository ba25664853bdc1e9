// Splits the sample stream into pulses, line gates and configuration words.
module peq_stream_decoder (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // SAMPLE FIFO
  input  logic        fifo_empty,
  input  logic [34:0] fifo_data,
  output logic        fifo_read,
  input  logic        smp_side_reset,

  // OWNERS AND SETTINGS
  input  logic [1:0]  window_owned,
  input  logic [1:0]  line_owned,
  input  logic [11:0] gates,
  input  logic [5:0]  ref_index,

  // PULSE OPEN
  output logic        open_valid,
  output logic        open_window,
  output logic [7:0]  open_pulse,
  output logic [5:0]  open_ref_index,

  // BURST WORDS
  output logic        word_valid,
  output logic        word_window,
  output logic [5:0]  word_index,
  output logic [31:0] word_data,
  output logic        burst_close_valid,
  output logic        burst_close_cut,
  output logic [6:0]  burst_close_length,
  output logic        burst_close_long,

  // ECHO WORDS
  output logic        echo_valid,
  output logic        echo_line,
  output logic [10:0] echo_gate,
  output logic        close_valid,
  output logic        close_line,
  output logic [11:0] close_count,
  output logic        close_cut,

  // CONFIGURATION AND EVENTS
  output logic        config_valid,
  output logic        pulse_dropped,
  output logic        dropped_word,
  output logic        resync_word
);

  localparam logic [1:0] KIND_RESERVED = 2'b00;
  localparam logic [1:0] KIND_BURST = 2'b01;
  localparam logic [1:0] KIND_ECHO = 2'b10;
  localparam logic [1:0] KIND_CONFIG = 2'b11;

  typedef enum logic [2:0] {
    RESYNC,
    IDLE,
    BURST,
    ECHO,
    DROP_BURST,
    DROP_ECHO
  } framing_t;

  logic        taken;
  logic [34:0] sample;
  logic [1:0]  kind;
  logic        cut;

  framing_t    state;
  framing_t    framing;
  framing_t    state_next;
  logic        resync_burst;     // a burst word was dropped since resynchronization began
  logic        resync_burst_next;
  logic        resync_in_burst;
  logic [7:0]  last_pulse;       // number of the newest pulse, 255 after reset
  logic        next_parity;
  logic        next_owned;
  logic [6:0]  burst_count;
  logic [6:0]  burst_count_next;
  logic        burst_full;
  logic        burst_long;
  logic        burst_long_next;
  logic [11:0] echo_count;
  logic [11:0] echo_count_next;
  logic [11:0] echo_index;
  logic [11:0] echo_next;
  logic [11:0] line_gates;
  logic [11:0] line_length;
  logic        line_full;

  logic        open_d;
  logic        word_d;
  logic        burst_close_d;
  logic        burst_cut_d;
  logic        echo_d;
  logic        close_d;
  logic        close_cut_d;
  logic        config_d;
  logic        dropped_pulse_d;
  logic        dropped_word_d;
  logic        resync_word_d;
  logic        hold_clock;

  // FIFO WORD
  assign fifo_read = ~fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= fifo_read;
    end
  end

  always_ff @(posedge hold_clock) begin
    if (fifo_read) begin
      sample <= fifo_data;
    end
  end

  assign kind = sample[33:32];

  // A reset seen together with a word is applied first, so the word is the first one after it.
  assign cut = smp_side_reset | (taken & sample[34]);

  // PULSE AND GATE COUNTS
  assign next_parity = ~last_pulse[0];
  assign next_owned = window_owned[next_parity] | line_owned[next_parity];
  assign burst_full = burst_count[6];

  // The line length is recorded in the cycle after the pulse opens, so a first echo word right
  // behind a one-word burst compares against the live setting.
  assign line_length = open_valid ? gates : line_gates;
  assign echo_index = (framing == BURST) ? 12'd0 : echo_count;
  assign echo_next = echo_index + 12'd1;
  assign line_full = (echo_next == line_length);

  // A configuration or reserved word ends resynchronization only before any burst word has been
  // dropped, because after that it can sit inside the rest of a cut burst.
  assign resync_in_burst = ~cut & resync_burst;

  // FRAMING
  always_comb begin
    framing = state;
    state_next = state;
    resync_burst_next = resync_in_burst;
    burst_count_next = burst_count;
    burst_long_next = burst_long;
    echo_count_next = echo_count;
    open_d = 1'b0;
    word_d = 1'b0;
    burst_close_d = 1'b0;
    burst_cut_d = 1'b0;
    echo_d = 1'b0;
    close_d = 1'b0;
    close_cut_d = 1'b0;
    config_d = 1'b0;
    dropped_pulse_d = 1'b0;
    dropped_word_d = 1'b0;
    resync_word_d = 1'b0;

    if (cut) begin
      framing = RESYNC;
      state_next = RESYNC;
      burst_close_d = (state == BURST);
      burst_cut_d = 1'b1;
      close_d = (state == ECHO);
      close_cut_d = 1'b1;
    end

    if (taken) begin
      case (kind)
        KIND_CONFIG: begin
          config_d = 1'b1;
          if (framing == RESYNC && !resync_in_burst) begin
            state_next = IDLE;
          end
        end

        KIND_RESERVED: begin
          if (framing == RESYNC) begin
            resync_word_d = 1'b1;
            if (!resync_in_burst) begin
              state_next = IDLE;
            end
          end else begin
            dropped_word_d = 1'b1;
          end
        end

        KIND_BURST: begin
          case (framing)
            RESYNC: begin
              resync_word_d = 1'b1;
              resync_burst_next = 1'b1;
            end
            BURST: begin
              if (burst_full) begin
                burst_long_next = 1'b1;
              end else begin
                word_d = 1'b1;
                burst_count_next = burst_count + 7'd1;
              end
            end
            DROP_BURST: begin
            end
            default: begin
              close_d = (framing == ECHO);
              close_cut_d = 1'b1;
              if (next_owned) begin
                dropped_pulse_d = 1'b1;
                state_next = DROP_BURST;
              end else begin
                open_d = 1'b1;
                word_d = 1'b1;
                burst_count_next = 7'd1;
                burst_long_next = 1'b0;
                state_next = BURST;
              end
            end
          endcase
        end

        KIND_ECHO: begin
          case (framing)
            RESYNC: begin
              resync_word_d = 1'b1;
              state_next = IDLE;
            end
            IDLE: begin
              dropped_word_d = 1'b1;
            end
            BURST, ECHO: begin
              burst_close_d = (framing == BURST);
              burst_cut_d = 1'b0;
              echo_d = 1'b1;
              echo_count_next = echo_next;
              close_d = line_full;
              close_cut_d = 1'b0;
              if (line_full) begin
                state_next = IDLE;
              end else begin
                state_next = ECHO;
              end
            end
            DROP_BURST: begin
              state_next = DROP_ECHO;
            end
            default: begin
            end
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESYNC;
      resync_burst <= 1'b0;
      last_pulse <= 8'hff;
      burst_count <= 7'd0;
      burst_long <= 1'b0;
      echo_count <= 12'd0;
    end else begin
      state <= state_next;
      resync_burst <= resync_burst_next;
      burst_count <= burst_count_next;
      burst_long <= burst_long_next;
      echo_count <= echo_count_next;
      if (open_d) begin
        last_pulse <= last_pulse + 8'd1;
      end
    end
  end

  always_ff @(posedge hold_clock) begin
    if (open_valid) begin
      line_gates <= gates;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      word_valid <= 1'b0;
      burst_close_valid <= 1'b0;
      burst_close_cut <= 1'b0;
      echo_valid <= 1'b0;
      close_valid <= 1'b0;
      close_line <= 1'b0;
      close_count <= 12'd0;
      close_cut <= 1'b0;
      config_valid <= 1'b0;
      pulse_dropped <= 1'b0;
      dropped_word <= 1'b0;
      resync_word <= 1'b0;
    end else begin
      open_valid <= open_d;
      word_valid <= word_d;
      burst_close_valid <= burst_close_d;
      burst_close_cut <= burst_cut_d;
      echo_valid <= echo_d;
      close_valid <= close_d;
      close_line <= last_pulse[0];
      close_count <= close_cut_d ? echo_count : echo_next;
      close_cut <= close_cut_d;
      config_valid <= config_d;
      pulse_dropped <= dropped_pulse_d;
      dropped_word <= dropped_word_d;
      resync_word <= resync_word_d;
    end
  end

  always_ff @(posedge hold_clock) begin
    if (taken) begin
      word_data <= sample[31:0];
      word_index <= open_d ? 6'd0 : burst_count[5:0];
      echo_gate <= echo_index[10:0];
    end
  end

  // Length and flag hold until the next pulse opens, at least one word after the close.
  assign burst_close_length = burst_count;
  assign burst_close_long = burst_long;
  assign open_window = last_pulse[0];
  assign open_pulse = last_pulse;
  assign open_ref_index = ref_index;
  assign word_window = last_pulse[0];
  assign echo_line = last_pulse[0];

  // HOLD CLOCK
  // The sample, the word and the line length share one clock gate, which
  // opens on any of their loads.
  peq_clock_gate u_hold_gate (
    .clock       (clk),
    .reset_n     (1'b1),
    .enable      (fifo_read | taken | open_valid),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

endmodule
