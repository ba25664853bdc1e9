// Power-up from unknown state, minimum-length resets and a first pulse on the gate-level netlist.
`timescale 1ns/10ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real SMP_PERIOD = 25.0;
  localparam real MOM_PERIOD = 10.0;
  localparam real RESET_START = 101.3;
  localparam real CORE_RESET = 200.0;
  localparam real SMP_RESET = 200.0;
  localparam real MOM_RESET = 160.0;
  localparam int  GATES = 16;
  localparam int  BURST_WORDS = 8;
  localparam int  RAMS = 6;
  localparam int  LINE_WORDS = 2 + GATES;
  localparam int  TIMEOUT_CYCLES = 20000;
  localparam int  TRAILING_CYCLES = 2000;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_mom = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        rst_mom_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [33:0] smp_data = 'x;
  logic        gate_valid;
  logic        gate_ready = 1'b1;
  logic [35:0] gate_data;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  palermo_peq dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .clk_mom    (clk_mom),
    .rst_mom_n  (rst_mom_n),
    .gate_valid (gate_valid),
    .gate_ready (gate_ready),
    .gate_data  (gate_data),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The three clocks start at unrelated phases and run through the resets.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    #2.0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #5.0;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #3.0;
    forever #(MOM_PERIOD / 2.0) clk_mom = ~clk_mom;
  end

  // RESETS
  // All three are asserted together from the unknown state and each is
  // released after exactly its minimum length.
  bit released = 1'b0;
  bit mom_in_reset = 1'b0;

  initial begin
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_mom_n = 1'b0;
    mom_in_reset = 1'b1;
    #(MOM_RESET);
    rst_mom_n = 1'b1;
    #(CORE_RESET - MOM_RESET);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    released = 1'b1;
  end

  // GATE PORT CHECKS
  // gate_valid is checked at every clk_mom edge once the reset has been
  // asserted. It must be low during rst_mom_n and for two cycles after, and
  // known from then on. A transferred word must be fully known.
  int unknown_valid = 0;
  int valid_in_reset = 0;
  int unknown_words = 0;
  int checked_edges = 0;
  int edges_after_release = 0;
  int words = 0;
  logic [35:0] received[$];

  always @(posedge clk_mom) begin
    if (mom_in_reset) begin
      checked_edges++;
      if (rst_mom_n === 1'b1) begin
        edges_after_release++;
      end
      if (gate_valid !== 1'b0 && (rst_mom_n === 1'b0 || edges_after_release <= 2)) begin
        valid_in_reset++;
        if (valid_in_reset <= 5) begin
          $display("%t gate_valid is %b during or just after rst_mom_n", $realtime, gate_valid);
        end
      end else if (gate_valid !== 1'b0 && gate_valid !== 1'b1) begin
        unknown_valid++;
        if (unknown_valid <= 5) begin
          $display("%t gate_valid is %b", $realtime, gate_valid);
        end
      end else if (gate_valid === 1'b1 && gate_ready === 1'b1) begin
        words++;
        received.push_back(gate_data);
        if ($isunknown(gate_data)) begin
          unknown_words++;
          if (unknown_words <= 5) begin
            $display("%t gate_data %h is not fully known", $realtime, gate_data);
          end
        end
      end
    end
  end

  // RAM CONTROL CHECKS
  // The kit's RAM model takes an unknown enable as low, so the bench checks
  // the controls itself at every clk_core edge after the release.
  int unknown_ram_controls = 0;
  logic [RAMS-1:0] ram_enable;
  logic [RAMS-1:0] ram_write;
  logic [RAMS-1:0] ram_address;  // reduction XOR, unknown when any bit is

  always @(posedge clk_core) begin
    if (released) begin
      ram_enable = {dut.\u_tap_ram.u_macro .A_MEN, dut.\u_burst_ram.u_macro .A_MEN,
                    dut.\u_line_ram3.u_macro .A_MEN, dut.\u_line_ram2.u_macro .A_MEN,
                    dut.\u_line_ram1.u_macro .A_MEN, dut.\u_line_ram0.u_macro .A_MEN};
      ram_write = {dut.\u_tap_ram.u_macro .A_WEN, dut.\u_burst_ram.u_macro .A_WEN,
                   dut.\u_line_ram3.u_macro .A_WEN, dut.\u_line_ram2.u_macro .A_WEN,
                   dut.\u_line_ram1.u_macro .A_WEN, dut.\u_line_ram0.u_macro .A_WEN};
      ram_address = {^dut.\u_tap_ram.u_macro .A_ADDR, ^dut.\u_burst_ram.u_macro .A_ADDR,
                     ^dut.\u_line_ram3.u_macro .A_ADDR, ^dut.\u_line_ram2.u_macro .A_ADDR,
                     ^dut.\u_line_ram1.u_macro .A_ADDR, ^dut.\u_line_ram0.u_macro .A_ADDR};

      // Bit selects only, because Icarus 13 gets $isunknown of an indexed part select wrong
      for (int ram = 0; ram < RAMS; ram++) begin
        if (ram_enable[ram] !== 1'b0
            && (ram_enable[ram] !== 1'b1
                || (ram_write[ram] !== 1'b0 && ram_write[ram] !== 1'b1)
                || (ram_address[ram] !== 1'b0 && ram_address[ram] !== 1'b1))) begin
          unknown_ram_controls++;
          if (unknown_ram_controls <= 5) begin
            $display("%t RAM %0d has A_MEN %b, A_WEN %b, ^A_ADDR %b", $realtime, ram,
                     ram_enable[ram], ram_write[ram], ram_address[ram]);
          end
        end
      end
    end
  end

  // SAMPLE WORDS
  // smp_data is unknown whenever smp_valid is low.
  task automatic send_word(input logic [1:0] kind, input logic [31:0] payload);
    repeat (3) @(posedge clk_smp);
    #1.0;
    smp_valid = 1'b1;
    smp_data = {kind, payload};
    @(posedge clk_smp);
    #1.0;
    smp_valid = 1'b0;
    smp_data = 'x;
  endtask

  function automatic logic [31:0] config_payload(input logic [1:0] operation, input logic [7:0] address, input logic [15:0] data);
    return {operation, 6'b000000, address, data};
  endfunction

  // STIMULUS
  // Pulse 0 starts from the unit impulse with no valid target, so it runs no
  // epochs. Pulse 1 runs one epoch against a target written in between, from
  // the taps that pulse 0 solved.
  task automatic send_pulse(input int pulse);
    for (int sample = 0; sample < BURST_WORDS; sample++) begin
      send_word(2'b01, {16'(16'h2000 + 16'h0100 * sample + 16'h0010 * pulse), 16'(16'h0800 - 16'h0080 * sample)});
    end
    for (int gate = 0; gate < GATES; gate++) begin
      send_word(2'b10, {16'(16'h1000 + 16'h0040 * gate), 16'(16'hF800 + 16'h0020 * gate + 16'h0100 * pulse)});
    end
  endtask

  task automatic wait_words(input int count);
    fork
      wait (words >= count);
      repeat (TIMEOUT_CYCLES) @(posedge clk_core);
    join_any
    disable fork;
  endtask

  // PACKET CHECKS
  bit failed = 1'b0;
  int lines = 0;
  int replies = 0;
  logic [35:0] word;
  logic [35:0] headers[2];

  task automatic check_packets();
    logic [35:0] header;
    int expected_gates;
    expected_gates = 0;
    for (int index = 0; index < received.size(); index++) begin
      word = received[index];
      if (expected_gates > 0) begin
        if (word[35:32] !== 4'd3) begin
          $display("word %0d has tag %h inside a line", index, word[35:32]);
          failed = 1'b1;
        end
        expected_gates--;
      end else if (word[35:32] === 4'd4) begin
        $display("status reply %h", word);
        if (replies == 0 && word[31:0] !== 32'h0000_5045) begin
          $display("the first reply must carry ID 0x5045 from address 0");
          failed = 1'b1;
        end
        replies++;
      end else if (word[35:32] === 4'd1) begin
        header = word;
        $display("line header %h: pulse %0d, flags %b, gate count %0d", word, word[31:24], word[23:12], word[11:0]);
        if (lines < 2) begin
          headers[lines] = word;
        end
        lines++;
        if (index + 1 < received.size()) begin
          word = received[index + 1];
        end
        if (index + 1 >= received.size() || word[35:32] !== 4'd2) begin
          $display("line header %0d is not followed by line info", lines - 1);
          failed = 1'b1;
        end else begin
          index++;
        end
        expected_gates = header[11:0];
      end else begin
        $display("word %0d has tag %h outside a line", index, word[35:32]);
        failed = 1'b1;
      end
    end
    if (expected_gates > 0) begin
      $display("the last line is %0d gates short", expected_gates);
      failed = 1'b1;
    end

    // Flags are SEED_IMPULSE (0), TARGET_INVALID (3) and RESTART (11).
    if (replies != 1 || lines != 2) begin
      $display("expected 1 status reply and 2 lines, got %0d and %0d", replies, lines);
      failed = 1'b1;
    end else begin
      word = headers[0];
      if (word[11:0] !== 12'(GATES) || word[12] !== 1'b1 || word[15] !== 1'b1 || word[23] !== 1'b1) begin
        $display("line 0 must count %0d gates and set SEED_IMPULSE, TARGET_INVALID and RESTART", GATES);
        failed = 1'b1;
      end
      word = headers[1];
      if (word[11:0] !== 12'(GATES) || word[12] !== 1'b0 || word[15] !== 1'b0 || word[23] !== 1'b0) begin
        $display("line 1 must count %0d gates and clear SEED_IMPULSE, TARGET_INVALID and RESTART", GATES);
        failed = 1'b1;
      end
    end
  endtask

  // RESULTS
  task automatic report();
    $display("clk_mom edges checked %0d, words %0d", checked_edges, words);
    $display("gate_valid not low during or just after rst_mom_n: %0d", valid_in_reset);
    $display("gate_valid unknown after reset: %0d", unknown_valid);
    $display("gate_data unknown in a transfer: %0d", unknown_words);
    $display("RAM enable, write or address unknown while enabled: %0d", unknown_ram_controls);
    if (valid_in_reset != 0 || unknown_valid != 0 || unknown_words != 0 || unknown_ram_controls != 0) begin
      failed = 1'b1;
    end
    if (failed) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  endtask

  initial begin
    wait (released);
    repeat (12) @(posedge clk_smp);

    send_word(2'b11, config_payload(2'b01, 8'h05, 16'(GATES)));
    send_word(2'b11, config_payload(2'b10, 8'h00, 16'h0000));
    send_pulse(0);
    wait_words(1 + LINE_WORDS);

    send_word(2'b11, config_payload(2'b01, 8'h01, 16'd1));
    send_word(2'b11, config_payload(2'b01, 8'h06, 16'h0000));
    for (int target = 0; target < 64; target++) begin
      send_word(2'b11, config_payload(2'b01, 8'h07, target == 0 ? 16'h4000 : 16'(16'h0040 * target)));
      send_word(2'b11, config_payload(2'b01, 8'h08, 16'(16'h0100 - 16'h0004 * target)));
    end
    send_pulse(1);
    wait_words(1 + 2 * LINE_WORDS);
    repeat (TRAILING_CYCLES) @(posedge clk_core);
    check_packets();
    report();
  end

endmodule
