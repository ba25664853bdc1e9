// Burst RAM port shared by capture, target writes and the solver.
module peq_burst_store (
  input  logic        clk,
  input  logic        rst_n,

  // CAPTURE
  input  logic        capture_req,
  input  logic [7:0]  capture_addr,
  input  logic [31:0] capture_wdata,
  output logic        capture_gnt,

  // TARGET WRITE
  input  logic        target_req,
  input  logic [7:0]  target_addr,
  input  logic [31:0] target_wdata,
  output logic        target_gnt,

  // SOLVER
  input  logic        solver_req,
  input  logic        solver_we,
  input  logic [7:0]  solver_addr,
  input  logic [31:0] solver_wdata,
  output logic        solver_gnt,
  output logic        solver_rvalid,
  output logic [31:0] solver_rdata,

  // RAM
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data
);

  logic [2:0] reading;

  // FIXED PRIORITY
  assign capture_gnt = capture_req;
  assign target_gnt = target_req & ~capture_req;
  assign solver_gnt = solver_req & ~capture_req & ~target_req;

  assign ram_enable = capture_req | target_req | solver_req;
  assign ram_write = capture_req | target_req | (solver_req & solver_we);

  always_comb begin
    if (capture_req) begin
      ram_address = capture_addr;
      ram_write_data = capture_wdata;
    end else if (target_req) begin
      ram_address = target_addr;
      ram_write_data = target_wdata;
    end else begin
      ram_address = solver_addr;
      ram_write_data = solver_wdata;
    end
  end

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 3'b000;
    end else begin
      reading <= {reading[1:0], solver_gnt & ~solver_we};
    end
  end

  assign solver_rvalid = reading[2];
  assign solver_rdata = ram_read_data;

endmodule
