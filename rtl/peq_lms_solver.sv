// LMS solver: rotates the burst window in place, runs the epochs and writes the solved and rotated taps.
module peq_lms_solver #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                window,
  input  logic [6:0]          length,
  input  logic                bank,
  input  logic [4:0]          epochs,
  input  logic [3:0]          mu_shift,
  input  logic [31:0]         phasor,
  input  logic                seed_valid,
  input  logic [1:0]          seed_set,
  input  logic [1:0]          out_set,
  output logic                done,

  output logic                burst_req,
  output logic                burst_we,
  output logic [7:0]          burst_addr,
  output logic [31:0]         burst_wdata,
  input  logic                burst_gnt,
  input  logic                burst_rvalid,
  input  logic [31:0]         burst_rdata,

  output logic                tap_req,
  output logic                tap_we,
  output logic [5:0]          tap_addr,
  output logic [63:0]         tap_wdata,
  input  logic                tap_gnt,
  input  logic                tap_rvalid,
  input  logic [63:0]         tap_rdata,

  output logic                mac_issue,
  output logic                mac_first,
  output logic                mac_last,
  output logic                mac_conjugate,
  output logic [LANES*32-1:0] mac_operand_a,
  output logic [LANES*32-1:0] mac_operand_b,
  input  logic [LANES*66-1:0] mac_product,
  input  logic [75:0]         mac_sum,
  input  logic                mac_sum_valid
);

  localparam int PASS = (16 + LANES - 1) / LANES;     // cycles per pass
  localparam int GROUP_BITS = $clog2(PASS);

  typedef enum logic [3:0] {
    IDLE,
    ROTATE_READ,
    ROTATE_WRITE,
    SEED,
    EPOCH,
    DRAIN,
    SOLVED_WRITE,
    TAP_ROTATE,
    TAP_DRAIN,
    ROTATED_WRITE,
    FINISH
  } state_t;

  // Result modes carried down the MAC pipeline
  localparam logic [1:0] MODE_FILTER = 2'd0;
  localparam logic [1:0] MODE_UPDATE = 2'd1;
  localparam logic [1:0] MODE_SAMPLE = 2'd2;
  localparam logic [1:0] MODE_TAP = 2'd3;

  // ARITHMETIC FUNCTIONS

  // sat16(rnd(w, 8)) of a tap register, given bits 23 to 7
  function automatic logic [15:0] round_tap(input logic [16:0] value);
    if (value[16:1] == 16'h7fff && value[0]) begin
      return 16'h7fff;
    end
    return value[16:1] + {15'd0, value[0]};
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end
    if (value < -25'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [23:0] saturate24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -26'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  // rnd(value, 15) then sat16, for the rotations
  function automatic logic [15:0] round_product(input logic signed [32:0] value);
    logic signed [33:0] biased;
    biased = 34'(value) + 34'sd16384;
    return saturate16(25'(biased >>> 15));
  endfunction

  // rnd(value, 14) then sat16, for the filter output
  function automatic logic [15:0] round_sum(input logic signed [37:0] value);
    logic signed [38:0] biased;
    biased = 39'(value) + 39'sd8192;
    return saturate16(25'(biased >>> 14));
  endfunction

  // JOB REGISTERS

  state_t      state;
  state_t      state_next;
  logic        in_rotate_read;   // state decodes kept as flops of their own
  logic        in_rotate_write;
  logic        in_seed;
  logic        in_epoch;
  logic        in_solved_write;
  logic        in_tap_rotate;
  logic        in_rotated_write;
  logic        job_window;
  logic [6:0]  job_length;
  logic        job_bank;
  logic [3:0]  job_mu_shift;
  logic [31:0] job_phasor;
  logic        job_seed_valid;
  logic [1:0]  job_seed_set;
  logic [1:0]  job_out_set;

  logic        accept;
  logic        staging_clock;

  assign accept = start && state == IDLE;

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      job_window <= 1'b0;
      job_length <= '0;
      job_bank <= 1'b0;
      job_mu_shift <= '0;
      job_phasor <= '0;
      job_seed_valid <= 1'b0;
      job_seed_set <= '0;
      job_out_set <= '0;
    end else if (accept) begin
      job_window <= window;
      job_length <= length;
      job_bank <= bank;
      job_mu_shift <= mu_shift;
      job_phasor <= phasor;
      job_seed_valid <= seed_valid;
      job_seed_set <= seed_set;
      job_out_set <= out_set;
    end
  end

  logic busy;

  assign busy = state != IDLE;
  assign done = state == FINISH;

  // BANK STATE

  logic [47:0] weight [16];     // {I[23:0], Q[23:0]}, Q2.22
  logic [31:0] line [17];       // {I, Q}, line[0] newest

  // PERIOD SEQUENCER

  logic                  period_active;
  logic                  slot_update;      // 0 filter slot, 1 update slot
  logic [GROUP_BITS-1:0] slot_group;
  logic [PASS-1:0]       slot_select;      // one-hot copy of slot_group for the operand select
  logic                  group_last;       // slot_group == PASS - 1
  logic                  update_last;      // slot_update && group_last
  logic                  period_filter;
  logic                  period_update;
  logic [5:0]            period_filter_sample;
  logic [5:0]            period_update_sample;

  logic [5:0]            sequence_sample;
  logic [4:0]            sequence_epochs;
  logic                  sequence_pending;
  logic [5:0]            sequence_update_sample;

  logic                  staged;
  logic [31:0]           staged_sample;
  logic [31:0]           staged_target;
  logic [31:0]           target_current;

  logic                  period_last_cycle;
  logic                  period_free;
  logic                  next_filter;
  logic                  next_update;
  logic                  sequence_done;
  logic                  period_start;
  logic                  sample_wrap;

  assign period_last_cycle = period_active && update_last;
  assign period_free = !period_active || period_last_cycle;

  // With a short burst the update of the last sample must land before F(0)
  // of the next epoch reads the taps, so that update runs in a period of its own.
  assign next_filter = sequence_epochs != 5'd0 && !(sequence_pending && sequence_sample == 6'd0 && !job_length[6]);
  assign next_update = sequence_pending;
  assign sequence_done = !next_filter && !next_update;
  assign period_start = in_epoch && period_free && (next_filter ? staged : next_update);
  assign sample_wrap = sequence_sample == 6'(job_length - 7'd1);

  logic filter_issue;
  logic update_issue;

  assign filter_issue = period_active && period_filter && !slot_update;
  assign update_issue = period_active && period_update && slot_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_active <= 1'b0;
      period_filter <= 1'b0;
      period_update <= 1'b0;
      period_filter_sample <= '0;
      period_update_sample <= '0;
      sequence_sample <= '0;
      sequence_epochs <= '0;
      sequence_pending <= 1'b0;
      sequence_update_sample <= '0;
    end else if (accept) begin
      sequence_sample <= '0;
      sequence_epochs <= epochs;
      sequence_pending <= 1'b0;
    end else if (period_start) begin
      period_active <= 1'b1;
      period_filter <= next_filter;
      period_update <= next_update;
      period_filter_sample <= sequence_sample;
      period_update_sample <= sequence_update_sample;
      if (next_filter) begin
        sequence_pending <= 1'b1;
        sequence_update_sample <= sequence_sample;
        if (sample_wrap) begin
          sequence_sample <= '0;
          sequence_epochs <= sequence_epochs - 5'd1;
        end else begin
          sequence_sample <= sequence_sample + 6'd1;
        end
      end else begin
        sequence_pending <= 1'b0;
      end
    end else if (period_last_cycle) begin
      period_active <= 1'b0;
    end
  end

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      target_current <= '0;
    end else if (!accept && period_start && next_filter) begin
      target_current <= staged_target;
    end
  end

  // SLOT COUNTERS

  // An update-only period starts on the last filter slot, left idle, so
  // that every period loads its error in the same slot.
  logic slot_advance;

  assign slot_advance = period_active || in_tap_rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_update <= 1'b0;
      slot_group <= '0;
      slot_select <= PASS'(1);
      group_last <= 1'b0;
      update_last <= 1'b0;
    end else if (period_start) begin
      slot_update <= 1'b0;
      slot_group <= next_filter ? '0 : GROUP_BITS'(PASS - 1);
      slot_select <= next_filter ? PASS'(1) : PASS'(1) << (PASS - 1);
      group_last <= !next_filter;
      update_last <= 1'b0;
    end else if (slot_advance) begin
      if (group_last) begin
        slot_group <= '0;
        slot_select <= PASS'(1);
        slot_update <= !slot_update;
        group_last <= 1'b0;
        update_last <= 1'b0;
      end else begin
        slot_group <= slot_group + 1'b1;
        slot_select <= slot_select << 1;
        group_last <= slot_group == GROUP_BITS'(PASS - 2);
        update_last <= slot_update && slot_group == GROUP_BITS'(PASS - 2);
      end
    end else begin
      slot_update <= 1'b0;
      slot_group <= '0;
      slot_select <= PASS'(1);
      group_last <= 1'b0;
      update_last <= 1'b0;
    end
  end

  // ROTATION IN PLACE

  logic [5:0]  chunk_base;
  logic [4:0]  read_count;
  logic [4:0]  result_count;
  logic [4:0]  write_count;
  logic [6:0]  chunk_rest;
  logic [4:0]  chunk_size;
  logic        rotate_issue;
  logic        chunk_written;

  assign chunk_rest = job_length - {1'b0, chunk_base};
  assign chunk_size = chunk_rest > 7'd16 ? 5'd16 : chunk_rest[4:0];
  assign rotate_issue = in_rotate_read && burst_rvalid;
  assign chunk_written = in_rotate_write && burst_gnt && write_count == chunk_size - 5'd1;

  // TAP WRITES

  logic [2:0]  word_count;
  logic [7:0]  word_select;      // one-hot copy of word_count for the tap word select
  logic [63:0] tap_word;

  always_comb begin
    tap_word = '0;
    for (int word = 0; word < 8; word++) begin
      tap_word |= {64{word_select[word]}}
                  & {round_tap(weight[2*word+1][47:31]), round_tap(weight[2*word+1][23:7]),
                     round_tap(weight[2*word][47:31]), round_tap(weight[2*word][23:7])};
    end
  end

  // SEED LOAD

  logic [3:0]  seed_request;
  logic [3:0]  seed_count;
  logic        seed_write;
  logic [63:0] seed_word;
  logic [2:0]  seed_index;

  // The solved taps are written back rounded through the seed path as they
  // go to the RAM, so the tap rotation reads s_k << 8 without a rounder.
  always_comb begin
    seed_write = 1'b0;
    seed_index = seed_count[2:0];
    seed_word = tap_rdata;
    if (in_seed) begin
      seed_write = seed_count != 4'd8 && (job_seed_valid ? tap_rvalid : 1'b1);
      if (!job_seed_valid) begin
        seed_word = seed_count == 4'd0 ? 64'h0000_0000_4000_0000 : 64'd0;
      end
    end else if (in_solved_write) begin
      seed_write = tap_gnt;
      seed_index = word_count;
      seed_word = tap_word;
    end
  end

  // SAMPLE PREFETCH

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_SAMPLE,
    FETCH_TARGET,
    FETCH_WAIT
  } fetch_t;

  fetch_t     fetch_state;
  logic [5:0] fetch_sample;
  logic [4:0] fetch_epochs;
  logic       fetch_second;

  // MAC PIPELINE TAGS

  // Stage 0 is the operand register below and stage 3 lines up with the
  // lane products. Taps are written one cycle later from the result stage.
  logic                  tap_issue;
  logic [1:0]            issue_mode;
  logic [3:0]            pipe_valid;
  logic [1:0]            pipe_mode [4];
  logic [GROUP_BITS-1:0] pipe_group [4];
  logic [PASS-1:0]       pipe_select;      // one-hot copy of pipe_group[2] for the tap fetch
  logic                  result_valid;
  logic [1:0]            result_mode;
  logic [GROUP_BITS-1:0] result_group;
  logic                  pipe_empty;

  assign tap_issue = in_tap_rotate;
  assign pipe_empty = pipe_valid == 4'b0000 && !result_valid;

  always_comb begin
    issue_mode = MODE_FILTER;
    if (update_issue) begin
      issue_mode = MODE_UPDATE;
    end else if (rotate_issue) begin
      issue_mode = MODE_SAMPLE;
    end else if (tap_issue) begin
      issue_mode = MODE_TAP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        pipe_mode[stage] <= MODE_FILTER;
        pipe_group[stage] <= '0;
      end
      pipe_select <= PASS'(1);
    end else begin
      pipe_valid <= {pipe_valid[2:0], update_issue | rotate_issue | tap_issue};
      pipe_mode[0] <= issue_mode;
      pipe_group[0] <= slot_group;
      for (int stage = 1; stage < 4; stage++) begin
        pipe_mode[stage] <= pipe_mode[stage-1];
        pipe_group[stage] <= pipe_group[stage-1];
      end
      pipe_select <= PASS'(1) << pipe_group[1];
    end
  end

  // OPERANDS

  logic [31:0] error_current;
  logic [31:0] error_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_issue <= 1'b0;
      mac_first <= 1'b0;
      mac_last <= 1'b0;
      mac_conjugate <= 1'b0;
    end else begin
      mac_issue <= filter_issue | update_issue | rotate_issue | tap_issue;
      mac_first <= filter_issue && slot_group == '0;
      mac_last <= filter_issue && group_last;
      mac_conjugate <= update_issue;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [31:0] weight_selected;     // {I[23:8], Q[23:8]}
    logic [31:0] line_filter;
    logic [31:0] line_update;
    logic        filter_keep;
    logic        update_keep;
    logic        filter_zero;
    logic        update_zero;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    // AND-OR select on the one-hot copy: one gate level per slot instead of
    // a decoder of the binary count ahead of each multiplexer.
    always_comb begin
      weight_selected = '0;
      line_filter = '0;
      line_update = '0;
      filter_keep = 1'b0;
      update_keep = 1'b0;
      for (int group = 0; group < PASS; group++) begin
        if (group * LANES + lane < 16) begin
          weight_selected |= {32{slot_select[group]}}
                             & {weight[group*LANES+lane][47:32], weight[group*LANES+lane][23:8]};
          line_filter |= {32{slot_select[group]}} & line[group*LANES+lane];
          line_update |= {32{slot_select[group]}} & line[group*LANES+lane+1];
          filter_keep |= slot_select[group] && !(6'(group * LANES + lane) > period_filter_sample);
          update_keep |= slot_select[group] && !(6'(group * LANES + lane) > period_update_sample);
        end
      end
      filter_zero = !filter_keep;
      update_zero = !update_keep;
    end

    always_comb begin
      operand_a = weight_selected;
      operand_b = filter_zero ? 32'd0 : line_filter;
      if (update_issue) begin
        operand_a = error_current;
        operand_b = update_zero ? 32'd0 : line_update;
      end else if (rotate_issue) begin
        operand_a = burst_rdata;
        operand_b = job_phasor;
      end else if (tap_issue) begin
        operand_b = job_phasor;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mac_operand_a[32*lane +: 32] <= '0;
        mac_operand_b[32*lane +: 32] <= '0;
      end else begin
        mac_operand_a[32*lane +: 32] <= operand_a;
        mac_operand_b[32*lane +: 32] <= operand_b;
      end
    end
  end

  // RESULT STAGE

  // An update reads its tap a cycle ahead of the product, then adds the
  // shifted product here, and saturation is left to the write stage. The
  // previous update of that tap landed 2P cycles earlier. Rotations are
  // rounded into the same form with a zero tap.
  logic signed [25:0]    result_real [LANES];
  logic signed [25:0]    result_imag [LANES];
  logic [4:0]            update_shift;

  assign update_shift = 5'd8 + {1'b0, job_mu_shift};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    logic signed [32:0] product_real;
    logic signed [32:0] product_imag;
    logic signed [24:0] shifted_real;
    logic signed [24:0] shifted_imag;
    logic [47:0]        weight_fetched;
    logic [47:0]        weight_current;

    assign product_real = mac_product[66*lane + 33 +: 33];
    assign product_imag = mac_product[66*lane +: 33];
    assign shifted_real = 25'(product_real >>> update_shift);
    assign shifted_imag = 25'(product_imag >>> update_shift);

    always_comb begin
      weight_fetched = '0;
      for (int group = 0; group < PASS; group++) begin
        if (group * LANES + lane < 16) begin
          weight_fetched |= {48{pipe_select[group]}} & weight[group*LANES+lane];
        end
      end
    end

    logic pipeline_clock;

    peq_clock_gate u_pipeline_gate (
      .clock       (clk),
      .reset_n     (rst_n),
      .enable      (pipe_valid[2] | pipe_valid[3]),
      .scan_en     (scan_en),
      .gated_clock (pipeline_clock)
    );

    always_ff @(posedge pipeline_clock or negedge rst_n) begin
      if (!rst_n) begin
        weight_current <= '0;
      end else if (pipe_valid[2]) begin
        weight_current <= weight_fetched;
      end
    end

    always_ff @(posedge pipeline_clock or negedge rst_n) begin
      if (!rst_n) begin
        result_real[lane] <= '0;
        result_imag[lane] <= '0;
      end else if (pipe_valid[3]) begin
        if (pipe_mode[3] == MODE_UPDATE) begin
          result_real[lane] <= 26'(signed'(weight_current[47:24])) + 26'(shifted_real);
          result_imag[lane] <= 26'(signed'(weight_current[23:0])) + 26'(shifted_imag);
        end else begin
          result_real[lane] <= 26'(signed'({round_product(product_real), 8'd0}));
          result_imag[lane] <= 26'(signed'({round_product(product_imag), 8'd0}));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_mode <= MODE_FILTER;
      result_group <= '0;
    end else begin
      result_valid <= pipe_valid[3];
      result_mode <= pipe_mode[3];
      result_group <= pipe_group[3];
    end
  end

  // WRITE STAGE

  logic [47:0] weight_next [LANES];
  logic        weight_write;
  logic        sample_write;
  logic [31:0] sample_rotated;

  assign weight_write = result_valid && (result_mode == MODE_UPDATE || result_mode == MODE_TAP);
  assign sample_write = result_valid && result_mode == MODE_SAMPLE;
  assign sample_rotated = {result_real[0][23:8], result_imag[0][23:8]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    assign weight_next[lane] = {saturate24(result_real[lane]), saturate24(result_imag[lane])};
  end

  // BANK REGISTERS

  logic        line_shift;
  logic [31:0] line_input;

  always_comb begin
    line_shift = 1'b0;
    line_input = '0;
    if (period_start) begin
      line_shift = 1'b1;
      line_input = next_filter ? staged_sample : 32'd0;
    end else if (sample_write) begin
      line_shift = 1'b1;
      line_input = sample_rotated;
    end else if (in_rotate_write && burst_gnt) begin
      line_shift = 1'b1;
    end
  end

  // The delay line has a clock gate of its own, so that its shift enable
  // drives one pin rather than 544 flops.
  logic line_clock;

  peq_clock_gate u_line_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (line_shift),
    .scan_en     (scan_en),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 17; entry++) begin
        line[entry] <= '0;
      end
    end else begin
      line[0] <= line_input;
      for (int entry = 1; entry < 17; entry++) begin
        line[entry] <= line[entry-1];
      end
    end
  end

  // Each tap's write enables are flops. Seed words land one cycle after they
  // arrive, which is safe because no pass reads the taps until the state
  // after SEED or SOLVED_WRITE, and those taps come last in the pass.
  // Update enables are decoded from the pipeline tags a cycle ahead, so
  // updates land in the same cycle as before.
  logic [15:0] seed_load;
  logic [15:0] update_load;
  logic [63:0] seed_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_load <= '0;
      update_load <= '0;
    end else begin
      for (int tap = 0; tap < 16; tap++) begin
        seed_load[tap] <= seed_write && seed_index == 3'(tap / 2);
        update_load[tap] <= pipe_valid[3] && (pipe_mode[3] == MODE_UPDATE || pipe_mode[3] == MODE_TAP)
                            && pipe_group[3] == GROUP_BITS'(tap / LANES);
      end
    end
  end

  always_ff @(posedge staging_clock) begin
    if (seed_write) begin
      seed_held <= seed_word;
    end
  end

  // The weights share one clock gate, which opens on any tap's load while
  // the solver is busy.
  logic weight_clock;

  peq_clock_gate u_weight_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      ((busy | start) & (|seed_load | |update_load)),
    .scan_en     (scan_en),
    .gated_clock (weight_clock)
  );

  always_ff @(posedge weight_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 16; tap++) begin
        weight[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < 16; tap++) begin
        if (seed_load[tap]) begin
          weight[tap] <= tap % 2 == 1 ? {seed_held[63:48], 8'd0, seed_held[47:32], 8'd0}
                                      : {seed_held[31:16], 8'd0, seed_held[15:0], 8'd0};
        end else if (update_load[tap]) begin
          weight[tap] <= weight_next[tap % LANES];
        end
      end
    end
  end

  // ERROR PIPELINE

  logic        output_valid;
  logic [31:0] output_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= mac_sum_valid;
    end
  end

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_sample <= '0;
    end else if (mac_sum_valid) begin
      output_sample <= {round_sum(mac_sum[75:38]), round_sum(mac_sum[37:0])};
    end
  end

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_next <= '0;
    end else if (output_valid) begin
      error_next <= {saturate16(25'(signed'(target_current[31:16])) - 25'(signed'(output_sample[31:16]))),
                     saturate16(25'(signed'(target_current[15:0])) - 25'(signed'(output_sample[15:0])))};
    end
  end

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_current <= '0;
    end else if (period_active && !slot_update && group_last) begin
      error_current <= error_next;
    end
  end

  // CONTROL

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ROTATE_READ;
        end
      end
      ROTATE_READ: begin
        if (result_count == 5'd16) begin
          state_next = ROTATE_WRITE;
        end
      end
      ROTATE_WRITE: begin
        if (chunk_written) begin
          state_next = chunk_rest <= 7'd16 ? SEED : ROTATE_READ;
        end
      end
      SEED: begin
        if (seed_count == 4'd8) begin
          state_next = EPOCH;
        end
      end
      EPOCH: begin
        if (period_free && sequence_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipe_empty) begin
          state_next = SOLVED_WRITE;
        end
      end
      SOLVED_WRITE: begin
        if (tap_gnt && word_count == 3'd7) begin
          state_next = TAP_ROTATE;
        end
      end
      TAP_ROTATE: begin
        if (group_last) begin
          state_next = TAP_DRAIN;
        end
      end
      TAP_DRAIN: begin
        if (pipe_empty) begin
          state_next = ROTATED_WRITE;
        end
      end
      ROTATED_WRITE: begin
        if (tap_gnt && word_count == 3'd7) begin
          state_next = FINISH;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      in_rotate_read <= 1'b0;
      in_rotate_write <= 1'b0;
      in_seed <= 1'b0;
      in_epoch <= 1'b0;
      in_solved_write <= 1'b0;
      in_tap_rotate <= 1'b0;
      in_rotated_write <= 1'b0;
      chunk_base <= '0;
      read_count <= '0;
      result_count <= '0;
      write_count <= '0;
      seed_request <= '0;
      seed_count <= '0;
      word_count <= '0;
      word_select <= 8'd1;
    end else begin
      state <= state_next;
      in_rotate_read <= state_next == ROTATE_READ;
      in_rotate_write <= state_next == ROTATE_WRITE;
      in_seed <= state_next == SEED;
      in_epoch <= state_next == EPOCH;
      in_solved_write <= state_next == SOLVED_WRITE;
      in_tap_rotate <= state_next == TAP_ROTATE;
      in_rotated_write <= state_next == ROTATED_WRITE;

      case (state)
        IDLE: begin
          if (start) begin
            chunk_base <= '0;
            read_count <= '0;
            result_count <= '0;
            seed_request <= '0;
            seed_count <= '0;
            word_count <= '0;
            word_select <= 8'd1;
          end
        end

        ROTATE_READ: begin
          if (burst_req && burst_gnt) begin
            read_count <= read_count + 5'd1;
          end
          if (sample_write) begin
            result_count <= result_count + 5'd1;
          end
          if (result_count == 5'd16) begin
            write_count <= '0;
          end
        end

        ROTATE_WRITE: begin
          if (burst_gnt) begin
            write_count <= write_count + 5'd1;
          end
          if (chunk_written) begin
            read_count <= '0;
            result_count <= '0;
            if (chunk_rest > 7'd16) begin
              chunk_base <= chunk_base + 6'd16;
            end
          end
        end

        SEED: begin
          if (tap_req && tap_gnt) begin
            seed_request <= seed_request + 4'd1;
          end
          if (seed_write) begin
            seed_count <= seed_count + 4'd1;
          end
        end

        SOLVED_WRITE, ROTATED_WRITE: begin
          if (tap_gnt) begin
            word_count <= word_count + 3'd1;
            word_select <= {word_select[6:0], word_select[7]};
          end
        end

        default: begin
        end
      endcase
    end
  end

  // PREFETCH CONTROL

  logic fetch_enable;

  assign fetch_enable = in_seed || in_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_sample <= '0;
      fetch_epochs <= '0;
      fetch_second <= 1'b0;
      staged <= 1'b0;
    end else if (accept) begin
      fetch_state <= FETCH_IDLE;
      fetch_sample <= '0;
      fetch_epochs <= epochs;
      fetch_second <= 1'b0;
      staged <= 1'b0;
    end else begin
      if (period_start && next_filter) begin
        staged <= 1'b0;
      end

      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_enable && !staged && fetch_epochs != 5'd0) begin
            fetch_state <= FETCH_SAMPLE;
          end
        end

        FETCH_SAMPLE: begin
          if (burst_gnt) begin
            fetch_state <= FETCH_TARGET;
          end
        end

        FETCH_TARGET: begin
          if (burst_gnt) begin
            fetch_state <= FETCH_WAIT;
            if (fetch_sample == 6'(job_length - 7'd1)) begin
              fetch_sample <= '0;
              fetch_epochs <= fetch_epochs - 5'd1;
            end else begin
              fetch_sample <= fetch_sample + 6'd1;
            end
          end
        end

        default: begin
        end
      endcase

      if (fetch_enable && burst_rvalid) begin
        fetch_second <= !fetch_second;
        if (fetch_second) begin
          staged <= 1'b1;
          fetch_state <= FETCH_IDLE;
        end
      end
    end
  end

  // The staged pair has two clock gates, one for each word of the fetch.

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_sample <= '0;
    end else if (!accept && fetch_enable && burst_rvalid && !fetch_second) begin
      staged_sample <= burst_rdata;
    end
  end

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_target <= '0;
    end else if (!accept && fetch_enable && burst_rvalid && fetch_second) begin
      staged_target <= burst_rdata;
    end
  end

  // STORE PORTS

  always_comb begin
    burst_req = 1'b0;
    burst_we = 1'b0;
    burst_addr = '0;
    burst_wdata = line[15];
    if (in_rotate_read) begin
      burst_req = read_count != 5'd16;
      burst_addr = {1'b0, job_window, chunk_base + {2'b00, read_count[3:0]}};
    end else if (in_rotate_write) begin
      burst_req = 1'b1;
      burst_we = 1'b1;
      burst_addr = {1'b0, job_window, chunk_base + {1'b0, write_count}};
    end else begin
      burst_req = fetch_state == FETCH_SAMPLE || fetch_state == FETCH_TARGET;
      burst_addr = fetch_state == FETCH_TARGET ? {1'b1, job_bank, fetch_sample} : {1'b0, job_window, fetch_sample};
    end
  end

  always_comb begin
    tap_req = 1'b0;
    tap_we = 1'b0;
    tap_addr = {1'b0, job_seed_set, seed_request[2:0]};
    tap_wdata = tap_word;
    if (in_seed) begin
      tap_req = job_seed_valid && seed_request != 4'd8;
    end else if (in_solved_write || in_rotated_write) begin
      tap_req = 1'b1;
      tap_we = 1'b1;
      tap_addr = {in_rotated_write, job_out_set, word_count};
    end
  end

  // ASSERTIONS

  logic in_reset;

  assign in_reset = !rst_n;

  // Update latency: operands issued to the array in cycle c (mac_issue)
  // write their taps at the end of cycle c+4, five edges later, so F(t+2)
  // choosing the same group PASS >= 6 cycles after U(t) reads the new value.
  update_latency: assert property (@(posedge clk) disable iff (in_reset)
    !$past(update_issue, 5) || (weight_write && result_mode == MODE_UPDATE && result_group == $past(slot_group, 5)));

  update_origin: assert property (@(posedge clk) disable iff (in_reset)
    !(weight_write && result_mode == MODE_UPDATE) || $past(update_issue, 5));

  // The operand select, the tap fetch and the tap word select read one-hot
  // copies, which follow their counts and the pipeline.
  slot_select_onehot: assert property (@(posedge clk) disable iff (in_reset)
    slot_select == PASS'(1) << slot_group);

  pipe_select_onehot: assert property (@(posedge clk) disable iff (in_reset)
    pipe_select == PASS'(1) << pipe_group[2]);

  word_select_onehot: assert property (@(posedge clk) disable iff (in_reset)
    word_select == 8'(1) << word_count);

  // A filter pass never reads a tap group whose update is still in flight.
  filter_after_update: assert property (@(posedge clk) disable iff (in_reset)
    !filter_issue || !((pipe_valid[0] && pipe_mode[0] == MODE_UPDATE && pipe_group[0] == slot_group)
                    || (pipe_valid[1] && pipe_mode[1] == MODE_UPDATE && pipe_group[1] == slot_group)
                    || (pipe_valid[2] && pipe_mode[2] == MODE_UPDATE && pipe_group[2] == slot_group)
                    || (pipe_valid[3] && pipe_mode[3] == MODE_UPDATE && pipe_group[3] == slot_group)
                    || (result_valid && result_mode == MODE_UPDATE && result_group == slot_group)));

  // STAGING CLOCK
  // The job, the staged sample and target, the seed word and the error
  // registers share one clock gate, which opens on any of their loads.
  peq_clock_gate u_staging_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (accept | (period_start & next_filter) | (fetch_enable & burst_rvalid) | seed_write
                  | mac_sum_valid | output_valid | (period_active & !slot_update & group_last)),
    .scan_en     (scan_en),
    .gated_clock (staging_clock)
  );

endmodule
