// Tap RAM port shared by the solver and the equalizer.
module peq_tap_store (
  input  logic        clk,
  input  logic        rst_n,

  // SOLVER
  input  logic        solver_req,
  input  logic        solver_we,
  input  logic [5:0]  solver_addr,
  input  logic [63:0] solver_wdata,
  output logic        solver_gnt,
  output logic        solver_rvalid,
  output logic [63:0] solver_rdata,

  // EQUALIZER
  input  logic        equalizer_req,
  input  logic [5:0]  equalizer_addr,
  output logic        equalizer_gnt,
  output logic        equalizer_rvalid,
  output logic [63:0] equalizer_rdata,

  // RAM
  output logic        ram_enable,
  output logic        ram_write,
  output logic [5:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  logic [2:0] solver_reading;
  logic [2:0] equalizer_reading;

  // FIXED PRIORITY
  assign solver_gnt = solver_req;
  assign equalizer_gnt = equalizer_req & ~solver_req;

  assign ram_enable = solver_req | equalizer_req;
  assign ram_write = solver_req & solver_we;
  assign ram_address = solver_req ? solver_addr : equalizer_addr;
  assign ram_write_data = solver_wdata;

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_reading <= 3'b000;
      equalizer_reading <= 3'b000;
    end else begin
      solver_reading <= {solver_reading[1:0], solver_gnt & ~solver_we};
      equalizer_reading <= {equalizer_reading[1:0], equalizer_gnt};
    end
  end

  assign solver_rvalid = solver_reading[2];
  assign solver_rdata = ram_read_data;
  assign equalizer_rvalid = equalizer_reading[2];
  assign equalizer_rdata = ram_read_data;

endmodule
