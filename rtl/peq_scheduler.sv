// Pulse records, buffer owners, seed choice and the job order on the MAC array.
module peq_scheduler (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // DECODER
  input  logic        open_valid,
  input  logic        open_window,
  input  logic [7:0]  open_pulse,
  input  logic        burst_close_valid,
  input  logic        burst_close_cut,
  input  logic [6:0]  burst_close_length,
  input  logic        burst_close_long,

  // SETTINGS
  input  logic [4:0]  epochs,
  input  logic [3:0]  mu_shift,
  input  logic [5:0]  ref_index,
  input  logic        target_bank,
  input  logic [1:0]  target_valid,

  // LINE BUFFER
  input  logic        line_done_valid,
  input  logic        line_done_line,
  input  logic [11:0] line_done_count,
  input  logic        line_done_cut,

  // CAPTURE
  input  logic [1:0]  phasor_valid,
  input  logic [31:0] phasor0,
  input  logic [31:0] phasor1,
  input  logic [15:0] phase0,
  input  logic [15:0] phase1,

  // SOLVER
  output logic        solve_start,
  output logic        solve_window,
  output logic [6:0]  solve_length,
  output logic        solve_bank,
  output logic [4:0]  solve_epochs,
  output logic [3:0]  solve_mu_shift,
  output logic [31:0] solve_phasor,
  output logic        solve_seed_valid,
  output logic [1:0]  solve_seed_set,
  output logic [1:0]  solve_out_set,
  input  logic        solve_done,

  // EQUALIZER
  output logic        equalize_start,
  output logic        equalize_line,
  output logic [11:0] equalize_gates,
  output logic [1:0]  equalize_tap_set,
  input  logic        equalize_done,

  // LINE DESCRIPTOR
  output logic        line_start,
  output logic [7:0]  line_pulse,
  output logic [11:0] line_flags,
  output logic [11:0] line_gate_count,
  output logic [15:0] line_phase,
  output logic [6:0]  line_burst_length,

  // STATUS
  output logic        pulse_lost,
  output logic [1:0]  window_owned,
  output logic [1:0]  line_owned,
  output logic [1:0]  bank_in_use,
  output logic [3:0]  seed_valid,
  output logic [1:0]  last_solved
);

  localparam int SOLVE0 = 0;
  localparam int SOLVE1 = 1;
  localparam int EQUALIZE0 = 2;
  localparam int EQUALIZE1 = 3;

  // PULSE RECORDS
  logic [7:0]  record_pulse [2];
  logic [4:0]  record_epochs [2];
  logic [3:0]  record_mu_shift [2];
  logic [5:0]  record_ref_index [2];
  logic        record_bank [2];
  logic [6:0]  record_length [2];
  logic        record_burst_long [2];
  logic [15:0] record_phase [2];
  logic        record_seed_impulse [2];
  logic        record_target_invalid [2];
  logic [11:0] record_gate_count [2];
  logic        record_line_cut [2];

  logic [1:0]  burst_usable;       // burst closed with its reference sample, solve not queued
  logic [1:0]  solved;             // solve ended, equalize not queued
  logic [1:0]  line_closed;
  logic        newest;             // parity of the newest pulse

  logic        close_usable;
  logic        close_lost;
  logic        line_taken;

  // JOB ORDER
  logic [3:0]  queued;
  logic [3:0]  arriving;
  logic [3:0]  grant;
  logic        older;              // parity of the older pulse
  logic        solve_waiting;
  logic        busy;
  logic        job;                // parity of the running job

  // BURST CLOSE
  assign close_usable = burst_close_valid & ~burst_close_cut
                        & (burst_close_length > {1'b0, record_ref_index[newest]});
  assign close_lost = burst_close_valid & ~close_usable;
  assign line_taken = line_done_valid & line_owned[line_done_line] & ~line_closed[line_done_line];

  // READY JOBS
  assign arriving[SOLVE0] = burst_usable[0] & phasor_valid[0];
  assign arriving[SOLVE1] = burst_usable[1] & phasor_valid[1];
  assign arriving[EQUALIZE0] = solved[0] & line_closed[0];
  assign arriving[EQUALIZE1] = solved[1] & line_closed[1];

  // JOB SELECTION
  // The record of a running job still owns its line and blocks the pulse after next, so at most one
  // other job can wait behind it. Jobs that wait together became ready in the same cycle, and a
  // fixed priority (solve first, then the older pulse) gives the ready order.
  assign older = ~newest;
  assign solve_waiting = queued[SOLVE0] | queued[SOLVE1];
  assign grant[SOLVE0] = ~busy & queued[SOLVE0] & (~older | ~queued[SOLVE1]);
  assign grant[SOLVE1] = ~busy & queued[SOLVE1] & (older | ~queued[SOLVE0]);
  assign grant[EQUALIZE0] = ~busy & ~solve_waiting & queued[EQUALIZE0] & (~older | ~queued[EQUALIZE1]);
  assign grant[EQUALIZE1] = ~busy & ~solve_waiting & queued[EQUALIZE1] & (older | ~queued[EQUALIZE0]);

  // JOB START AND END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 4'b0000;
      busy <= 1'b0;
      job <= 1'b0;
      solve_start <= 1'b0;
      equalize_start <= 1'b0;
    end else begin
      single_waiting_job: assert (!busy || (queued & (queued - 4'd1)) == 4'd0);
      queued <= (queued | arriving) & ~grant;
      solve_start <= grant[SOLVE0] | grant[SOLVE1];
      equalize_start <= grant[EQUALIZE0] | grant[EQUALIZE1];
      if (|grant) begin
        busy <= 1'b1;
        job <= grant[SOLVE1] | grant[EQUALIZE1];
      end else if (solve_done | equalize_done) begin
        busy <= 1'b0;
      end
    end
  end

  // OWNERS AND RECORD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_owned <= 2'b00;
      line_owned <= 2'b00;
      burst_usable <= 2'b00;
      solved <= 2'b00;
      line_closed <= 2'b00;
      newest <= 1'b1;
      pulse_lost <= 1'b0;
      seed_valid <= 4'b0000;
      last_solved <= 2'b00;
    end else begin
      pulse_lost <= close_lost;
      burst_usable <= burst_usable & ~arriving[SOLVE1:SOLVE0];
      solved <= solved & ~arriving[EQUALIZE1:EQUALIZE0];

      if (open_valid) begin
        newest <= open_window;
        window_owned[open_window] <= 1'b1;
        line_owned[open_window] <= 1'b1;
      end

      if (close_usable) begin
        burst_usable[newest] <= 1'b1;
      end

      if (close_lost) begin
        window_owned[newest] <= 1'b0;
        line_owned[newest] <= 1'b0;
      end

      if (line_taken) begin
        line_closed[line_done_line] <= 1'b1;
      end

      if (solve_done) begin
        solved[job] <= 1'b1;
        window_owned[job] <= 1'b0;
        seed_valid[solve_out_set] <= 1'b1;
        last_solved <= solve_out_set;
      end

      if (equalize_done) begin
        line_owned[job] <= 1'b0;
        line_closed[job] <= 1'b0;
      end
    end
  end

  // RECORDED VALUES
  // The records sit behind one clock gate that opens on any of the four
  // events that load a part of them.
  logic record_clock;

  peq_clock_gate u_record_gate (
    .clock       (clk),
    .reset_n     (1'b1),
    .enable      (open_valid | burst_close_valid | line_taken | grant[SOLVE0] | grant[SOLVE1]),
    .scan_en     (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (open_valid) begin
      record_pulse[open_window] <= open_pulse;
      record_epochs[open_window] <= epochs;
      record_mu_shift[open_window] <= mu_shift;
      record_ref_index[open_window] <= ref_index;
      record_bank[open_window] <= target_bank;
    end

    if (burst_close_valid) begin
      record_length[newest] <= burst_close_length;
      record_burst_long[newest] <= burst_close_long;
    end

    if (line_taken) begin
      record_gate_count[line_done_line] <= line_done_count;
      record_line_cut[line_done_line] <= line_done_cut;
    end

    if (grant[SOLVE0] | grant[SOLVE1]) begin
      record_phase[grant[SOLVE1]] <= grant[SOLVE1] ? phase1 : phase0;
      record_seed_impulse[grant[SOLVE1]] <= ~(|seed_valid);
      record_target_invalid[grant[SOLVE1]] <= ~target_valid[record_bank[grant[SOLVE1]]];
    end
  end

  // SOLVE JOB
  assign solve_window = job;
  assign solve_length = record_length[job];
  assign solve_bank = record_bank[job];
  assign solve_epochs = record_target_invalid[job] ? 5'd0 : record_epochs[job];
  assign solve_mu_shift = record_mu_shift[job];
  assign solve_phasor = job ? phasor1 : phasor0;
  assign solve_seed_valid = ~record_seed_impulse[job];
  assign solve_seed_set = last_solved;
  assign solve_out_set = record_pulse[job][1:0];

  // EQUALIZE JOB AND LINE DESCRIPTOR
  assign equalize_line = job;
  assign equalize_gates = record_gate_count[job];
  assign equalize_tap_set = record_pulse[job][1:0];

  assign line_start = equalize_start;
  assign line_pulse = record_pulse[job];
  assign line_flags = {6'd0,
                       record_line_cut[job],
                       1'b0,
                       record_target_invalid[job],
                       record_burst_long[job],
                       1'b0,
                       record_seed_impulse[job]};
  assign line_gate_count = record_gate_count[job];
  assign line_phase = record_phase[job];
  assign line_burst_length = record_length[job];

  // STATUS
  assign bank_in_use[0] = (window_owned[0] & ~record_bank[0]) | (window_owned[1] & ~record_bank[1]);
  assign bank_in_use[1] = (window_owned[0] & record_bank[0]) | (window_owned[1] & record_bank[1]);

endmodule
