// Burst capture: writes burst words to their window and takes each window's phasor.
module peq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        open_valid,
  input  logic        open_window,
  input  logic [5:0]  open_ref_index,

  input  logic        word_valid,
  input  logic        word_window,
  input  logic [5:0]  word_index,
  input  logic [31:0] word_data,

  output logic        burst_req,
  output logic [7:0]  burst_addr,
  output logic [31:0] burst_wdata,
  input  logic        burst_gnt,

  output logic [1:0]  phasor_valid,
  output logic [31:0] phasor0,
  output logic [31:0] phasor1,
  output logic [15:0] phase0,
  output logic [15:0] phase1
);

  // BURST WRITES

  // Capture has the top priority at the burst store, so every word is written
  // in the cycle it arrives and no queue is needed.
  assign burst_req = word_valid;
  assign burst_addr = {1'b0, word_window, word_index};
  assign burst_wdata = word_data;

  // REFERENCE SAMPLES

  // Word 0 arrives with open_valid, so its reference index is taken straight
  // from the decoder in that cycle.
  logic [5:0]  ref_index [2];
  logic [5:0]  word_ref_index;
  logic        reference_word;
  logic [1:0]  pending;
  logic [31:0] pending_sample [2];

  assign word_ref_index = open_valid && open_window == word_window ? open_ref_index : ref_index[word_window];
  assign reference_word = word_valid && word_index == word_ref_index;

  // CORDIC

  logic        cordic_start;
  logic        cordic_window;
  logic [31:0] cordic_sample;
  logic        cordic_busy;
  logic        cordic_done;
  logic [15:0] cordic_phase;
  logic [31:0] cordic_phasor;
  logic        running_window;
  logic        running_valid;
  logic        result_write;

  assign cordic_start = !cordic_busy && pending != 2'b00;
  assign cordic_window = !pending[0];
  assign cordic_sample = pending_sample[cordic_window];

  peq_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start  (cordic_start),
    .sample (cordic_sample),
    .busy   (cordic_busy),
    .done   (cordic_done),
    .phase  (cordic_phase),
    .phasor (cordic_phasor)
  );

  // WINDOW STATE

  assign result_write = cordic_done && running_valid && !(open_valid && open_window == running_window);

  // A pulse that opens on a window drops that window's queued or running
  // reference, so a late result never marks the new pulse's phasor valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_index[0] <= '0;
      ref_index[1] <= '0;
      pending <= '0;
      running_window <= 1'b0;
      running_valid <= 1'b0;
      phasor_valid <= '0;
    end else begin
      for (int window = 0; window < 2; window++) begin
        if (cordic_start && cordic_window == 1'(window)) begin
          pending[window] <= 1'b0;
        end
        if (open_valid && open_window == 1'(window)) begin
          ref_index[window] <= open_ref_index;
          pending[window] <= 1'b0;
          phasor_valid[window] <= 1'b0;
        end
        if (reference_word && word_window == 1'(window)) begin
          pending[window] <= 1'b1;
        end
      end

      if (cordic_start) begin
        running_window <= cordic_window;
        running_valid <= !(open_valid && open_window == cordic_window);
      end else if (open_valid && open_window == running_window) begin
        running_valid <= 1'b0;
      end

      if (result_write) begin
        phasor_valid[running_window] <= 1'b1;
      end
    end
  end

  // WINDOW REGISTERS
  // The reference samples and results of both windows share one clock gate,
  // which opens on a reference word or a result.
  logic window_clock;

  peq_clock_gate u_window_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (reference_word | result_write),
    .scan_en     (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_sample[0] <= '0;
      pending_sample[1] <= '0;
      phasor0 <= '0;
      phasor1 <= '0;
      phase0 <= '0;
      phase1 <= '0;
    end else begin
      if (reference_word) begin
        pending_sample[word_window] <= word_data;
      end
      if (result_write) begin
        if (running_window) begin
          phasor1 <= cordic_phasor;
          phase1 <= cordic_phase;
        end else begin
          phasor0 <= cordic_phasor;
          phase0 <= cordic_phase;
        end
      end
    end
  end

  // ASSERTIONS

  logic in_reset;

  assign in_reset = !rst_n;

  write_granted: assert property (@(posedge clk) disable iff (in_reset)
    !burst_req || burst_gnt);

endmodule
