// Echo writer and line RAM ports for the two range lines.
module peq_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ECHO WORDS
  input  logic        echo_valid,
  input  logic        echo_line,
  input  logic [10:0] echo_gate,
  input  logic [31:0] echo_data,
  input  logic        close_valid,
  input  logic        close_line,
  input  logic [11:0] close_count,
  input  logic        close_cut,

  // LINE COMPLETE
  output logic        line_done_valid,
  output logic        line_done_line,
  output logic [11:0] line_done_count,
  output logic        line_done_cut,

  // EQUALIZER READ
  input  logic        line_req,
  input  logic [10:0] line_addr,
  output logic        line_gnt,
  output logic        line_rvalid,
  output logic [63:0] line_rdata,

  // RAMS
  output logic        ram0_enable,
  output logic        ram0_write,
  output logic [8:0]  ram0_address,
  output logic        ram1_enable,
  output logic        ram1_write,
  output logic [8:0]  ram1_address,
  output logic        ram2_enable,
  output logic        ram2_write,
  output logic [8:0]  ram2_address,
  output logic        ram3_enable,
  output logic        ram3_write,
  output logic [8:0]  ram3_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram0_read_data,
  input  logic [63:0] ram1_read_data,
  input  logic [63:0] ram2_read_data,
  input  logic [63:0] ram3_read_data
);

  logic [31:0] held;             // even gate waiting for its pair
  logic        write_now;
  logic [1:0]  write_ram;
  logic [8:0]  write_address;
  logic [3:0]  write_hit;
  logic [1:0]  read_ram;
  logic [3:0]  read_hit;
  logic [2:0]  reading;
  logic [1:0]  read_ram_1;
  logic [1:0]  read_ram_2;
  logic [1:0]  read_ram_3;
  logic        hold_clock;

  // ECHO WRITER
  // An odd gate completes its word. A closing line with an odd count writes its last gate alone,
  // with the upper gate zero.
  assign write_now = echo_valid ? (echo_gate[0] | close_valid) : (close_valid & close_count[0]);
  assign write_ram[1] = echo_valid ? echo_line : close_line;
  assign write_ram[0] = echo_valid ? echo_gate[10] : close_count[10];
  assign write_address = echo_valid ? echo_gate[9:1] : close_count[9:1];
  assign ram_write_data[63:32] = (echo_valid & echo_gate[0]) ? echo_data : 32'd0;
  assign ram_write_data[31:0] = (echo_valid & ~echo_gate[0]) ? echo_data : held;

  always_ff @(posedge hold_clock) begin
    if (echo_valid && !echo_gate[0]) begin
      held <= echo_data;
    end
  end

  // The line is reported one cycle after its last write, so its reads follow that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done_valid <= 1'b0;
    end else begin
      line_done_valid <= close_valid;
    end
  end

  always_ff @(posedge hold_clock) begin
    if (close_valid) begin
      line_done_line <= close_line;
      line_done_count <= close_count;
      line_done_cut <= close_cut;
    end
  end

  // RAM SELECT
  // Echo writes always win, so the decoder never stalls. The equalizer only reads a complete line,
  // which is never the line being written.
  assign read_ram = line_addr[10:9];
  assign write_hit[0] = write_now & (write_ram == 2'd0);
  assign write_hit[1] = write_now & (write_ram == 2'd1);
  assign write_hit[2] = write_now & (write_ram == 2'd2);
  assign write_hit[3] = write_now & (write_ram == 2'd3);
  assign read_hit[0] = line_req & (read_ram == 2'd0);
  assign read_hit[1] = line_req & (read_ram == 2'd1);
  assign read_hit[2] = line_req & (read_ram == 2'd2);
  assign read_hit[3] = line_req & (read_ram == 2'd3);
  assign line_gnt = line_req & ~(|(write_hit & read_hit));

  assign ram0_enable = write_hit[0] | read_hit[0];
  assign ram0_write = write_hit[0];
  assign ram0_address = write_hit[0] ? write_address : line_addr[8:0];
  assign ram1_enable = write_hit[1] | read_hit[1];
  assign ram1_write = write_hit[1];
  assign ram1_address = write_hit[1] ? write_address : line_addr[8:0];
  assign ram2_enable = write_hit[2] | read_hit[2];
  assign ram2_write = write_hit[2];
  assign ram2_address = write_hit[2] ? write_address : line_addr[8:0];
  assign ram3_enable = write_hit[3] | read_hit[3];
  assign ram3_write = write_hit[3];
  assign ram3_address = write_hit[3] ? write_address : line_addr[8:0];

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 3'b000;
    end else begin
      reading <= {reading[1:0], line_gnt};
    end
  end

  always_ff @(posedge clk) begin
    read_ram_1 <= read_ram;
    read_ram_2 <= read_ram_1;
    read_ram_3 <= read_ram_2;
  end

  assign line_rvalid = reading[2];

  always_comb begin
    case (read_ram_3)
      2'd0: line_rdata = ram0_read_data;
      2'd1: line_rdata = ram1_read_data;
      2'd2: line_rdata = ram2_read_data;
      default: line_rdata = ram3_read_data;
    endcase
  end

  // HOLD CLOCK
  // The held gate and the line report share one clock gate, which opens on
  // either load.
  peq_clock_gate u_hold_gate (
    .clock       (clk),
    .reset_n     (1'b1),
    .enable      ((echo_valid & !echo_gate[0]) | close_valid),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

endmodule
