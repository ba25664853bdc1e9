// Shift bench for the stitched netlist: chain lengths, chain contents and RAM contents.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RAMS = 6;
  localparam int DEFAULT_LIMIT = 4096;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_mom = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_mom_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [33:0] smp_data = '0;
  logic        gate_valid;
  logic        gate_ready = 1'b0;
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

  // RAM ACCESS
  // Contents are reached through the kit's functional model, so FUNCTIONAL must be defined.
  int changed_words[RAMS];
  int enabled_edges[RAMS];

  function automatic logic [63:0] fill(input int ram, input int address);
    logic [31:0] low;
    logic [31:0] high;
    low = 32'(address) * 32'h9E37_79B1 ^ 32'(ram) * 32'h85EB_CA6B;
    high = ~low ^ {8'(ram), 12'(address), 12'hA5C};
    return {high, low};
  endfunction

  function automatic string ram_name(input int ram);
    case (ram)
      0: return "u_line_ram0";
      1: return "u_line_ram1";
      2: return "u_line_ram2";
      3: return "u_line_ram3";
      4: return "u_burst_ram";
      default: return "u_tap_ram";
    endcase
  endfunction

  function automatic logic [RAMS-1:0] ram_enables();
    return {dut.\u_tap_ram.u_macro .A_MEN,
            dut.\u_burst_ram.u_macro .A_MEN,
            dut.\u_line_ram3.u_macro .A_MEN,
            dut.\u_line_ram2.u_macro .A_MEN,
            dut.\u_line_ram1.u_macro .A_MEN,
            dut.\u_line_ram0.u_macro .A_MEN};
  endfunction

  task automatic preload_rams();
    for (int address = 0; address < 512; address++) begin
      dut.\u_line_ram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = fill(0, address);
      dut.\u_line_ram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = fill(1, address);
      dut.\u_line_ram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = fill(2, address);
      dut.\u_line_ram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = fill(3, address);
    end
    for (int address = 0; address < 256; address++) begin
      dut.\u_burst_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = fill(4, address) & 64'hFFFF_FFFF;
    end
    for (int address = 0; address < 64; address++) begin
      dut.\u_tap_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = fill(5, address);
    end
  endtask

  task automatic compare_rams();
    for (int ram = 0; ram < RAMS; ram++) begin
      changed_words[ram] = 0;
    end
    for (int address = 0; address < 512; address++) begin
      if (dut.\u_line_ram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== fill(0, address)) changed_words[0]++;
      if (dut.\u_line_ram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== fill(1, address)) changed_words[1]++;
      if (dut.\u_line_ram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== fill(2, address)) changed_words[2]++;
      if (dut.\u_line_ram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== fill(3, address)) changed_words[3]++;
    end
    for (int address = 0; address < 256; address++) begin
      if (dut.\u_burst_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'(fill(4, address))) changed_words[4]++;
    end
    for (int address = 0; address < 64; address++) begin
      if (dut.\u_tap_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== fill(5, address)) changed_words[5]++;
    end
  endtask

  // SHIFT CYCLE
  // scan_out is sampled and scan_in driven while scan_clk is low, so the bit
  // driven in cycle t comes out in cycle t + length. A RAM enable counts when
  // it is not low at a rising scan_clk edge.
  task automatic shift_cycle(input logic [7:0] data_in, output logic [7:0] data_out);
    logic [RAMS-1:0] enables;
    data_out = scan_out;
    scan_in = data_in;
    #20;
    enables = ram_enables();
    for (int ram = 0; ram < RAMS; ram++) begin
      if (enables[ram] !== 1'b0) begin
        enabled_edges[ram]++;
      end
    end
    scan_clk = 1'b1;
    #20;
    scan_clk = 1'b0;
  endtask

  // PATTERN
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
  endfunction

  int         traced[CHAINS];
  int         measured[CHAINS];
  int         length[CHAINS];
  int         pulses[CHAINS];
  int         mismatches[CHAINS];
  int         first_mismatch[CHAINS];
  int         shift_changed[RAMS];
  logic [31:0] lfsr[CHAINS];
  logic [7:0] sent[];
  logic [7:0] invert;
  logic [7:0] sample;
  logic [7:0] data;
  logic [7:0] expected;
  logic [RAMS-1:0] exit_enables;
  int         exit_edges;
  int         plusarg;
  int         limit;
  int         longest;
  int         pattern_cycles;
  bit         failed;
  bit         chain_failed;
  bit         ram_failed;

  initial begin
    // Expected lengths and polarity from the netlist, when the script found them
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), plusarg)) begin
        plusarg = -1;
      end
      traced[chain] = plusarg;
      if (traced[chain] > longest) begin
        longest = traced[chain];
      end
    end
    if (!$value$plusargs("invert=%h", invert)) begin
      invert = '0;
    end
    limit = longest > 0 ? longest + 16 : DEFAULT_LIMIT;
    failed = 0;
    for (int ram = 0; ram < RAMS; ram++) begin
      enabled_edges[ram] = 0;
    end

    // ENTER SHIFT
    preload_rams();
    #100;
    scan_mode = 1'b1;
    #40;
    scan_en = 1'b1;
    #40;

    // FLUSH AND MARKER
    // A single 1 follows a flush of 0s, and the cycle in which it appears
    // at scan_out gives the length of the chain.
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift_cycle(8'h00, sample);
    end
    shift_cycle(8'hFF, sample);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      pulses[chain] = 0;
      if (sample[chain] !== invert[chain]) begin
        $display("chain %0d: scan_out is %b after a flush of %0d cycles", chain, sample[chain], limit);
        failed = 1;
      end
    end
    for (int cycle = 1; cycle <= limit; cycle++) begin
      shift_cycle(8'h00, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sample[chain] !== invert[chain]) begin
          pulses[chain]++;
          if (measured[chain] < 0) begin
            measured[chain] = cycle;
          end
        end
      end
    end

    // PSEUDO-RANDOM PATTERN
    // Every chain gets its own sequence, long enough to fill the longest
    // chain and empty it again.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
      length[chain] = measured[chain] > 0 ? measured[chain] : traced[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    pattern_cycles = 2 * limit;
    sent = new[pattern_cycles];
    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      sent[cycle] = data;
      shift_cycle(data, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]] ^ invert;
          if (sample[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end
    compare_rams();
    for (int ram = 0; ram < RAMS; ram++) begin
      shift_changed[ram] = changed_words[ram];
    end

    // LEAVE SHIFT
    // The resets stay asserted while scan_mode falls and for their minimum
    // lengths afterwards, with the functional clocks running.
    scan_en = 1'b0;
    #40;
    scan_mode = 1'b0;
    exit_edges = 0;
    fork
      repeat (60) #4.1665 clk_core = ~clk_core;
      repeat (20) #12.5 clk_smp = ~clk_smp;
      repeat (50) #5 clk_mom = ~clk_mom;
      repeat (30) begin
        @(negedge clk_core);
        exit_enables = ram_enables();
        for (int ram = 0; ram < RAMS; ram++) begin
          if (exit_enables[ram] !== 1'b0) begin
            exit_edges++;
          end
        end
      end
    join
    #20;
    compare_rams();
    for (int ram = 0; ram < RAMS; ram++) begin
      if (changed_words[ram] != shift_changed[ram]) begin
        $display("%s: %0d words changed while leaving shift", ram_name(ram), changed_words[ram] - shift_changed[ram]);
        failed = 1;
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_failed = measured[chain] < 0 || pulses[chain] != 1 || mismatches[chain] != 0
                     || (traced[chain] >= 0 && measured[chain] != traced[chain]);
      $display("chain %0d length %0d traced %0d marker_pulses %0d mismatches %0d first_mismatch %0d %s",
               chain, measured[chain], traced[chain], pulses[chain], mismatches[chain],
               first_mismatch[chain], chain_failed ? "FAIL" : "pass");
      failed |= chain_failed;
    end
    for (int ram = 0; ram < RAMS; ram++) begin
      ram_failed = shift_changed[ram] != 0 || enabled_edges[ram] != 0;
      $display("ram %s words_changed %0d enabled_edges %0d %s",
               ram_name(ram), shift_changed[ram], enabled_edges[ram], ram_failed ? "FAIL" : "pass");
      failed |= ram_failed;
    end
    $display("ram enables on %0d clk_core edges while leaving shift", exit_edges);
    if (exit_edges != 0) begin
      failed = 1;
    end
    $display("shift cycles %0d", 2 * limit + 1 + pattern_cycles);
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
