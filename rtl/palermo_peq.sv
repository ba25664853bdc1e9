// Chirp-and-droop equalizer for one magnetron receiver channel.
module palermo_peq #(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic [33:0] smp_data,
  input  logic        clk_mom,
  input  logic        rst_mom_n,
  output logic        gate_valid,
  input  logic        gate_ready,
  output logic [35:0] gate_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic smp_clock;
  logic mom_clock;
  logic core_reset_n;
  logic smp_reset_n;
  logic mom_reset_n;

  peq_clock_mux u_core_clock_mux (
    .functional_clock (clk_core),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (core_clock)
  );

  peq_clock_mux u_smp_clock_mux (
    .functional_clock (clk_smp),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (smp_clock)
  );

  peq_clock_mux u_mom_clock_mux (
    .functional_clock (clk_mom),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (mom_clock)
  );

  peq_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  peq_reset_sync u_smp_reset_sync (
    .clock       (smp_clock),
    .reset_n_in  (rst_smp_n),
    .scan_mode   (scan_mode),
    .reset_n_out (smp_reset_n)
  );

  peq_reset_sync u_mom_reset_sync (
    .clock       (mom_clock),
    .reset_n_in  (rst_mom_n),
    .scan_mode   (scan_mode),
    .reset_n_out (mom_reset_n)
  );

  // SCAN
  // The flow stitches the chains into scan_in and scan_out after synthesis.
  assign scan_out = 8'h00;

  // SAMPLE PORT AND FIFO
  logic        sample_write;
  logic [34:0] sample_write_data;
  logic        sample_full;
  logic        sample_core_reset;
  logic        sample_read;
  logic        sample_empty;
  logic [34:0] sample_read_data;
  logic        sample_smp_reset;

  peq_sample_port u_sample_port (
    .clk            (smp_clock),
    .rst_n          (smp_reset_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .fifo_write     (sample_write),
    .fifo_data      (sample_write_data),
    .fifo_full      (sample_full),
    .fifo_far_reset (sample_core_reset)
  );

  peq_async_fifo #(
    .WIDTH (35),
    .DEPTH (8)
  ) u_sample_fifo (
    .write_clock        (smp_clock),
    .write_reset_n      (smp_reset_n),
    .scan_en            (scan_en),
    .write              (sample_write),
    .write_data         (sample_write_data),
    .full               (sample_full),
    .read_side_reset    (sample_core_reset),
    .read_side_request  (),
    .write_side_pending (),
    .written            (),
    .taken              (),
    .inspect_index      (3'd0),
    .inspect_data       (),
    .read_clock         (core_clock),
    .read_reset_n       (core_reset_n),
    .read               (sample_read),
    .empty              (sample_empty),
    .read_data          (sample_read_data),
    .read_taken         (1'b0),
    .write_side_reset   (sample_smp_reset)
  );

  // STREAM DECODER
  logic [1:0]  window_owned;
  logic [1:0]  line_owned;
  logic [11:0] gates;
  logic [5:0]  ref_index;
  logic        open_valid;
  logic        open_window;
  logic [7:0]  open_pulse;
  logic [5:0]  open_ref_index;
  logic        word_valid;
  logic        word_window;
  logic [5:0]  word_index;
  logic [31:0] word_data;
  logic        burst_close_valid;
  logic        burst_close_cut;
  logic [6:0]  burst_close_length;
  logic        burst_close_long;
  logic        echo_valid;
  logic        echo_line;
  logic [10:0] echo_gate;
  logic        close_valid;
  logic        close_line;
  logic [11:0] close_count;
  logic        close_cut;
  logic        config_valid;
  logic        pulse_dropped;
  logic        dropped_word;
  logic        resync_word;

  peq_stream_decoder u_stream_decoder (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fifo_empty         (sample_empty),
    .fifo_data          (sample_read_data),
    .fifo_read          (sample_read),
    .smp_side_reset     (sample_smp_reset),
    .window_owned       (window_owned),
    .line_owned         (line_owned),
    .gates              (gates),
    .ref_index          (ref_index),
    .open_valid         (open_valid),
    .open_window        (open_window),
    .open_pulse         (open_pulse),
    .open_ref_index     (open_ref_index),
    .word_valid         (word_valid),
    .word_window        (word_window),
    .word_index         (word_index),
    .word_data          (word_data),
    .burst_close_valid  (burst_close_valid),
    .burst_close_cut    (burst_close_cut),
    .burst_close_length (burst_close_length),
    .burst_close_long   (burst_close_long),
    .echo_valid         (echo_valid),
    .echo_line          (echo_line),
    .echo_gate          (echo_gate),
    .close_valid        (close_valid),
    .close_line         (close_line),
    .close_count        (close_count),
    .close_cut          (close_cut),
    .config_valid       (config_valid),
    .pulse_dropped      (pulse_dropped),
    .dropped_word       (dropped_word),
    .resync_word        (resync_word)
  );

  // CONFIGURATION REGISTERS
  logic        pulse_lost;
  logic        gate_clipped;
  logic [1:0]  bank_in_use;
  logic [3:0]  seed_valid;
  logic [1:0]  last_solved;
  logic [4:0]  epochs;
  logic [3:0]  mu_shift;
  logic        target_bank;
  logic [1:0]  target_valid;
  logic        target_req;
  logic [7:0]  target_addr;
  logic [31:0] target_wdata;
  logic        target_gnt;
  logic        config_refused;
  logic        reply_valid;
  logic [7:0]  reply_address;
  logic [15:0] reply_data;

  peq_config_regs #(
    .LANES (LANES)
  ) u_config_regs (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_op      (word_data[31:30]),
    .config_address (word_data[23:16]),
    .config_data    (word_data[15:0]),
    .open_valid     (open_valid),
    .pulse_dropped  (pulse_dropped),
    .pulse_lost     (pulse_lost),
    .gate_clipped   (gate_clipped),
    .window_owned   (window_owned),
    .line_owned     (line_owned),
    .bank_in_use    (bank_in_use),
    .seed_valid     (seed_valid),
    .last_solved    (last_solved),
    .epochs         (epochs),
    .mu_shift       (mu_shift),
    .ref_index      (ref_index),
    .target_bank    (target_bank),
    .gates          (gates),
    .target_valid   (target_valid),
    .target_req     (target_req),
    .target_addr    (target_addr),
    .target_wdata   (target_wdata),
    .target_gnt     (target_gnt),
    .config_refused (config_refused),
    .reply_valid    (reply_valid),
    .reply_address  (reply_address),
    .reply_data     (reply_data)
  );

  // CAPTURE
  logic        capture_req;
  logic [7:0]  capture_addr;
  logic [31:0] capture_wdata;
  logic        capture_gnt;
  logic [1:0]  phasor_valid;
  logic [31:0] phasor0;
  logic [31:0] phasor1;
  logic [15:0] phase0;
  logic [15:0] phase1;

  peq_capture u_capture (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .open_valid     (open_valid),
    .open_window    (open_window),
    .open_ref_index (open_ref_index),
    .word_valid     (word_valid),
    .word_window    (word_window),
    .word_index     (word_index),
    .word_data      (word_data),
    .burst_req      (capture_req),
    .burst_addr     (capture_addr),
    .burst_wdata    (capture_wdata),
    .burst_gnt      (capture_gnt),
    .phasor_valid   (phasor_valid),
    .phasor0        (phasor0),
    .phasor1        (phasor1),
    .phase0         (phase0),
    .phase1         (phase1)
  );

  // SCHEDULER
  logic        line_done_valid;
  logic        line_done_line;
  logic [11:0] line_done_count;
  logic        line_done_cut;
  logic        solve_start;
  logic        solve_window;
  logic [6:0]  solve_length;
  logic        solve_bank;
  logic [4:0]  solve_epochs;
  logic [3:0]  solve_mu_shift;
  logic [31:0] solve_phasor;
  logic        solve_seed_valid;
  logic [1:0]  solve_seed_set;
  logic [1:0]  solve_out_set;
  logic        solve_done;
  logic        equalize_start;
  logic        equalize_line;
  logic [11:0] equalize_gates;
  logic [1:0]  equalize_tap_set;
  logic        equalize_done;
  logic        line_start;
  logic [7:0]  line_pulse;
  logic [11:0] line_flags;
  logic [11:0] line_gate_count;
  logic [15:0] line_phase;
  logic [6:0]  line_burst_length;

  peq_scheduler u_scheduler (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .open_valid         (open_valid),
    .open_window        (open_window),
    .open_pulse         (open_pulse),
    .burst_close_valid  (burst_close_valid),
    .burst_close_cut    (burst_close_cut),
    .burst_close_length (burst_close_length),
    .burst_close_long   (burst_close_long),
    .epochs             (epochs),
    .mu_shift           (mu_shift),
    .ref_index          (ref_index),
    .target_bank        (target_bank),
    .target_valid       (target_valid),
    .line_done_valid    (line_done_valid),
    .line_done_line     (line_done_line),
    .line_done_count    (line_done_count),
    .line_done_cut      (line_done_cut),
    .phasor_valid       (phasor_valid),
    .phasor0            (phasor0),
    .phasor1            (phasor1),
    .phase0             (phase0),
    .phase1             (phase1),
    .solve_start        (solve_start),
    .solve_window       (solve_window),
    .solve_length       (solve_length),
    .solve_bank         (solve_bank),
    .solve_epochs       (solve_epochs),
    .solve_mu_shift     (solve_mu_shift),
    .solve_phasor       (solve_phasor),
    .solve_seed_valid   (solve_seed_valid),
    .solve_seed_set     (solve_seed_set),
    .solve_out_set      (solve_out_set),
    .solve_done         (solve_done),
    .equalize_start     (equalize_start),
    .equalize_line      (equalize_line),
    .equalize_gates     (equalize_gates),
    .equalize_tap_set   (equalize_tap_set),
    .equalize_done      (equalize_done),
    .line_start         (line_start),
    .line_pulse         (line_pulse),
    .line_flags         (line_flags),
    .line_gate_count    (line_gate_count),
    .line_phase         (line_phase),
    .line_burst_length  (line_burst_length),
    .pulse_lost         (pulse_lost),
    .window_owned       (window_owned),
    .line_owned         (line_owned),
    .bank_in_use        (bank_in_use),
    .seed_valid         (seed_valid),
    .last_solved        (last_solved)
  );

  // MAC ARRAY
  logic                 solver_mac_issue;
  logic                 solver_mac_first;
  logic                 solver_mac_last;
  logic                 solver_mac_conjugate;
  logic [LANES*32-1:0]  solver_mac_operand_a;
  logic [LANES*32-1:0]  solver_mac_operand_b;
  logic                 equalizer_mac_issue;
  logic                 equalizer_mac_first;
  logic                 equalizer_mac_last;
  logic [LANES*32-1:0]  equalizer_mac_operand_a;
  logic [LANES*32-1:0]  equalizer_mac_operand_b;
  logic [LANES*66-1:0]  mac_product;
  logic [75:0]          mac_sum;
  logic                 solver_sum_valid;
  logic                 equalizer_sum_valid;

  peq_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .solver_issue        (solver_mac_issue),
    .solver_first        (solver_mac_first),
    .solver_last         (solver_mac_last),
    .solver_conjugate    (solver_mac_conjugate),
    .solver_operand_a    (solver_mac_operand_a),
    .solver_operand_b    (solver_mac_operand_b),
    .equalizer_issue     (equalizer_mac_issue),
    .equalizer_first     (equalizer_mac_first),
    .equalizer_last      (equalizer_mac_last),
    .equalizer_operand_a (equalizer_mac_operand_a),
    .equalizer_operand_b (equalizer_mac_operand_b),
    .product             (mac_product),
    .sum                 (mac_sum),
    .solver_sum_valid    (solver_sum_valid),
    .equalizer_sum_valid (equalizer_sum_valid)
  );

  // LMS SOLVER
  logic        solver_burst_req;
  logic        solver_burst_we;
  logic [7:0]  solver_burst_addr;
  logic [31:0] solver_burst_wdata;
  logic        solver_burst_gnt;
  logic        solver_burst_rvalid;
  logic [31:0] solver_burst_rdata;
  logic        solver_tap_req;
  logic        solver_tap_we;
  logic [5:0]  solver_tap_addr;
  logic [63:0] solver_tap_wdata;
  logic        solver_tap_gnt;
  logic        solver_tap_rvalid;
  logic [63:0] solver_tap_rdata;

  peq_lms_solver #(
    .LANES (LANES)
  ) u_lms_solver (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (solve_start),
    .window        (solve_window),
    .length        (solve_length),
    .bank          (solve_bank),
    .epochs        (solve_epochs),
    .mu_shift      (solve_mu_shift),
    .phasor        (solve_phasor),
    .seed_valid    (solve_seed_valid),
    .seed_set      (solve_seed_set),
    .out_set       (solve_out_set),
    .done          (solve_done),
    .burst_req     (solver_burst_req),
    .burst_we      (solver_burst_we),
    .burst_addr    (solver_burst_addr),
    .burst_wdata   (solver_burst_wdata),
    .burst_gnt     (solver_burst_gnt),
    .burst_rvalid  (solver_burst_rvalid),
    .burst_rdata   (solver_burst_rdata),
    .tap_req       (solver_tap_req),
    .tap_we        (solver_tap_we),
    .tap_addr      (solver_tap_addr),
    .tap_wdata     (solver_tap_wdata),
    .tap_gnt       (solver_tap_gnt),
    .tap_rvalid    (solver_tap_rvalid),
    .tap_rdata     (solver_tap_rdata),
    .mac_issue     (solver_mac_issue),
    .mac_first     (solver_mac_first),
    .mac_last      (solver_mac_last),
    .mac_conjugate (solver_mac_conjugate),
    .mac_operand_a (solver_mac_operand_a),
    .mac_operand_b (solver_mac_operand_b),
    .mac_product   (mac_product),
    .mac_sum       (mac_sum),
    .mac_sum_valid (solver_sum_valid)
  );

  // EQUALIZER
  logic        equalizer_line_req;
  logic [10:0] equalizer_line_addr;
  logic        equalizer_line_gnt;
  logic        equalizer_line_rvalid;
  logic [63:0] equalizer_line_rdata;
  logic        equalizer_tap_req;
  logic [5:0]  equalizer_tap_addr;
  logic        equalizer_tap_gnt;
  logic        equalizer_tap_rvalid;
  logic [63:0] equalizer_tap_rdata;
  logic        equalized_valid;
  logic [31:0] equalized_data;
  logic        equalized_ready;

  peq_equalizer #(
    .LANES (LANES)
  ) u_equalizer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (equalize_start),
    .line          (equalize_line),
    .gates         (equalize_gates),
    .tap_set       (equalize_tap_set),
    .done          (equalize_done),
    .line_req      (equalizer_line_req),
    .line_addr     (equalizer_line_addr),
    .line_gnt      (equalizer_line_gnt),
    .line_rvalid   (equalizer_line_rvalid),
    .line_rdata    (equalizer_line_rdata),
    .tap_req       (equalizer_tap_req),
    .tap_addr      (equalizer_tap_addr),
    .tap_gnt       (equalizer_tap_gnt),
    .tap_rvalid    (equalizer_tap_rvalid),
    .tap_rdata     (equalizer_tap_rdata),
    .gate_valid    (equalized_valid),
    .gate_data     (equalized_data),
    .gate_ready    (equalized_ready),
    .gate_clipped  (gate_clipped),
    .mac_issue     (equalizer_mac_issue),
    .mac_first     (equalizer_mac_first),
    .mac_last      (equalizer_mac_last),
    .mac_operand_a (equalizer_mac_operand_a),
    .mac_operand_b (equalizer_mac_operand_b),
    .mac_sum       (mac_sum),
    .mac_sum_valid (equalizer_sum_valid)
  );

  // BURST RAM
  logic        burst_ram_enable;
  logic        burst_ram_write;
  logic [7:0]  burst_ram_address;
  logic [31:0] burst_ram_write_data;
  logic [31:0] burst_ram_read_data;

  peq_burst_store u_burst_store (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .capture_req    (capture_req),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata),
    .capture_gnt    (capture_gnt),
    .target_req     (target_req),
    .target_addr    (target_addr),
    .target_wdata   (target_wdata),
    .target_gnt     (target_gnt),
    .solver_req     (solver_burst_req),
    .solver_we      (solver_burst_we),
    .solver_addr    (solver_burst_addr),
    .solver_wdata   (solver_burst_wdata),
    .solver_gnt     (solver_burst_gnt),
    .solver_rvalid  (solver_burst_rvalid),
    .solver_rdata   (solver_burst_rdata),
    .ram_enable     (burst_ram_enable),
    .ram_write      (burst_ram_write),
    .ram_address    (burst_ram_address),
    .ram_write_data (burst_ram_write_data),
    .ram_read_data  (burst_ram_read_data)
  );

  peq_sram_256x32 u_burst_ram (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (burst_ram_enable),
    .write      (burst_ram_write),
    .address    (burst_ram_address),
    .write_data (burst_ram_write_data),
    .read_data  (burst_ram_read_data)
  );

  // TAP RAM
  logic        tap_ram_enable;
  logic        tap_ram_write;
  logic [5:0]  tap_ram_address;
  logic [63:0] tap_ram_write_data;
  logic [63:0] tap_ram_read_data;

  peq_tap_store u_tap_store (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .solver_req       (solver_tap_req),
    .solver_we        (solver_tap_we),
    .solver_addr      (solver_tap_addr),
    .solver_wdata     (solver_tap_wdata),
    .solver_gnt       (solver_tap_gnt),
    .solver_rvalid    (solver_tap_rvalid),
    .solver_rdata     (solver_tap_rdata),
    .equalizer_req    (equalizer_tap_req),
    .equalizer_addr   (equalizer_tap_addr),
    .equalizer_gnt    (equalizer_tap_gnt),
    .equalizer_rvalid (equalizer_tap_rvalid),
    .equalizer_rdata  (equalizer_tap_rdata),
    .ram_enable       (tap_ram_enable),
    .ram_write        (tap_ram_write),
    .ram_address      (tap_ram_address),
    .ram_write_data   (tap_ram_write_data),
    .ram_read_data    (tap_ram_read_data)
  );

  peq_sram_64x64 u_tap_ram (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (tap_ram_enable),
    .write      (tap_ram_write),
    .address    (tap_ram_address),
    .write_data (tap_ram_write_data),
    .read_data  (tap_ram_read_data)
  );

  // LINE RAMS
  logic [3:0]  line_ram_enable;
  logic [3:0]  line_ram_write;
  logic [8:0]  line_ram_address [4];
  logic [63:0] line_ram_write_data;
  logic [63:0] line_ram_read_data [4];

  peq_line_buffer u_line_buffer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .echo_valid      (echo_valid),
    .echo_line       (echo_line),
    .echo_gate       (echo_gate),
    .echo_data       (word_data),
    .close_valid     (close_valid),
    .close_line      (close_line),
    .close_count     (close_count),
    .close_cut       (close_cut),
    .line_done_valid (line_done_valid),
    .line_done_line  (line_done_line),
    .line_done_count (line_done_count),
    .line_done_cut   (line_done_cut),
    .line_req        (equalizer_line_req),
    .line_addr       (equalizer_line_addr),
    .line_gnt        (equalizer_line_gnt),
    .line_rvalid     (equalizer_line_rvalid),
    .line_rdata      (equalizer_line_rdata),
    .ram0_enable     (line_ram_enable[0]),
    .ram0_write      (line_ram_write[0]),
    .ram0_address    (line_ram_address[0]),
    .ram1_enable     (line_ram_enable[1]),
    .ram1_write      (line_ram_write[1]),
    .ram1_address    (line_ram_address[1]),
    .ram2_enable     (line_ram_enable[2]),
    .ram2_write      (line_ram_write[2]),
    .ram2_address    (line_ram_address[2]),
    .ram3_enable     (line_ram_enable[3]),
    .ram3_write      (line_ram_write[3]),
    .ram3_address    (line_ram_address[3]),
    .ram_write_data  (line_ram_write_data),
    .ram0_read_data  (line_ram_read_data[0]),
    .ram1_read_data  (line_ram_read_data[1]),
    .ram2_read_data  (line_ram_read_data[2]),
    .ram3_read_data  (line_ram_read_data[3])
  );

  peq_sram_512x64 u_line_ram0 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (line_ram_enable[0]),
    .write      (line_ram_write[0]),
    .address    (line_ram_address[0]),
    .write_data (line_ram_write_data),
    .read_data  (line_ram_read_data[0])
  );

  peq_sram_512x64 u_line_ram1 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (line_ram_enable[1]),
    .write      (line_ram_write[1]),
    .address    (line_ram_address[1]),
    .write_data (line_ram_write_data),
    .read_data  (line_ram_read_data[1])
  );

  peq_sram_512x64 u_line_ram2 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (line_ram_enable[2]),
    .write      (line_ram_write[2]),
    .address    (line_ram_address[2]),
    .write_data (line_ram_write_data),
    .read_data  (line_ram_read_data[2])
  );

  peq_sram_512x64 u_line_ram3 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (line_ram_enable[3]),
    .write      (line_ram_write[3]),
    .address    (line_ram_address[3]),
    .write_data (line_ram_write_data),
    .read_data  (line_ram_read_data[3])
  );

  // OUTPUT FORMATTER AND GATE FIFO
  logic        output_write;
  logic [35:0] output_write_data;
  logic        output_full;
  logic        output_mom_reset;
  logic        output_read;
  logic        output_empty;
  logic [35:0] output_read_data;
  logic        output_core_reset;
  logic        output_mom_request;
  logic        output_exchange;
  logic [4:0]  output_written;
  logic [4:0]  output_taken;
  logic        output_port_taken;
  logic [3:0]  output_inspect_index;
  logic [35:0] output_inspect_data;

  peq_output_formatter u_output_formatter (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .line_start         (line_start),
    .line_pulse         (line_pulse),
    .line_flags         (line_flags),
    .line_gate_count    (line_gate_count),
    .line_phase         (line_phase),
    .line_burst_length  (line_burst_length),
    .gate_valid         (equalized_valid),
    .gate_data          (equalized_data),
    .gate_ready         (equalized_ready),
    .reply_valid        (reply_valid),
    .reply_address      (reply_address),
    .reply_data         (reply_data),
    .pulse_dropped      (pulse_dropped),
    .dropped_word       (dropped_word),
    .resync_word        (resync_word),
    .pulse_lost         (pulse_lost),
    .config_refused     (config_refused),
    .fifo_write         (output_write),
    .fifo_data          (output_write_data),
    .fifo_full          (output_full),
    .mom_side_reset     (output_mom_reset),
    .mom_reset_request  (output_mom_request),
    .own_exchange       (output_exchange),
    .fifo_written       (output_written),
    .fifo_taken         (output_taken),
    .fifo_inspect_index (output_inspect_index),
    .fifo_inspect_data  (output_inspect_data)
  );

  peq_async_fifo #(
    .WIDTH (36),
    .DEPTH (16),
    .TAKEN (1),
    .WORD_GATES (0)
  ) u_gate_fifo (
    .write_clock        (core_clock),
    .write_reset_n      (core_reset_n),
    .scan_en            (scan_en),
    .write              (output_write),
    .write_data         (output_write_data),
    .full               (output_full),
    .read_side_reset    (output_mom_reset),
    .read_side_request  (output_mom_request),
    .write_side_pending (output_exchange),
    .written            (output_written),
    .taken              (output_taken),
    .inspect_index      (output_inspect_index),
    .inspect_data       (output_inspect_data),
    .read_clock         (mom_clock),
    .read_reset_n       (mom_reset_n),
    .read               (output_read),
    .empty              (output_empty),
    .read_data          (output_read_data),
    .read_taken         (output_port_taken),
    .write_side_reset   (output_core_reset)
  );

  peq_gate_port u_gate_port (
    .clk            (mom_clock),
    .rst_n          (mom_reset_n),
    .fifo_empty     (output_empty),
    .fifo_data      (output_read_data),
    .fifo_read      (output_read),
    .fifo_far_reset (output_core_reset),
    .gate_valid     (gate_valid),
    .gate_data      (gate_data),
    .gate_ready     (gate_ready),
    .taken          (output_port_taken)
  );

endmodule
