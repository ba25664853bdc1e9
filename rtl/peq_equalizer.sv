// Equalizer: filters one range line with its rotated taps on the MAC array.
module peq_equalizer #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                line,
  input  logic [11:0]         gates,
  input  logic [1:0]          tap_set,
  output logic                done,

  output logic                line_req,
  output logic [10:0]         line_addr,
  input  logic                line_gnt,
  input  logic                line_rvalid,
  input  logic [63:0]         line_rdata,

  output logic                tap_req,
  output logic [5:0]          tap_addr,
  input  logic                tap_gnt,
  input  logic                tap_rvalid,
  input  logic [63:0]         tap_rdata,

  output logic                gate_valid,
  output logic [31:0]         gate_data,
  input  logic                gate_ready,
  output logic                gate_clipped,

  output logic                mac_issue,
  output logic                mac_first,
  output logic                mac_last,
  output logic [LANES*32-1:0] mac_operand_a,
  output logic [LANES*32-1:0] mac_operand_b,
  input  logic [75:0]         mac_sum,
  input  logic                mac_sum_valid
);

  localparam int PASS = (16 + LANES - 1) / LANES;     // cycles per gate
  localparam int GROUP_BITS = $clog2(PASS);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  function automatic logic full_scale(input logic [15:0] value);
    return value == 16'h7fff || value == 16'h8000;
  endfunction

  // rnd(value, 14) then sat16
  function automatic logic [15:0] round_sum(input logic signed [37:0] value);
    logic signed [38:0] biased;
    logic signed [24:0] shifted;
    biased = 39'(value) + 39'sd8192;
    shifted = 25'(biased >>> 14);
    if (shifted > 25'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -25'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // JOB

  state_t      state;
  logic        job_line;
  logic [11:0] job_gates;
  logic [1:0]  job_tap_set;
  logic [10:0] job_words;
  logic        accept;

  assign accept = start && state == IDLE;

  // The job and the two queues share one clock gate, which opens on any of
  // their loads.
  logic queue_clock;
  logic busy;

  assign busy = state != IDLE;
  assign done = state == FINISH;

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      job_line <= 1'b0;
      job_gates <= '0;
      job_tap_set <= '0;
      job_words <= '0;
    end else if (accept) begin
      job_line <= line;
      job_gates <= gates;
      job_tap_set <= tap_set;
      job_words <= 11'((13'(gates) + 13'd1) >> 1);
    end
  end

  logic [31:0] tap [16];        // rotated taps r_k, {I, Q}
  logic [31:0] sample [16];     // sample[k] holds x(g-k) of the current gate

  // TAP LOAD

  logic [3:0] tap_request;
  logic [3:0] tap_count;
  logic       taps_loaded;

  assign tap_req = state == RUN && tap_request != 4'd8;
  assign tap_addr = {1'b1, job_tap_set, tap_request[2:0]};
  assign taps_loaded = tap_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_request <= '0;
      tap_count <= '0;
    end else if (accept) begin
      tap_request <= '0;
      tap_count <= '0;
    end else begin
      if (tap_req && tap_gnt) begin
        tap_request <= tap_request + 4'd1;
      end
      if (tap_rvalid && !taps_loaded) begin
        tap_count <= tap_count + 4'd1;
      end
    end
  end

  // The taps share one clock gate, which opens on a tap word while the
  // equalizer is busy.
  logic tap_clock;

  peq_clock_gate u_tap_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      ((busy | start) & tap_rvalid & !taps_loaded),
    .scan_en     (scan_en),
    .gated_clock (tap_clock)
  );

  always_ff @(posedge tap_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        tap[k] <= '0;
      end
    end else if (tap_rvalid && !taps_loaded) begin
      for (int word = 0; word < 8; word++) begin
        if (tap_count[2:0] == 3'(word)) begin
          tap[2*word] <= tap_rdata[31:0];
          tap[2*word+1] <= tap_rdata[63:32];
        end
      end
    end
  end

  // LINE PREFETCH

  // Two words are held or in flight at a time, one word covering two gates.
  logic [10:0] word_request;
  logic [1:0]  word_count;
  logic [1:0]  word_pending;
  logic [63:0] word_fifo [2];
  logic        word_head;
  logic        word_pop;
  logic        word_push;

  assign line_req = state == RUN && word_request != job_words && 3'(word_count) + 3'(word_pending) < 3'd2;
  assign line_addr = {job_line, word_request[9:0]};
  assign word_push = line_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_request <= '0;
      word_count <= '0;
      word_pending <= '0;
      word_head <= 1'b0;
    end else if (accept) begin
      word_request <= '0;
      word_count <= '0;
      word_pending <= '0;
      word_head <= 1'b0;
    end else begin
      if (line_req && line_gnt) begin
        word_request <= word_request + 11'd1;
      end
      word_pending <= word_pending + {1'b0, line_req && line_gnt} - {1'b0, word_push};
      word_count <= word_count + {1'b0, word_push} - {1'b0, word_pop};
      if (word_pop) begin
        word_head <= !word_head;
      end
    end
  end

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_fifo[0] <= '0;
      word_fifo[1] <= '0;
    end else if (!accept && word_push) begin
      word_fifo[word_head ^ word_count[0]] <= line_rdata;
    end
  end

  // GATE SEQUENCE

  logic                  gate_active;
  logic [GROUP_BITS-1:0] slot_group;
  logic [11:0]           gate_number;       // gate being issued
  logic [11:0]           gates_started;
  logic [11:0]           gates_taken;
  logic [1:0]            gates_open;        // started and not yet taken
  logic                  gates_left;        // gates_started != job_gates
  logic                  gate_final;        // gates_started == job_gates - 1
  logic                  gate_taken;
  logic                  gate_boundary;
  logic                  gate_start;
  logic [31:0]           next_sample;

  // The start condition comes from flags kept a cycle ahead, because it
  // follows gate_ready within the cycle.
  assign gate_taken = gate_valid && gate_ready;
  assign gate_start = state == RUN && taps_loaded && gate_boundary && gates_left
                      && word_count != 2'd0 && (!gates_open[1] || gate_taken);
  assign next_sample = gates_started[0] ? word_fifo[word_head][63:32] : word_fifo[word_head][31:0];
  assign word_pop = gate_start && (gates_started[0] || gate_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_active <= 1'b0;
      gate_boundary <= 1'b1;
      slot_group <= '0;
      gate_number <= '0;
      gates_started <= '0;
      gates_left <= 1'b0;
      gate_final <= 1'b0;
    end else if (accept) begin
      gate_active <= 1'b0;
      gate_boundary <= 1'b1;
      slot_group <= '0;
      gates_started <= '0;
      gates_left <= gates != 12'd0;
      gate_final <= gates == 12'd1;
    end else if (gate_start) begin
      gate_active <= 1'b1;
      gate_boundary <= 1'b0;
      slot_group <= '0;
      gate_number <= gates_started;
      gates_started <= gates_started + 12'd1;
      gates_left <= !gate_final;
      gate_final <= gates_started + 12'd2 == job_gates;
    end else if (gate_boundary) begin
      gate_active <= 1'b0;
      slot_group <= '0;
    end else begin
      gate_boundary <= slot_group == GROUP_BITS'(PASS - 2);
      slot_group <= slot_group + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_open <= '0;
    end else if (accept) begin
      gates_open <= '0;
    end else begin
      gates_open <= gates_open + {1'b0, gate_start} - {1'b0, gate_taken};
    end
  end

  // SAMPLE SHIFT

  // The delay line has a clock gate of its own, so that gate_start drives
  // one enable pin rather than 512 flops.
  logic sample_clock;

  peq_clock_gate u_sample_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (gate_start),
    .scan_en     (scan_en),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        sample[k] <= '0;
      end
    end else begin
      sample[0] <= next_sample;
      for (int k = 1; k < 16; k++) begin
        sample[k] <= sample[k-1];
      end
    end
  end

  // OPERANDS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_issue <= 1'b0;
      mac_first <= 1'b0;
      mac_last <= 1'b0;
    end else begin
      mac_issue <= gate_active;
      mac_first <= gate_active && slot_group == '0;
      mac_last <= gate_active && slot_group == GROUP_BITS'(PASS - 1);
    end
  end

  // Samples before gate 0 are zero, so taps beyond the gate number are masked.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [31:0] tap_selected;
    logic [31:0] sample_selected;
    logic        sample_zero;

    always_comb begin
      tap_selected = '0;
      sample_selected = '0;
      sample_zero = 1'b1;
      for (int group = 0; group < PASS; group++) begin
        if (slot_group == GROUP_BITS'(group) && group * LANES + lane < 16) begin
          tap_selected = tap[group*LANES+lane];
          sample_selected = sample[group*LANES+lane];
          sample_zero = 12'(group * LANES + lane) > gate_number;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mac_operand_a[32*lane +: 32] <= '0;
        mac_operand_b[32*lane +: 32] <= '0;
      end else begin
        mac_operand_a[32*lane +: 32] <= tap_selected;
        mac_operand_b[32*lane +: 32] <= sample_zero ? 32'd0 : sample_selected;
      end
    end
  end

  // OUTPUT QUEUE

  // Two entries cover the gates in flight, because a gate starts only while
  // fewer than two results are waiting or on their way.
  logic [31:0] result_fifo [2];
  logic [1:0]  result_count;
  logic        result_head;

  assign gate_valid = result_count != 2'd0;
  assign gate_data = result_fifo[result_head];

  // Full scale is read from the queued result, not from the MAC sum, to keep
  // the rounding path free of extra load.
  assign gate_clipped = gate_taken && (full_scale(gate_data[31:16]) || full_scale(gate_data[15:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
      result_head <= 1'b0;
      gates_taken <= '0;
    end else if (accept) begin
      result_count <= '0;
      result_head <= 1'b0;
      gates_taken <= '0;
    end else begin
      result_count <= result_count + {1'b0, mac_sum_valid} - {1'b0, gate_taken};
      if (gate_taken) begin
        result_head <= !result_head;
        gates_taken <= gates_taken + 12'd1;
      end
    end
  end

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_fifo[0] <= '0;
      result_fifo[1] <= '0;
    end else if (!accept && mac_sum_valid) begin
      result_fifo[result_head ^ result_count[0]] <= {round_sum(mac_sum[75:38]), round_sum(mac_sum[37:0])};
    end
  end

  // CONTROL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (taps_loaded && gates_taken == job_gates) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ASSERTIONS

  logic in_reset;

  assign in_reset = !rst_n;

  result_room: assert property (@(posedge clk) disable iff (in_reset)
    !mac_sum_valid || result_count != 2'd2 || gate_taken);

  word_room: assert property (@(posedge clk) disable iff (in_reset)
    !word_push || word_count != 2'd2 || word_pop);

  // QUEUE CLOCK
  peq_clock_gate u_queue_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (accept | word_push | mac_sum_valid),
    .scan_en     (scan_en),
    .gated_clock (queue_clock)
  );

endmodule
