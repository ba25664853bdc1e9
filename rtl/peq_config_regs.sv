// Register file, target writes and status requests.
module peq_config_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION WORD
  input  logic        config_valid,
  input  logic [1:0]  config_op,
  input  logic [7:0]  config_address,
  input  logic [15:0] config_data,

  // COUNTED EVENTS
  input  logic        open_valid,
  input  logic        pulse_dropped,
  input  logic        pulse_lost,
  input  logic        gate_clipped,

  // STATUS SOURCES
  input  logic [1:0]  window_owned,
  input  logic [1:0]  line_owned,
  input  logic [1:0]  bank_in_use,
  input  logic [3:0]  seed_valid,
  input  logic [1:0]  last_solved,

  // SETTINGS
  output logic [4:0]  epochs,
  output logic [3:0]  mu_shift,
  output logic [5:0]  ref_index,
  output logic        target_bank,
  output logic [11:0] gates,
  output logic [1:0]  target_valid,

  // TARGET WRITE
  output logic        target_req,
  output logic [7:0]  target_addr,
  output logic [31:0] target_wdata,
  input  logic        target_gnt,

  // REPLIES AND EVENTS
  output logic        config_refused,
  output logic        reply_valid,
  output logic [7:0]  reply_address,
  output logic [15:0] reply_data
);

  localparam logic [7:0] PASS_CYCLES = 8'((16 + LANES - 1) / LANES);
  localparam logic [15:0] EPOCH_LIMIT = (LANES == 1) ? 16'd12 : (LANES == 2) ? 16'd24 : 16'd31;
  localparam logic [15:0] GATE_LIMIT = 16'd2048;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_EPOCHS = 8'h01;
  localparam logic [7:0] ADDR_MU_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_REF_INDEX = 8'h03;
  localparam logic [7:0] ADDR_TARGET_BANK = 8'h04;
  localparam logic [7:0] ADDR_GATES = 8'h05;
  localparam logic [7:0] ADDR_TGT_POINTER = 8'h06;
  localparam logic [7:0] ADDR_TGT_I = 8'h07;
  localparam logic [7:0] ADDR_TGT_Q = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h09;
  localparam logic [7:0] ADDR_PULSES = 8'h0a;
  localparam logic [7:0] ADDR_DROPPED = 8'h0b;
  localparam logic [7:0] ADDR_LOST = 8'h0c;
  localparam logic [7:0] ADDR_REFUSED = 8'h0d;
  localparam logic [7:0] ADDR_LANES = 8'h0e;
  localparam logic [7:0] ADDR_SATURATED = 8'h0f;

  logic [1:0]  op;
  logic [7:0]  address;
  logic [15:0] data;
  logic        write;
  logic        read;
  logic        commit;
  logic        refuse;

  logic        pointer_bank;
  logic [5:0]  pointer_word;
  logic [15:0] target_i;
  logic [15:0] pulses;
  logic [15:0] dropped;
  logic [15:0] lost;
  logic [15:0] refused;
  logic [15:0] saturated;
  logic [15:0] status;
  logic [15:0] read_value;
  logic        register_clock;

  // DECODE
  assign op = config_op;
  assign address = config_address;
  assign data = config_data;
  assign write = config_valid & (op == 2'b01);
  assign read = config_valid & (op == 2'b10);
  assign commit = write & (address == ADDR_TGT_Q);
  assign refuse = commit & bank_in_use[pointer_bank];

  // SETTINGS

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      epochs <= 5'd12;
      mu_shift <= 4'd4;
      ref_index <= 6'd0;
      target_bank <= 1'b0;
      gates <= 12'd2048;
      target_i <= 16'd0;
    end else if (write) begin
      case (address)
        ADDR_EPOCHS: epochs <= (data > EPOCH_LIMIT) ? EPOCH_LIMIT[4:0] : data[4:0];
        ADDR_MU_SHIFT: mu_shift <= data[3:0];
        ADDR_REF_INDEX: ref_index <= data[5:0];
        ADDR_TARGET_BANK: target_bank <= data[0];
        ADDR_GATES: gates <= (data == 16'd0 || data > GATE_LIMIT) ? GATE_LIMIT[11:0] : data[11:0];
        ADDR_TGT_I: target_i <= data;
        default: begin
        end
      endcase
    end
  end

  // TARGET POINTER AND VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_bank <= 1'b0;
      pointer_word <= 6'd0;
      target_valid <= 2'b00;
    end else if (write && address == ADDR_TGT_POINTER) begin
      pointer_bank <= data[6];
      pointer_word <= data[5:0];
    end else if (commit && !refuse) begin
      pointer_word <= pointer_word + 6'd1;
      if (pointer_word == 6'd0) begin
        target_valid[pointer_bank] <= 1'b0;
      end
      if (pointer_word == 6'd63) begin
        target_valid[pointer_bank] <= 1'b1;
      end
    end
  end

  // Words reach the decoder at least 11 cycles apart and capture writes one word per burst word, so
  // one pending target write is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_req <= 1'b0;
    end else if (commit && !refuse) begin
      pending_write_kept: assert (!target_req || target_gnt);
      target_req <= 1'b1;
    end else if (target_gnt) begin
      target_req <= 1'b0;
    end
  end

  always_ff @(posedge register_clock) begin
    if (commit && !refuse) begin
      target_addr <= {1'b1, pointer_bank, pointer_word};
      target_wdata <= {target_i, data};
    end
  end

  // COUNTERS
  // A counter loads on its event while it can still count.
  logic [4:0] count_enable;

  assign count_enable[0] = open_valid;
  assign count_enable[1] = pulse_dropped && dropped != 16'hffff;
  assign count_enable[2] = pulse_lost && lost != 16'hffff;
  assign count_enable[3] = refuse && refused != 16'hffff;
  assign count_enable[4] = gate_clipped && saturated != 16'hffff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_refused <= 1'b0;
    end else begin
      config_refused <= refuse;
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      pulses <= 16'd0;
    end else if (count_enable[0]) begin
      pulses <= pulses + 16'd1;
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (count_enable[1]) begin
      dropped <= dropped + 16'd1;
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 16'd0;
    end else if (count_enable[2]) begin
      lost <= lost + 16'd1;
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 16'd0;
    end else if (count_enable[3]) begin
      refused <= refused + 16'd1;
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 16'd0;
    end else if (count_enable[4]) begin
      saturated <= saturated + 16'd1;
    end
  end

  // STATUS REPLY
  assign status = {2'b00, last_solved, seed_valid, target_valid, bank_in_use, line_owned, window_owned};

  always_comb begin
    case (address)
      ADDR_ID: read_value = 16'h5045;
      ADDR_EPOCHS: read_value = {11'd0, epochs};
      ADDR_MU_SHIFT: read_value = {12'd0, mu_shift};
      ADDR_REF_INDEX: read_value = {10'd0, ref_index};
      ADDR_TARGET_BANK: read_value = {15'd0, target_bank};
      ADDR_GATES: read_value = {4'd0, gates};
      ADDR_TGT_POINTER: read_value = {9'd0, pointer_bank, pointer_word};
      ADDR_TGT_I: read_value = target_i;
      ADDR_STATUS: read_value = status;
      ADDR_PULSES: read_value = pulses;
      ADDR_DROPPED: read_value = dropped;
      ADDR_LOST: read_value = lost;
      ADDR_REFUSED: read_value = refused;
      ADDR_LANES: read_value = {PASS_CYCLES, 6'd0, 2'(LANES)};
      ADDR_SATURATED: read_value = saturated;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= read;
    end
  end

  always_ff @(posedge register_clock) begin
    if (read) begin
      reply_address <= address;
      reply_data <= read_value;
    end
  end

  // REGISTER CLOCK
  // Every register here loads on a configuration word or a counted event,
  // so they share one clock gate that opens on any of them.
  peq_clock_gate u_register_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (write | read | (commit & !refuse) | |count_enable),
    .scan_en     (scan_en),
    .gated_clock (register_clock)
  );

endmodule
