`timescale 1ns/1ps

module palermo_peq_tb;

  // BENCH CONSTANTS
  localparam int STIM_DEPTH = 32768;
  localparam int GATE_DEPTH = 32768;
  localparam logic [47:0] STIM_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [35:0] GATE_END = 36'hF_FFFF_FFFF;

  localparam logic [11:0] SINCE_FLAGS = 12'hFD2;   // flags that collect events since the last header
  localparam logic [11:0] OUTPUT_LOST = 12'h100;
  localparam logic [11:0] PULSE_DROPPED = 12'h002;
  localparam int CORE_STOP_WORDS = 17;        // gate FIFO and port register

  // The DDC and moment processor clocks are detuned inside 1% of their nominal periods, so that
  // their phases against clk_core drift and every crossing sees every phase.
  localparam real SMP_PERIOD = 25.02;
  localparam real MOM_PERIOD = 10.007;

  localparam int MON_STRUCT = 0;
  localparam int MON_CASE = 1;

  localparam int KIND_NONE = 0;
  localparam int KIND_BURST = 1;
  localparam int KIND_ECHO = 2;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_mom = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_mom_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [33:0] smp_data = '0;
  logic gate_ready = 1'b0;
  wire gate_valid;
  wire [35:0] gate_data;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // RUN SETTINGS
  string test_name = "workload";
  real core_period = 8.333;
  int unsigned seed = 1;
  int lanes = 1;                        // the top's default LANES
  int prt_us = 500;                     // PRT of the workload run
  real watchdog_ns = 3.0e6;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 1;
    if (!$value$plusargs("prt_us=%d", prt_us))
      prt_us = 500;
  end

  // CLOCKS
  // A case can stop a functional clock: it then stands low from its next falling edge until its
  // hold bit falls, and rises half a period after that.
  bit core_hold = 1'b0;
  bit core_held = 1'b0;
  bit smp_hold = 1'b0;
  bit smp_held = 1'b0;
  bit mom_hold = 1'b0;
  bit mom_held = 1'b0;
  realtime core_resume_time = -1.0;     // when a stopped clock last ran again
  int core_stop_words = 0;

  initial begin
    #0.4;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      if (!clk_core && core_hold) begin
        core_held = 1'b1;
        wait (!core_hold);
        core_held = 1'b0;
      end
    end
  end

  initial begin
    #3.1;
    forever begin
      #(SMP_PERIOD / 2.0);
      clk_smp = ~clk_smp;
      if (!clk_smp && smp_hold) begin
        smp_held = 1'b1;
        wait (!smp_hold);
        smp_held = 1'b0;
      end
    end
  end

  initial begin
    #1.7;
    forever begin
      #(MOM_PERIOD / 2.0);
      clk_mom = ~clk_mom;
      if (!clk_mom && mom_hold) begin
        mom_held = 1'b1;
        wait (!mom_hold);
        mom_held = 1'b0;
      end
    end
  end

  longint unsigned core_cycles = 0;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // RANDOM NUMBERS
  // Local xorshift generators keep the streams equal in every simulator. gate_ready has its own,
  // so that the order in which processes run within a time step cannot shift the stimulus.
  logic [31:0] random_state = 32'h2545_F491;
  logic [31:0] ready_state = 32'h6C07_8965;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // ERRORS AND END OF RUN
  int errors = 0;
  int saturated_checks = 0;
  bit finished = 1'b0;

  // $finish lets the time step complete, so the caller is parked to keep it from going on.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%0d SATURATED replies checked against the gates seen at the port", saturated_checks);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
    #1000.0;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      finished = 1'b1;
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH ERROR at %0.3f ns: watchdog expired", $realtime);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // CASE FILES
  logic [47:0] stim_mem [0:STIM_DEPTH-1];
  logic [35:0] gate_mem [0:GATE_DEPTH-1];

  logic [35:0] line_word [0:GATE_DEPTH-1];
  logic [31:0] line_mask [0:GATE_DEPTH-1];
  logic [35:0] status_word [0:255];
  logic [31:0] status_mask [0:255];
  bit status_bounded [0:255];           // data may be anything from status_low to status_high
  logic [15:0] status_low [0:255];
  logic [15:0] status_high [0:255];
  int line_count;
  int status_count;
  int line_optional_from;
  int status_optional_from;
  int expected_lines;
  bit pulse_has_line [0:255];
  string case_name = "";

  // Cases are read from the tree that holds this file, so that a patched copy of the tree reads
  // its own. A copy of the file elsewhere reads them from the working folder.
  function automatic string case_folder(input string name);
    string path;
    string folder;
    int index;
    int slashes;
    int descriptor;
    path = `__FILE__;
    folder = "";
    slashes = 0;
    for (index = path.len() - 1; index >= 0 && slashes < 2; index--) begin
      if (path[index] == "/") begin
        slashes++;
        if (slashes == 2)
          folder = {path.substr(0, index), "tests/cases/"};
      end
    end
    if (folder != "") begin
      descriptor = $fopen({folder, name, ".stim.hex"}, "r");
      if (descriptor != 0) begin
        $fclose(descriptor);
        return folder;
      end
    end
    return "tests/cases/";
  endfunction

  function automatic int packet_words(input int index);
    return 2 + int'(line_word[index][11:0]);
  endfunction

  task automatic load_case(input string name);
    string stim_path;
    string gate_path;
    int descriptor;
    int index;
    logic [31:0] next_mask;
    logic [35:0] word;
    bit ended;
    bit next_bounded;
    logic [15:0] next_low;
    logic [15:0] next_high;

    case_name = name;
    stim_path = {case_folder(name), name, ".stim.hex"};
    gate_path = {case_folder(name), name, ".gate.hex"};

    descriptor = $fopen(stim_path, "r");
    if (descriptor == 0) begin
      fail({"cannot open ", stim_path});
      finish_run();
    end
    $fclose(descriptor);
    descriptor = $fopen(gate_path, "r");
    if (descriptor == 0) begin
      fail({"cannot open ", gate_path});
      finish_run();
    end
    $fclose(descriptor);

    for (index = 0; index < STIM_DEPTH; index++)
      stim_mem[index] = '0;
    for (index = 0; index < GATE_DEPTH; index++)
      gate_mem[index] = '0;
    $readmemh(stim_path, stim_mem);
    $readmemh(gate_path, gate_mem);

    // split the expected output into line and status streams
    line_count = 0;
    status_count = 0;
    line_optional_from = -1;
    status_optional_from = -1;
    expected_lines = 0;
    next_mask = '1;
    next_bounded = 1'b0;
    next_low = '0;
    next_high = '0;
    ended = 1'b0;
    for (index = 0; index < 256; index++)
      pulse_has_line[index] = 1'b0;
    for (index = 0; index < GATE_DEPTH && !ended; index++) begin
      word = gate_mem[index];
      case (word[35:32])
        4'h1, 4'h2, 4'h3: begin
          if (word[35:32] == 4'h1) begin
            expected_lines++;
            pulse_has_line[word[31:24]] = 1'b1;
          end
          if (next_bounded) begin
            fail($sformatf("%s line %0d: bounds word before a line word", gate_path, index));
            finish_run();
          end
          line_word[line_count] = word;
          line_mask[line_count] = next_mask;
          line_count++;
          next_mask = '1;
        end
        4'h4: begin
          status_word[status_count] = word;
          status_mask[status_count] = next_mask;
          status_bounded[status_count] = next_bounded;
          status_low[status_count] = next_low;
          status_high[status_count] = next_high;
          status_count++;
          next_mask = '1;
          next_bounded = 1'b0;
        end
        4'hE: begin
          next_bounded = 1'b1;
          next_low = word[31:16];
          next_high = word[15:0];
        end
        4'hC: begin
          line_optional_from = line_count;
          status_optional_from = status_count;
        end
        4'hD:
          next_mask = word[31:0];
        4'hF:
          ended = (word == GATE_END);
        default: ;
      endcase
      if (!ended && (word[35:32] == 4'h0 || (word[35:32] >= 4'h5 && word[35:32] <= 4'hB) ||
                     word[35:32] == 4'hF)) begin
        fail($sformatf("%s line %0d: bad expected word %09h", gate_path, index, word));
        finish_run();
      end
    end
    if (!ended) begin
      fail({gate_path, " has no end word"});
      finish_run();
    end
    if (line_optional_from < 0) begin
      line_optional_from = line_count;
      status_optional_from = status_count;
    end
    $display("case %s: %0d expected lines, %0d expected status replies", name, expected_lines, status_count);
  endtask

  // MONITOR STATE
  int monitor_mode = MON_STRUCT;
  int packet_state = 0;                 // 0 between packets, 1 line info next, 2 gates
  int gates_expected;
  int gates_seen;
  int header_index;
  int line_index;
  int status_index;
  bit compare_packet;
  logic [7:0] packet_pulse;
  int lines_received = 0;
  int case_lines = 0;
  int case_words = 0;
  realtime header_time;
  realtime previous_gate_time;
  realtime ready_low_time = 0.0;
  bit interval_line;
  int gate_period_cycles = 16;
  int lines_unspaced = 0;
  logic [15:0] lanes_value;
  bit mom_skip = 1'b0;
  bit status_skip = 1'b0;
  bit output_lost_due = 1'b0;
  int carried_dropped;
  logic [11:0] carried_flags;
  bit started = 1'b0;
  bit core_fresh = 1'b0;
  bit case_ended = 1'b0;
  bit check_line_before_next = 1'b0;
  bit line_done [0:255];
  longint unsigned open_cycle [0:255];
  int opens = 0;
  bit drop_next_open = 1'b0;
  longint unsigned pulse_cycles_max = 0;
  int interval_checks = 0;

  // pulse drops as the gate stream reports them, for the workload runs
  int flagged_headers = 0;              // line headers with PULSE_DROPPED
  int dropped_in_info = 0;              // sum of the line info dropped counts
  int full_lines = 0;                   // lines of 2,048 gates after a 64-word burst
  int dropped_replies = 0;              // replies to DROPPED reads
  logic [15:0] dropped_reply = '0;      // data of the last of them
  bit header_flagged;
  bit packet_full_burst;

  int reply_count = 0;
  logic [7:0] reply_address [0:255];
  logic [15:0] reply_data [0:255];
  realtime reply_time [0:255];          // clk_mom edge that took the reply

  task automatic clear_replies();
    reply_count = 0;
  endtask

  task automatic reset_case_monitor();
    int index;
    packet_state = 0;
    line_index = 0;
    status_index = 0;
    case_lines = 0;
    case_words = 0;
    interval_checks = 0;
    lines_unspaced = 0;
    drop_next_open = 1'b0;
    compare_packet = 1'b0;
    mom_skip = 1'b0;
    status_skip = 1'b0;
    output_lost_due = 1'b0;
    opens = 0;
    flagged_headers = 0;
    dropped_in_info = 0;
    full_lines = 0;
    dropped_replies = 0;
    for (index = 0; index < 256; index++)
      line_done[index] = 1'b0;
  endtask

  // LINE PACKETS
  task automatic start_line(input logic [31:0] payload, input realtime now);
    logic [11:0] expect_flags;
    logic [11:0] got_flags;
    logic [11:0] required;
    logic [11:0] allowed;
    logic [31:0] mask;
    logic [35:0] expect_word;
    int index;

    packet_pulse = payload[31:24];
    got_flags = payload[23:12];
    gates_expected = int'(payload[11:0]);
    gates_seen = 0;
    packet_state = 1;
    header_time = now;
    interval_line = (now - ready_low_time) > 2000.0;
    compare_packet = 1'b0;
    header_flagged = (got_flags & PULSE_DROPPED) != 0;
    packet_full_burst = 1'b0;
    if (monitor_mode != MON_CASE)
      return;
    if (header_flagged)
      flagged_headers++;

    carried_flags = '0;
    carried_dropped = 0;
    if (mom_skip) begin
      // Lines that a clk_mom reset discarded are passed over, and their events carry on.
      index = line_index;
      while (index < line_count && line_word[index][31:24] != packet_pulse) begin
        carried_flags = carried_flags | (line_word[index][23:12] & SINCE_FLAGS);
        carried_dropped = carried_dropped + int'(line_word[index + 1][31:24]);
        index = index + packet_words(index);
      end
      line_index = index;
    end
    if (line_index >= line_count) begin
      fail($sformatf("case %s: line packet of pulse %0d beyond the expected lines", case_name, packet_pulse));
      return;
    end
    if (line_word[line_index][35:32] != 4'h1) begin
      fail($sformatf("case %s: expected stream out of step at line word %0d", case_name, line_index));
      return;
    end

    header_index = line_index;
    compare_packet = 1'b1;
    expect_word = line_word[header_index];
    mask = line_mask[header_index];
    expect_flags = expect_word[23:12];
    if (payload[31:24] != expect_word[31:24] || ((payload[11:0] ^ expect_word[11:0]) & mask[11:0]) != 0)
      fail($sformatf("case %s: line header %08h, expected %08h (pulse, gate count)", case_name, payload, expect_word[31:0]));
    if (mom_skip) begin
      required = (expect_flags & SINCE_FLAGS) | (output_lost_due ? OUTPUT_LOST : 12'h000);
      allowed = required | carried_flags | OUTPUT_LOST;
      if (((got_flags ^ expect_flags) & ~SINCE_FLAGS & mask[23:12]) != 0 ||
          ((got_flags & SINCE_FLAGS) & ~allowed) != 0 || (required & ~got_flags) != 0)
        fail($sformatf("case %s: pulse %0d after a clk_mom reset has flags %03h, expected %03h plus at most %03h",
                       case_name, packet_pulse, got_flags, required | (expect_flags & ~SINCE_FLAGS), allowed));
    end else if (((got_flags ^ expect_flags) & mask[23:12]) != 0) begin
      fail($sformatf("case %s: pulse %0d flags %03h, expected %03h", case_name, packet_pulse, got_flags, expect_flags));
    end
  endtask

  task automatic line_info(input logic [31:0] payload);
    logic [35:0] expect_word;
    logic [31:0] mask;
    int dropped;

    packet_state = (gates_expected == 0) ? 0 : 2;
    if (monitor_mode == MON_CASE) begin
      // PULSE_DROPPED is set exactly when the line info counts a dropped pulse
      dropped_in_info += int'(payload[31:24]);
      if (header_flagged != (payload[31:24] != 8'd0) && !mom_skip)
        fail($sformatf("case %s: pulse %0d has PULSE_DROPPED %0d with %0d pulses dropped in its line info",
                       case_name, packet_pulse, header_flagged, payload[31:24]));
      packet_full_burst = payload[7:1] == 7'd64;
    end
    if (!compare_packet)
      return;
    expect_word = line_word[header_index + 1];
    mask = line_mask[header_index + 1];
    if (expect_word[35:32] != 4'h2) begin
      fail($sformatf("case %s: expected stream has no line info after header %0d", case_name, header_index));
      compare_packet = 1'b0;
      return;
    end
    if (mom_skip) begin
      dropped = int'(payload[31:24]);
      if (dropped < int'(expect_word[31:24]) || dropped > int'(expect_word[31:24]) + carried_dropped ||
          ((payload[23:0] ^ expect_word[23:0]) & mask[23:0]) != 0)
        fail($sformatf("case %s: pulse %0d line info %08h, expected %08h with up to %0d more dropped",
                       case_name, packet_pulse, payload, expect_word[31:0], carried_dropped));
    end else if (((payload ^ expect_word[31:0]) & mask) != 0) begin
      fail($sformatf("case %s: pulse %0d line info %08h, expected %08h", case_name, packet_pulse, payload, expect_word[31:0]));
    end
    mom_skip = 1'b0;
    output_lost_due = 1'b0;
    if (gates_expected == 0)
      end_line($realtime);
  endtask

  task automatic line_gate(input logic [31:0] payload, input realtime now);
    int index;
    real interval;
    real nominal;

    if (compare_packet) begin
      index = header_index + 2 + gates_seen;
      if (index >= line_count || line_word[index][35:32] != 4'h3 || gates_seen >= int'(line_word[header_index][11:0])) begin
        fail($sformatf("case %s: pulse %0d has more gates than expected", case_name, packet_pulse));
        compare_packet = 1'b0;
      end else if (((payload ^ line_word[index][31:0]) & line_mask[index]) != 0) begin
        fail($sformatf("case %s: pulse %0d gate %0d is %08h, expected %08h",
                       case_name, packet_pulse, gates_seen, payload, line_word[index][31:0]));
      end
    end

    // gate spacing at the port, on lines that gate_ready, clk_core and clk_mom never held back
    if (ready_low_time >= header_time || core_resume_time >= header_time || core_held)
      interval_line = 1'b0;
    if (monitor_mode == MON_CASE && gates_seen > 0 && interval_line) begin
      interval = now - previous_gate_time;
      nominal = gate_period_cycles * core_period;
      interval_checks++;
      if (interval <= nominal - MOM_PERIOD || interval >= nominal + MOM_PERIOD)
        fail($sformatf("case %s: pulse %0d gate %0d came %0.2f ns after the previous, expected %0.2f within one clk_mom period",
                       case_name, packet_pulse, gates_seen, interval, nominal));
    end
    previous_gate_time = now;
    gates_seen++;
    if (gates_seen == gates_expected)
      end_line(now);
  endtask

  task automatic end_line(input realtime now);
    longint unsigned cycles;

    packet_state = 0;
    lines_received++;
    if (monitor_mode != MON_CASE)
      return;
    case_lines++;
    if (packet_full_burst && gates_seen == 2048)
      full_lines++;
    packet_full_burst = 1'b0;
    if (!interval_line && gates_seen > 1)
      lines_unspaced++;
    if (compare_packet) begin
      if (gates_seen != int'(line_word[header_index][11:0]))
        fail($sformatf("case %s: pulse %0d has %0d gates, expected %0d", case_name, packet_pulse,
                       gates_seen, line_word[header_index][11:0]));
      line_index = header_index + packet_words(header_index);
      line_done[packet_pulse] = 1'b1;
      if (int'(packet_pulse) < opens) begin
        cycles = core_cycles - open_cycle[packet_pulse];
        if (cycles > pulse_cycles_max)
          pulse_cycles_max = cycles;
      end
    end
    compare_packet = 1'b0;
  endtask

  // STATUS REPLIES
  function automatic bit reply_matches(input int index, input logic [31:0] payload);
    if (status_bounded[index])
      return payload[31:24] == status_word[index][31:24] && payload[23:16] == 8'h00 &&
             payload[15:0] >= status_low[index] && payload[15:0] <= status_high[index];
    return ((payload ^ status_word[index][31:0]) & status_mask[index]) == 0;
  endfunction

  function automatic string expected_reply(input int index);
    if (status_bounded[index])
      return $sformatf("%02h00xxxx with data %04h to %04h", status_word[index][31:24], status_low[index],
                       status_high[index]);
    return $sformatf("%08h", status_word[index][31:0]);
  endfunction

  task automatic status_reply(input logic [31:0] payload, input realtime now);
    logic [35:0] expect_word;
    bit match;
    int index;

    if (reply_count < 256) begin
      reply_address[reply_count] = payload[31:24];
      reply_data[reply_count] = payload[15:0];
      reply_time[reply_count] = now;
      reply_count++;
    end
    if (payload[23:16] != 8'h00)
      fail($sformatf("status reply %08h has nonzero bits 23:16", payload));
    if (monitor_mode != MON_CASE)
      return;
    if (payload[31:24] == 8'h0B) begin
      dropped_replies++;
      dropped_reply = payload[15:0];
    end

    if (status_index >= status_count) begin
      fail($sformatf("case %s: status reply %08h beyond the expected replies", case_name, payload));
      return;
    end
    expect_word = status_word[status_index];
    if (payload[31:24] == 8'h0E)
      match = (expect_word[31:24] == 8'h0E) && (payload[15:0] == lanes_value);
    else
      match = reply_matches(status_index, payload);
    if (!match && status_skip) begin
      // replies that a clk_mom reset discarded are passed over
      for (index = status_index + 1; index < status_count && index <= status_index + 4 && !match; index++) begin
        if (reply_matches(index, payload)) begin
          match = 1'b1;
          status_index = index;
        end
      end
    end
    if (!match)
      fail($sformatf("case %s: status reply %0d is %08h, expected %s", case_name, status_index, payload,
                     expected_reply(status_index)));
    status_index++;
    status_skip = 1'b0;
  endtask

  // SATURATED AT THE PORT
  // A reply leaves after the line that was being handed over when its read was decoded, or ahead
  // of the next line when none was. It holds at least the full-scale gates seen before the last
  // line header and at most all seen so far. Gates that a clk_mom reset discards count but are
  // never seen, so until the next rst_core_n only the lower bound holds.
  localparam int COUNT_LIMIT = 65535;
  int port_clipped = 0;                 // gates seen with I or Q at full scale since rst_core_n
  int clipped_before_line = 0;          // the same, at the last line header
  bit output_discarded = 1'b0;          // a clk_mom reset since rst_core_n

  function automatic bit full_scale(input logic [15:0] value);
    return value == 16'h7FFF || value == 16'h8000;
  endfunction

  task automatic check_saturated(input logic [31:0] payload);
    int low;
    int high;
    low = (clipped_before_line > COUNT_LIMIT) ? COUNT_LIMIT : clipped_before_line;
    high = (port_clipped > COUNT_LIMIT) ? COUNT_LIMIT : port_clipped;
    saturated_checks++;
    if (int'(payload[15:0]) < low || (!output_discarded && int'(payload[15:0]) > high))
      fail($sformatf("SATURATED reads %0d after a line header at %0d full-scale gates and %0d in all%s",
                     payload[15:0], clipped_before_line, port_clipped,
                     output_discarded ? ", with gates discarded since" : ""));
  endtask

  task automatic take_word(input logic [35:0] word, input realtime now);
    logic [3:0] tag;

    tag = word[35:32];
    case_words++;
    if (packet_state == 0 && tag == 4'h1)
      clipped_before_line = port_clipped;
    if (packet_state == 0 && tag == 4'h4 && word[31:24] == 8'h0F)
      check_saturated(word[31:0]);
    if (packet_state == 2 && tag == 4'h3 && (full_scale(word[31:16]) || full_scale(word[15:0])))
      port_clipped++;
    case (packet_state)
      0: begin
        if (tag == 4'h1)
          start_line(word[31:0], now);
        else if (tag == 4'h4)
          status_reply(word[31:0], now);
        else
          fail($sformatf("word %09h with tag %0d outside a packet", word, tag));
      end
      1: begin
        if (tag == 4'h2)
          line_info(word[31:0]);
        else begin
          fail($sformatf("word %09h where the line info of pulse %0d belongs", word, packet_pulse));
          packet_state = 0;
        end
      end
      default: begin
        if (tag == 4'h3)
          line_gate(word[31:0], now);
        else if (tag == 4'h4) begin
          fail($sformatf("status reply %09h inside the line packet of pulse %0d", word, packet_pulse));
        end else begin
          fail($sformatf("word %09h inside the gates of pulse %0d", word, packet_pulse));
          packet_state = 0;
        end
      end
    endcase
  endtask

  // RESET HOOKS
  realtime core_fall_time = 0.0;
  bit reset_since_edge = 1'b0;
  int mom_edges_released = 0;
  event mom_cut_fire;
  bit mom_cut_armed = 1'b0;
  int mom_cut_gate = 0;

  // the bench's reset drivers call these just before the reset falls
  task automatic mom_reset_hook();
    int remaining;
    if (packet_state != 0) begin
      // Words already in the gate FIFO are cleared without a flag, so OUTPUT_LOST is certain only
      // when more of the packet is left than the FIFO and the port register can hold.
      remaining = gates_expected + 2 - ((packet_state == 1) ? 1 : 2 + gates_seen);
      if (monitor_mode == MON_CASE && compare_packet) begin
        line_index = header_index + packet_words(header_index);
        output_lost_due = remaining > 20;
      end
      packet_state = 0;
      compare_packet = 1'b0;
    end
    mom_skip = 1'b1;
    status_skip = 1'b1;
    reset_since_edge = 1'b1;
    output_discarded = 1'b1;
  endtask

  task automatic core_reset_hook();
    core_fall_time = $realtime;
    reset_since_edge = 1'b1;
    port_clipped = 0;
    clipped_before_line = 0;
    output_discarded = 1'b0;
  endtask

  // PORT CHECKS
  // Ports are sampled at the falling clk_mom edge, where every value that the next rising edge
  // uses has settled, and gate_ready changes 2 ns after the rising edge. This keeps the bench
  // free of races against the design's own flops.
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [35:0] previous_data;
  realtime smp_release_time = 0.0;

  always @(posedge clk_mom) begin
    if (rst_mom_n !== 1'b1)
      mom_edges_released = 0;
    else if (mom_edges_released < 1000)
      mom_edges_released = mom_edges_released + 1;
  end

  always @(negedge clk_mom) begin
    realtime edge_time;
    edge_time = $realtime + MOM_PERIOD / 2.0;
    if (started) begin
      if (rst_mom_n !== 1'b1) begin
        if (gate_valid !== 1'b0)
          fail("gate_valid is not low during rst_mom_n");
      end else begin
        if (gate_valid !== 1'b0 && gate_valid !== 1'b1)
          fail("gate_valid is unknown");
        else if (gate_valid === 1'b1 && ^gate_data === 1'bx)
          fail($sformatf("gate_data %09h has unknown bits while gate_valid is high", gate_data));
        if (mom_edges_released < 2 && gate_valid !== 1'b0)
          fail($sformatf("gate_valid is high at clk_mom edge %0d after rst_mom_n rose", mom_edges_released + 1));
        if (rst_core_n !== 1'b1 && ($realtime - core_fall_time) > 4.0 * MOM_PERIOD && gate_valid !== 1'b0)
          fail("gate_valid is high during rst_core_n");
        if (previous_valid && !previous_ready && !reset_since_edge && rst_core_n === 1'b1) begin
          if (gate_valid !== 1'b1)
            fail("gate_valid fell while gate_ready was low");
          else if (gate_data !== previous_data)
            fail($sformatf("gate_data changed from %09h to %09h while gate_ready was low", previous_data, gate_data));
        end
      end

      if (gate_ready !== 1'b1)
        ready_low_time = edge_time;
      if (rst_mom_n === 1'b1 && rst_core_n === 1'b1 && gate_valid === 1'b1 && gate_ready === 1'b1) begin
        if (core_held)
          core_stop_words++;
        take_word(gate_data, edge_time);
        if (mom_cut_armed && packet_state == 2 && gates_seen == mom_cut_gate + 1) begin
          mom_cut_armed = 1'b0;
          -> mom_cut_fire;
        end
      end
    end

    previous_valid = (gate_valid === 1'b1) && rst_mom_n === 1'b1;
    previous_ready = (gate_ready === 1'b1);
    previous_data = gate_data;
    reset_since_edge = 1'b0;
  end

  always @(posedge rst_smp_n)
    smp_release_time = $realtime;

  // clk_mom reset fired from the gate stream, just after the edge that takes the chosen gate
  initial begin
    forever begin
      @(mom_cut_fire);
      #(MOM_PERIOD / 2.0 + 3.0);
      $display("case %s: rst_mom_n after gate %0d of pulse %0d", case_name, mom_cut_gate, packet_pulse);
      mom_reset_hook();
      rst_mom_n = 1'b0;
      #(16 * MOM_PERIOD);
      rst_mom_n = 1'b1;
    end
  end

  // GATE_READY
  int ready_mode = 0;
  int ready_percent = 100;

  always @(posedge clk_mom) begin
    #2.0;
    case (ready_mode)
      0: gate_ready = 1'b1;
      1: gate_ready = 1'b0;
      default: begin
        ready_state = xorshift(ready_state);
        gate_ready = (ready_state % 100) < ready_percent;
      end
    endcase
  end

  // SAMPLE STREAM
  int last_kind = KIND_NONE;
  bit resync = 1'b0;

  // Follows the framing as far as the bench needs it: which word opens a pulse.
  task automatic word_taken(input logic [33:0] word);
    logic [1:0] kind;
    int pulse;

    // words while rst_smp_n is low and on the first two edges after it are dropped at the port
    if (rst_smp_n !== 1'b1 || $realtime - smp_release_time < 2.0 * SMP_PERIOD)
      return;
    kind = word[33:32];
    if (resync) begin
      if (kind != 2'b01) begin
        resync = 1'b0;
        last_kind = (kind == 2'b10) ? KIND_ECHO : KIND_NONE;
      end
      return;
    end
    if (kind == 2'b01) begin
      if (last_kind != KIND_BURST && drop_next_open) begin
        drop_next_open = 1'b0;
      end else if (last_kind != KIND_BURST) begin
        pulse = opens % 256;
        if (check_line_before_next && pulse > 0 && pulse_has_line[pulse - 1] && !line_done[pulse - 1])
          fail($sformatf("case %s: line of pulse %0d is not out when pulse %0d opens", case_name, pulse - 1, pulse));
        open_cycle[pulse] = core_cycles;
        opens++;
      end
      last_kind = KIND_BURST;
    end else if (kind == 2'b10) begin
      last_kind = KIND_ECHO;
    end
  endtask

  // The word is taken on the gap-th rising clk_smp edge from the last one. Inputs change 1 ns
  // after an edge, so the design never sees them change on its own edge.
  task automatic send_word(input logic [33:0] word, input int gap);
    if (gap > 1)
      repeat (gap - 1) @(posedge clk_smp);
    #1.0;
    smp_valid = 1'b1;
    smp_data = word;
    @(posedge clk_smp);
    word_taken(word);
    #1.0;
    smp_valid = 1'b0;
    smp_data[33:32] = random_word();
    smp_data[31:0] = random_word();
  endtask

  function automatic logic [33:0] config_word(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    return {2'b11, op, 6'b000000, address, data};
  endfunction

  function automatic logic [33:0] read_word(input logic [7:0] address);
    return config_word(2'b10, address, 16'h0000);
  endfunction

  function automatic logic [33:0] write_word(input logic [7:0] address, input logic [15:0] data);
    return config_word(2'b01, address, data);
  endfunction

  // RESET DRIVERS
  task automatic assert_resets(input logic [2:0] which);
    if (which[2])
      mom_reset_hook();
    if (which[0])
      core_reset_hook();
    if (which[1])
      resync = 1'b1;
    if (which[0])
      rst_core_n = 1'b0;
    if (which[1])
      rst_smp_n = 1'b0;
    if (which[2])
      rst_mom_n = 1'b0;
  endtask

  // Each reset is held for its own minimum unless a length in clk_smp cycles is given.
  task automatic reset_pulse(input logic [2:0] which, input int length);
    real long_hold;
    real mom_hold;

    long_hold = ((length == 0) ? 8 : length) * SMP_PERIOD;
    mom_hold = (length == 0) ? 16 * MOM_PERIOD : length * SMP_PERIOD;
    assert_resets(which);
    if (which[1:0] == 2'b00) begin
      #(mom_hold);
      rst_mom_n = 1'b1;
    end else if (which[2] && mom_hold < long_hold) begin
      #(mom_hold);
      rst_mom_n = 1'b1;
      #(long_hold - mom_hold);
      rst_core_n = 1'b1;
      rst_smp_n = 1'b1;
    end else begin
      #(long_hold);
      rst_core_n = 1'b1;
      rst_smp_n = 1'b1;
      rst_mom_n = 1'b1;
    end
  endtask

  task automatic reset_after(input logic [2:0] which, input int delay, input int length);
    repeat (delay) @(posedge clk_smp);
    #(SMP_PERIOD / 2.0);
    if (which[0])
      core_cut_check();
    reset_pulse(which, length);
  endtask

  task automatic all_resets();
    @(posedge clk_smp);
    #(SMP_PERIOD * 0.37);
    reset_pulse(3'b111, 0);
    @(posedge clk_smp);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_mom_n = 1'b0;
    #500.0;
    started = 1'b1;
    #37.0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_mom_n = 1'b1;
    repeat (40) @(posedge clk_smp);
    core_fresh = 1'b1;
  endtask

  // Words before the optional marker must be out when a core reset ends the case.
  task automatic core_cut_check();
    int done_index;
    if (monitor_mode != MON_CASE)
      return;
    done_index = (packet_state == 0) ? line_index : header_index;
    if (done_index < line_optional_from)
      fail($sformatf("case %s: core reset with line word %0d of %0d still due", case_name, done_index, line_optional_from));
    if (status_index < status_optional_from)
      fail($sformatf("case %s: core reset with status reply %0d of %0d still due", case_name, status_index, status_optional_from));
    $display("case %s: core reset after %0d lines", case_name, case_lines);
    monitor_mode = MON_STRUCT;
    packet_state = 0;
    case_ended = 1'b1;
  endtask

  // WAITS
  task automatic wait_reply(input logic [7:0] address, input int edges, output bit found, output logic [15:0] data);
    int count;
    int index;
    found = 1'b0;
    data = '0;
    for (count = 0; count < edges && !found; count++) begin
      @(posedge clk_smp);
      for (index = 0; index < reply_count; index++) begin
        if (reply_address[index] == address) begin
          found = 1'b1;
          data = reply_data[index];
        end
      end
    end
  endtask

  task automatic wait_lines(input int count, input int edges, output bit reached);
    int waited;
    reached = 1'b0;
    for (waited = 0; waited < edges && !reached; waited++) begin
      @(posedge clk_smp);
      reached = case_lines >= count;
    end
  endtask

  // CASE PLAYER

  task automatic case_prologue();
    bit found;
    logic [15:0] data;

    if (!core_fresh)
      all_resets();
    core_fresh = 1'b0;
    repeat (40) @(posedge clk_smp);
    monitor_mode = MON_STRUCT;
    ready_mode = 0;
    clear_replies();
    send_word(read_word(8'h0E), 4);
    wait_reply(8'h0E, 800, found, data);
    if (!found) begin
      fail("no reply to the LANES read");
      finish_run();
    end
    // a gate leaves every P = ceil(16 / LANES) clk_core cycles
    if (lanes < 1 || lanes > 3) begin
      fail($sformatf("+lanes=%0d is outside 1 to 3", lanes));
      finish_run();
    end
    gate_period_cycles = (16 + lanes - 1) / lanes;
    lanes_value = {8'(gate_period_cycles), 8'(lanes)};
    if (data != lanes_value)
      fail($sformatf("LANES reads %04h, expected %04h for %0d lanes", data, lanes_value, lanes));
    reset_case_monitor();
    last_kind = KIND_NONE;
    resync = 1'b0;
    case_ended = 1'b0;
    monitor_mode = MON_CASE;
  endtask

  // STOPPED CLOCKS
  // argument[1:0]: 0 clk_core, 1 clk_smp, 2 clk_mom. clk_core stops (argument[2] = 0) and runs
  // again (1) in two commands, with words sent in between. The other two stop for argument[29:8] ns.
  task automatic clock_command(input logic [29:0] argument);
    bit valid_held;
    logic [35:0] data_held;
    real hold_ns;

    hold_ns = real'(argument[29:8]);
    case (argument[1:0])
      2'd0: begin
        if (argument[2]) begin
          core_hold = 1'b0;
          wait (!core_held);
          core_resume_time = $realtime;
          $display("case %s: clk_core runs again, %0d gate words left while it was stopped", case_name, core_stop_words);
          if (core_stop_words > CORE_STOP_WORDS)
            fail($sformatf("case %s: %0d gate words left while clk_core was stopped, at most %0d wait past the core side",
                           case_name, core_stop_words, CORE_STOP_WORDS));
        end else begin
          core_hold = 1'b1;
          wait (core_held);
          core_stop_words = 0;
          if (packet_state == 2)
            $display("case %s: clk_core stopped at gate %0d of pulse %0d", case_name, gates_seen, packet_pulse);
          else
            $display("case %s: clk_core stopped between packets", case_name);
        end
      end
      2'd1: begin
        smp_hold = 1'b1;
        wait (smp_held);
        $display("case %s: clk_smp stopped for %0.0f ns, %0d lines out", case_name, hold_ns, case_lines);
        #(hold_ns);
        smp_hold = 1'b0;
        wait (!smp_held);
      end
      2'd2: begin
        mom_hold = 1'b1;
        wait (mom_held);
        valid_held = gate_valid;
        data_held = gate_data;
        $display("case %s: clk_mom stopped for %0.0f ns at gate %0d of pulse %0d, gate_valid %0d", case_name,
                 hold_ns, gates_seen, packet_pulse, valid_held);
        if (packet_state != 2)
          fail($sformatf("case %s: clk_mom stopped outside a line", case_name));
        repeat (10) begin
          #(hold_ns / 10.0);
          if (gate_valid !== valid_held || gate_data !== data_held)
            fail($sformatf("case %s: gate_valid %0d gate_data %09h changed to %0d %09h while clk_mom was stopped",
                           case_name, valid_held, data_held, gate_valid, gate_data));
        end
        mom_hold = 1'b0;
        wait (!mom_held);
        core_resume_time = $realtime;
      end
      default: begin
        fail($sformatf("case %s: unknown clock %0d", case_name, argument[1:0]));
        finish_run();
      end
    endcase
  endtask

  task automatic command(input logic [3:0] opcode, input logic [29:0] argument);
    bit reached;
    case (opcode)
      4'h1: begin
        if (argument[3]) begin
          fork
            reset_after(argument[2:0], int'(argument[15:4]), int'(argument[29:16]));
          join_none
        end else begin
          reset_after(argument[2:0], int'(argument[15:4]), int'(argument[29:16]));
          @(posedge clk_smp);
        end
      end
      4'h2: begin
        mom_cut_armed = 1'b1;
        mom_cut_gate = int'(argument[11:0]);
      end
      4'h3: begin
        ready_mode = int'(argument[1:0]);
        ready_percent = int'(argument[15:8]);
      end
      4'h4: begin
        wait_lines(int'(argument[11:0]), 200000, reached);
        if (!reached) begin
          fail($sformatf("case %s: %0d lines not received (%0d so far)", case_name, argument[11:0], case_lines));
          finish_run();
        end
      end
      4'h5:
        repeat (int'(argument)) @(posedge clk_smp);
      4'h6:
        drop_next_open = 1'b1;
      4'h8:
        clock_command(argument);
      4'h7: begin
        if (opens != int'(argument) || drop_next_open)
          fail($sformatf("case %s: %0d bursts opened a pulse, expected %0d", case_name, opens, argument));
      end
      default: begin
        fail($sformatf("case %s: unknown command %0h", case_name, opcode));
        finish_run();
      end
    endcase
  endtask

  task automatic play_case(input string name);
    int index;
    int waited;
    logic [47:0] entry;
    bit done;

    load_case(name);
    case_prologue();
    index = 0;
    while (stim_mem[index] != STIM_END && !case_ended) begin
      entry = stim_mem[index];
      if (entry[47:34] != 0)
        send_word(entry[33:0], int'(entry[47:34]));
      else
        command(entry[33:30], entry[29:0]);
      index++;
      if (index >= STIM_DEPTH) begin
        fail({"stimulus of ", name, " has no end word"});
        finish_run();
      end
    end

    if (case_ended) begin
      #(SMP_PERIOD);
      wait (rst_core_n === 1'b1);
      repeat (40) @(posedge clk_smp);
      core_fresh = 1'b1;
      return;
    end

    // all expected output, then a quiet time
    done = 1'b0;
    for (waited = 0; waited < 100000 && !done && errors == 0; waited++) begin
      @(posedge clk_smp);
      done = line_index >= line_count && status_index >= status_count && packet_state == 0;
    end
    repeat (800) @(posedge clk_smp);
    if (drop_next_open)
      fail($sformatf("case %s: a burst marked as dropped never opened", name));
    if (line_index < line_count || status_index < status_count)
      fail($sformatf("case %s: received %0d of %0d line words and %0d of %0d status replies",
                     name, line_index, line_count, status_index, status_count));
    $display("case %s: %0d lines, %0d words, %0d interval checks, %0d errors so far",
             name, case_lines, case_words, interval_checks, errors);
    monitor_mode = MON_STRUCT;
  endtask

  // DIRECTED RESET CHECKS
  task automatic expect_replies(input string label, input int count, input logic [7:0] address0, input logic [15:0] data0,
                                input logic [7:0] address1, input logic [15:0] data1);
    if (reply_count != count)
      fail($sformatf("%s: %0d status replies, expected %0d", label, reply_count, count));
    else begin
      if (count > 0 && (reply_address[0] != address0 || reply_data[0] != data0))
        fail($sformatf("%s: reply %02h %04h, expected %02h %04h", label, reply_address[0], reply_data[0], address0, data0));
      if (count > 1 && (reply_address[1] != address1 || reply_data[1] != data1))
        fail($sformatf("%s: reply %02h %04h, expected %02h %04h", label, reply_address[1], reply_data[1], address1, data1));
    end
  endtask

  task automatic settle(input int edges);
    repeat (edges) @(posedge clk_smp);
  endtask

  task automatic smp_reset_release_checks();
    int edge_number;

    // words during rst_smp_n and on the first two edges after it are dropped
    for (edge_number = 1; edge_number <= 3; edge_number++) begin
      clear_replies();
      @(posedge clk_smp);
      #(SMP_PERIOD / 2.0);
      assert_resets(3'b010);
      send_word(write_word(8'h02, 16'h0007), 4);
      send_word(read_word(8'h03), 4);
      #(SMP_PERIOD / 2.0);
      rst_smp_n = 1'b1;
      send_word(read_word(8'h00), edge_number);
      settle(120);
      if (edge_number < 3)
        expect_replies($sformatf("word on edge %0d after rst_smp_n", edge_number), 0, 8'h00, 16'h0, 8'h00, 16'h0);
      else
        expect_replies("word on edge 3 after rst_smp_n", 1, 8'h00, 16'h5045, 8'h00, 16'h0);
    end
    clear_replies();
    send_word(read_word(8'h02), 40);
    settle(120);
    expect_replies("MU_SHIFT after writes during rst_smp_n", 1, 8'h02, 16'h0004, 8'h00, 16'h0);
  endtask

  task automatic gate_drain_checks();
    int index;
    logic [15:0] values [0:3];

    values[0] = 16'h5045;
    values[1] = 16'd12;
    values[2] = 16'd4;
    values[3] = 16'd0;

    // replies queued behind gate_ready low
    clear_replies();
    ready_mode = 1;
    for (index = 0; index < 4; index++)
      send_word(read_word(8'(index)), 4);
    settle(80);
    @(posedge clk_mom);
    #2.0;
    ready_mode = 0;
    gate_ready = 1'b1;
    settle(40);

    // one word on every clk_mom edge once gate_ready is high
    if (reply_count != 4) begin
      fail($sformatf("%0d replies queued behind gate_ready low, expected 4", reply_count));
      return;
    end
    for (index = 0; index < 4; index++) begin
      if (reply_address[index] != 8'(index) || reply_data[index] != values[index])
        fail($sformatf("queued reply %0d is %02h %04h, expected %02h %04h", index, reply_address[index],
                       reply_data[index], 8'(index), values[index]));
      if (index > 0 && reply_time[index] - reply_time[index - 1] > 1.5 * MOM_PERIOD)
        fail($sformatf("queued reply %0d left %0.2f ns after the previous, expected one clk_mom period", index,
                       reply_time[index] - reply_time[index - 1]));
    end
  endtask

  task automatic mom_reset_release_checks();
    int index;
    int position;
    logic [7:0] addresses [0:2];
    logic [15:0] values [0:2];

    addresses[0] = 8'h00;
    values[0] = 16'h5045;
    addresses[1] = 8'h01;
    values[1] = 16'd12;
    addresses[2] = 8'h02;
    values[2] = 16'd4;

    // replies held at the port by gate_ready low, then rst_mom_n
    clear_replies();
    ready_mode = 1;
    for (index = 0; index < 3; index++)
      send_word(read_word(addresses[index]), 4);
    settle(80);
    @(posedge clk_mom);
    #2.0;
    ready_mode = 0;
    gate_ready = 1'b1;
    reset_pulse(3'b100, 0);
    settle(120);
    position = 0;
    for (index = 0; index < reply_count; index++) begin
      while (position < 3 && (reply_address[index] != addresses[position] || reply_data[index] != values[position]))
        position++;
      if (position >= 3)
        fail($sformatf("reply %02h %04h after rst_mom_n is not one of the requested, in order", reply_address[index], reply_data[index]));
      position++;
    end
    $display("rst_mom_n with 3 replies waiting: %0d delivered", reply_count);

    // plain rst_mom_n, then reads on the first and the fifth clk_smp edge after it
    clear_replies();
    @(posedge clk_mom);
    #4.1;
    reset_pulse(3'b100, 0);
    send_word(read_word(8'h03), 1);
    send_word(read_word(8'h02), 4);
    settle(120);
    if (reply_count == 2)
      expect_replies("reads after rst_mom_n", 2, 8'h03, 16'h0000, 8'h02, 16'd4);
    else
      expect_replies("read on the fifth edge after rst_mom_n", 1, 8'h02, 16'd4, 8'h00, 16'h0);
  endtask

  task automatic core_reset_release_checks();
    int first;

    clear_replies();
    send_word(write_word(8'h01, 16'd7), 4);
    send_word(read_word(8'h01), 4);
    settle(120);
    expect_replies("EPOCHS before rst_core_n", 1, 8'h01, 16'd7, 8'h00, 16'h0);

    // writes and reads during rst_core_n are not accepted
    clear_replies();
    @(posedge clk_smp);
    #(SMP_PERIOD / 2.0);
    assert_resets(3'b001);
    send_word(write_word(8'h02, 16'd9), 4);
    send_word(read_word(8'h00), 4);
    #(SMP_PERIOD / 2.0);
    rst_core_n = 1'b1;
    send_word(read_word(8'h01), 1);
    settle(120);
    first = reply_count;
    if (first > 1 || (first == 1 && (reply_address[0] != 8'h01 || reply_data[0] != 16'd12)))
      fail($sformatf("read on the first edge after rst_core_n: %0d replies, first %02h %04h", first, reply_address[0], reply_data[0]));
    $display("read on the first clk_smp edge after rst_core_n: %0d replies", first);
    clear_replies();
    send_word(read_word(8'h02), 4);
    send_word(read_word(8'h01), 4);
    settle(120);
    expect_replies("registers after rst_core_n", 2, 8'h02, 16'd4, 8'h01, 16'd12);

    // a word on the fifth edge after rst_core_n alone is accepted
    clear_replies();
    @(posedge clk_smp);
    #(SMP_PERIOD / 2.0);
    reset_pulse(3'b001, 0);
    send_word(read_word(8'h00), 5);
    settle(120);
    expect_replies("word on edge 5 after rst_core_n", 1, 8'h00, 16'h5045, 8'h00, 16'h0);

    // and on the tenth edge after overlapping rst_core_n and rst_smp_n
    clear_replies();
    @(posedge clk_smp);
    #(SMP_PERIOD / 2.0);
    reset_pulse(3'b111, 0);
    send_word(read_word(8'h00), 10);
    settle(120);
    expect_replies("word on edge 10 after all resets", 1, 8'h00, 16'h5045, 8'h00, 16'h0);
  endtask

  // RANDOM TRAFFIC
  bit random_stop = 1'b0;

  // Each draw has its own statement, because the order in which a simulator evaluates
  // arguments is not fixed.
  task automatic random_packet(input logic [1:0] kind, input int length);
    int index;
    int gap;
    logic [1:0] word_kind;
    logic [31:0] payload;
    for (index = 0; index < length && !random_stop; index++) begin
      word_kind = (random_below(40) == 0) ? 2'b00 : kind;
      payload = random_word();
      gap = 4 + random_below(3);
      send_word({word_kind, payload}, gap);
    end
  endtask

  task automatic random_traffic();
    int choice;
    int gap;
    logic [7:0] address;
    logic [31:0] operation;
    logic [31:0] data;
    while (!random_stop) begin
      choice = random_below(10);
      if (choice < 3) begin
        address = random_word();
        if (random_below(4) != 0)
          address = address % 16;
        operation = random_word();
        data = random_word();
        gap = 4 + random_below(3);
        send_word(config_word(operation[1:0], address, data[15:0]), gap);
      end else if (choice < 6) begin
        random_packet(2'b01, 1 + random_below(72));
      end else begin
        random_packet(2'b10, 1 + random_below(100));
      end
    end
  endtask

  // RESET STEPPING
  realtime reply_latency;

  // The reset falls at offset ns from the edge that takes an ID read.
  task automatic step_one(input logic [2:0] which, input real offset, input string label);
    bit found;
    logic [15:0] data;
    int lead;

    clear_replies();
    lead = 2;
    while (lead * SMP_PERIOD + offset < 0.5)
      lead++;
    @(posedge clk_smp);
    fork
      send_word(read_word(8'h00), lead);
      begin
        #(lead * SMP_PERIOD + offset);
        reset_pulse(which, 0);
      end
    join
    settle(48);
    send_word(read_word(8'h02), 4);
    wait_reply(8'h02, 400, found, data);
    settle(8);
    if (!(reply_count == 1 && reply_address[0] == 8'h02 && reply_data[0] == 16'd4) &&
        !(reply_count == 2 && reply_address[0] == 8'h00 && reply_data[0] == 16'h5045 &&
          reply_address[1] == 8'h02 && reply_data[1] == 16'd4))
      fail($sformatf("%s at %0.2f ns: %0d replies, first %02h %04h", label, offset, reply_count, reply_address[0], reply_data[0]));
  endtask

  task automatic measure_latency();
    bit found;
    logic [15:0] data;
    realtime sent;
    int waited;
    clear_replies();
    @(posedge clk_smp);
    sent = $realtime + 2.0 * SMP_PERIOD;
    send_word(read_word(8'h00), 2);
    found = 1'b0;
    for (waited = 0; waited < 4000 && !found; waited++) begin
      @(posedge clk_mom);
      found = reply_count > 0;
    end
    if (!found) begin
      fail("no reply to an ID read");
      finish_run();
    end
    reply_latency = $realtime - sent;
    settle(40);
    $display("status read to reply at the port: %0.1f ns", reply_latency);
  endtask

  // RUNS
  task automatic run_resets();
    int traffic_edges;
    real reset_offset;

    start_test();
    monitor_mode = MON_STRUCT;

    // random start state
    ready_mode = 2;
    ready_percent = 70;
    random_stop = 1'b0;
    traffic_edges = 1600 + random_below(800);
    reset_offset = random_below(25000) / 1000.0;
    fork
      random_traffic();
      begin
        repeat (traffic_edges) @(posedge clk_smp);
        #(reset_offset);
        random_stop = 1'b1;
        reset_pulse(3'b111, 0);
      end
    join
    ready_mode = 0;
    $display("random traffic: %0d lines before the resets", lines_received);
    settle(80);

    // directed checks, one domain at a time
    lines_received = 0;
    gate_drain_checks();
    smp_reset_release_checks();
    mom_reset_release_checks();
    core_reset_release_checks();
    if (lines_received != 0)
      fail($sformatf("%0d line packets during the directed reset checks", lines_received));
    core_fresh = 1'b1;

    play_case("resets_a");
    play_case("resets_b");
    play_case("resets_c");
  endtask

  task automatic run_resets_step();
    int step;
    real start;
    real increment;

    start_test();
    monitor_mode = MON_STRUCT;
    ready_mode = 0;
    settle(40);
    measure_latency();
    increment = core_period / 2.0;

    // through a sample FIFO transfer
    for (step = 0; step < 21; step++) begin
      start = -5.0 + step * increment;
      step_one(3'b010, start, "rst_smp_n across a sample FIFO transfer");
      step_one(3'b001, start, "rst_core_n across a sample FIFO transfer");
      step_one(3'b111, start, "all resets across a sample FIFO transfer");
    end

    // through a gate FIFO transfer
    for (step = 0; step < 24; step++) begin
      start = reply_latency - 90.0 + step * increment;
      step_one(3'b001, start, "rst_core_n across a gate FIFO transfer");
      step_one(3'b100, start, "rst_mom_n across a gate FIFO transfer");
      step_one(3'b111, start, "all resets across a gate FIFO transfer");
    end
    if (lines_received != 0)
      fail($sformatf("%0d line packets while stepping resets", lines_received));
  endtask

  // WORKLOAD
  // Sustained full pulses at a PRT of +prt_us (500 by default). The rated PRF is 2 kHz at one
  // lane and 2.5 kHz at two and three: at the rated PRT no pulse may be dropped and the run
  // prints the latency figure, and one lane at 400 us is an overload run that must drop pulses
  // and flag each drop in the next line header.
  task automatic run_workload();
    int rated_us;
    string name;
    bit overload;

    rated_us = (lanes == 1) ? 500 : 400;
    if (prt_us == 500 && lanes == 1)
      name = "workload_500us_lanes_1";
    else if (prt_us == 400)
      name = (lanes == 1) ? "workload_400us_lanes_1" : "workload_400us_lanes_2_3";
    else begin
      fail($sformatf("no workload case at a %0d us PRT for %0d lanes (500 us at one lane, 400 us at any)", prt_us, lanes));
      finish_run();
    end
    overload = prt_us < rated_us;
    if (overload)
      $display("workload at a %0d us PRT, %0d lanes rated for %0d us: overload run", prt_us, lanes, rated_us);
    else
      $display("workload at a %0d us PRT, %0d lanes rated for %0d us: rated run", prt_us, lanes, rated_us);

    start_test();
    play_case(name);
    $display("workload: %0d lines, %0d full, %0d bursts opened a pulse, %0d headers with PULSE_DROPPED, %0d dropped in line info, DROPPED reads %0d",
             case_lines, full_lines, opens, flagged_headers, dropped_in_info, dropped_reply);
    if (pulse_cycles_max == 0)
      fail("no pulse latency measured");
    if (lines_unspaced != 0 || interval_checks == 0)
      fail($sformatf("gate spacing went unchecked on %0d workload lines", lines_unspaced));
    if (dropped_replies != 1)
      fail($sformatf("%0d replies to the DROPPED read, expected 1", dropped_replies));
    if (int'(dropped_reply) != dropped_in_info)
      fail($sformatf("DROPPED reads %0d, but the line info words count %0d dropped pulses", dropped_reply, dropped_in_info));
    if (!overload) begin
      if (full_lines < 6 || full_lines != case_lines || opens != case_lines)
        fail($sformatf("%0d full lines of %0d lines from %0d pulses, expected at least 6 and all full", full_lines,
                       case_lines, opens));
      if (flagged_headers != 0 || dropped_in_info != 0 || dropped_reply != 0)
        fail($sformatf("pulses dropped at the rated PRT: %0d headers with PULSE_DROPPED, DROPPED reads %0d",
                       flagged_headers, dropped_reply));
      $display("FIGURE pulse_cycles %0d", pulse_cycles_max);
    end else begin
      if (flagged_headers == 0 || dropped_in_info == 0 || dropped_reply == 0)
        fail($sformatf("no pulse dropped in the overload run: %0d headers with PULSE_DROPPED, DROPPED reads %0d",
                       flagged_headers, dropped_reply));
      $display("workload overload: latency up to %0d cycles, no figure", pulse_cycles_max);
    end
  endtask

  // SATURATION BOUND
  // Every gate of these lines leaves with I or Q at full scale. No target is valid, so the taps
  // are the unit impulse rotated by the phase of the one-word burst (20000, 0), which rounds
  // tap 0 to (16384, -1), and a half at 0x7FFF or 0x8000 stays there.
  task automatic clipped_pulse(input int gates);
    int index;
    send_word({2'b01, 16'd20000, 16'd0}, 4);
    for (index = 0; index < gates; index++) begin
      if (index % 2 == 0)
        send_word({2'b10, 16'h7FFF, 16'(index)}, 4);
      else
        send_word({2'b10, 16'(index), 16'h8000}, 4);
    end
  endtask

  task automatic read_saturated(input string label, input int expected);
    bit found;
    logic [15:0] data;
    clear_replies();
    send_word(read_word(8'h0F), 4);
    wait_reply(8'h0F, 800, found, data);
    if (!found)
      fail($sformatf("%s: no reply to the SATURATED read", label));
    else if (int'(data) != expected)
      fail($sformatf("%s: SATURATED reads %0d, expected %0d", label, data, expected));
    else
      $display("%s: SATURATED reads %0d", label, data);
  endtask

  task automatic wait_port_lines(input int count, input string label);
    int waited;
    for (waited = 0; waited < 40000 && lines_received < count; waited++)
      @(posedge clk_smp);
    if (lines_received != count) begin
      fail($sformatf("%s: %0d lines received, expected %0d", label, lines_received, count));
      finish_run();
    end
    settle(100);
  endtask

  task automatic run_saturated_bound();
    int slot;
    int index;
    realtime first;

    start_test();
    monitor_mode = MON_STRUCT;
    ready_mode = 0;
    lines_received = 0;
    send_word(write_word(8'h05, 16'd2048), 4);
    read_saturated("bound, after reset", 0);

    // 31 lines of 2,048 gates and one of 2,046, at a PRT that the array keeps up with. A line
    // takes 2,048 P clk_core cycles, about 682 P clk_smp cycles.
    slot = 682 * gate_period_cycles + 400;
    if (slot < 8300)
      slot = 8300;
    first = $realtime;
    for (index = 0; index < 32; index++) begin
      if (index == 31)
        send_word(write_word(8'h05, 16'd2046), 4);
      clipped_pulse((index == 31) ? 2046 : 2048);
      send_word(read_word(8'h0F), 4);
      while ($realtime - first < (index + 1) * slot * SMP_PERIOD)
        @(posedge clk_smp);
    end
    wait_port_lines(32, "bound");
    $display("bound: %0d full-scale gates in 32 lines", port_clipped);
    if (port_clipped != 31 * 2048 + 2046)
      fail($sformatf("bound: %0d gates left with I or Q at full scale, expected every gate", port_clipped));
    read_saturated("bound, one below", 65534);

    // the gate that reaches the bound, then two more
    send_word(write_word(8'h05, 16'd1), 4);
    clipped_pulse(1);
    wait_port_lines(33, "bound");
    read_saturated("bound, at the bound", 65535);
    send_word(write_word(8'h05, 16'd2), 4);
    clipped_pulse(2);
    wait_port_lines(34, "bound");
    read_saturated("bound, past the bound", 65535);
    if (port_clipped != 65537)
      fail($sformatf("bound: %0d full-scale gates in all, expected 65537", port_clipped));
  endtask

  // One test, or several in one run when +test lists them with commas.
  bit powered = 1'b0;

  task automatic start_test();
    if (!powered)
      power_on();
    else begin
      all_resets();
      settle(40);
      core_fresh = 1'b1;
    end
    powered = 1'b1;
  endtask

  task automatic run_test(input string name);
    $display("run %s, clk_core %0.3f ns, seed %0d", name, core_period, seed);
    if (name == "workload") begin
      run_workload();
    end else if (name == "resets") begin
      run_resets();
    end else if (name == "resets_step") begin
      run_resets_step();
    end else if (name == "seeds") begin
      start_test();
      play_case("seeds");
      play_case("seeds_after");
    end else if (name == "short") begin
      start_test();
      check_line_before_next = 1'b1;
      play_case("short");
      check_line_before_next = 1'b0;
    end else if (name == "saturated") begin
      start_test();
      play_case("saturated");
      play_case("saturated_after");
    end else if (name == "saturated_bound") begin
      run_saturated_bound();
    end else if (name == "clock_stop") begin
      start_test();
      play_case("clock_stop");
    end else if (name == "overrun") begin
      start_test();
      play_case($sformatf("overrun_lanes_%0d", lanes));
    end else if (name == "malformed" || name == "solver" || name == "registers" || name == "backpressure") begin
      start_test();
      play_case(name);
    end else begin
      // Any other name plays the case of that name, and fails when it has no files.
      start_test();
      play_case(name);
    end
  endtask

  initial begin
    string tests [$];
    int from;
    int index;

    #0.2;
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    ready_state = ready_state ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    if (ready_state == 0)
      ready_state = 32'h1;
    from = 0;
    for (index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (tests[index])
      watchdog_ns += (tests[index] == "saturated_bound") ? 12.0e6 :
                     (tests[index] == "workload" || tests[index] == "overrun") ? 4.0e6 : 3.0e6;
    foreach (tests[index])
      run_test(tests[index]);
    finish_run();
  end

endmodule
