// Complex MAC array shared by the LMS solver and the equalizer.
module peq_mac_array #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 solver_issue,
  input  logic                 solver_first,
  input  logic                 solver_last,
  input  logic                 solver_conjugate,
  input  logic [LANES*32-1:0]  solver_operand_a,
  input  logic [LANES*32-1:0]  solver_operand_b,

  input  logic                 equalizer_issue,
  input  logic                 equalizer_first,
  input  logic                 equalizer_last,
  input  logic [LANES*32-1:0]  equalizer_operand_a,
  input  logic [LANES*32-1:0]  equalizer_operand_b,

  output logic [LANES*66-1:0]  product,             // lane l at [66l +: 66]
  output logic [75:0]          sum,                 // {I[37:0], Q[37:0]}
  output logic                 solver_sum_valid,
  output logic                 equalizer_sum_valid
);

  // CLIENT SELECT

  // Only one job runs at a time, so the solver simply wins when it issues.
  logic                 issue;
  logic                 first;
  logic                 last;
  logic                 conjugate;
  logic [LANES*32-1:0]  operand_a;
  logic [LANES*32-1:0]  operand_b;

  assign issue = solver_issue | equalizer_issue;
  assign first = solver_issue ? solver_first : equalizer_first;
  assign last = solver_issue ? solver_last : equalizer_last;
  assign conjugate = solver_issue & solver_conjugate;
  assign operand_a = solver_issue ? solver_operand_a : equalizer_operand_a;
  assign operand_b = solver_issue ? solver_operand_b : equalizer_operand_b;

  // LANES

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    peq_mac_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .operand_a (operand_a[32*lane +: 32]),
      .operand_b (operand_b[32*lane +: 32]),
      .conjugate (conjugate),
      .product   (product[66*lane +: 66])
    );
  end

  // CONTROL ALONGSIDE THE LANES

  logic [2:0] valid_pipe;
  logic [2:0] first_pipe;
  logic [2:0] last_pipe;
  logic [2:0] solver_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      solver_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], issue};
      first_pipe <= {first_pipe[1:0], first};
      last_pipe <= {last_pipe[1:0], last};
      solver_pipe <= {solver_pipe[1:0], solver_issue};
    end
  end

  // ACCUMULATE

  // The lane products and the accumulator are reduced by carry-save stages
  // ahead of one carry-propagate adder, because a chain of adders does not
  // fit the cycle at three lanes.
  logic signed [37:0] accumulator_real;
  logic signed [37:0] accumulator_imag;
  logic signed [37:0] term_real [LANES+1];
  logic signed [37:0] term_imag [LANES+1];
  logic signed [37:0] total_real;
  logic signed [37:0] total_imag;

  assign term_real[0] = first_pipe[2] ? '0 : accumulator_real;
  assign term_imag[0] = first_pipe[2] ? '0 : accumulator_imag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    assign term_real[lane+1] = 38'(signed'(product[66*lane + 33 +: 33]));
    assign term_imag[lane+1] = 38'(signed'(product[66*lane +: 33]));
  end

  if (LANES == 1) begin : g_sum_one
    assign total_real = term_real[0] + term_real[1];
    assign total_imag = term_imag[0] + term_imag[1];
  end else begin : g_sum_tree
    logic [37:0] save_real [LANES];
    logic [37:0] save_imag [LANES];
    logic [37:0] carry_real [LANES];
    logic [37:0] carry_imag [LANES];

    assign save_real[0] = term_real[0];
    assign save_imag[0] = term_imag[0];
    assign carry_real[0] = term_real[1];
    assign carry_imag[0] = term_imag[1];

    for (genvar stage = 1; stage < LANES; stage++) begin : g_stage
      assign save_real[stage] = save_real[stage-1] ^ carry_real[stage-1] ^ term_real[stage+1];
      assign save_imag[stage] = save_imag[stage-1] ^ carry_imag[stage-1] ^ term_imag[stage+1];
      assign carry_real[stage] = {(save_real[stage-1][36:0] & carry_real[stage-1][36:0]) | (save_real[stage-1][36:0] & term_real[stage+1][36:0]) | (carry_real[stage-1][36:0] & term_real[stage+1][36:0]), 1'b0};
      assign carry_imag[stage] = {(save_imag[stage-1][36:0] & carry_imag[stage-1][36:0]) | (save_imag[stage-1][36:0] & term_imag[stage+1][36:0]) | (carry_imag[stage-1][36:0] & term_imag[stage+1][36:0]), 1'b0};
    end

    assign total_real = signed'(save_real[LANES-1] + carry_real[LANES-1]);
    assign total_imag = signed'(save_imag[LANES-1] + carry_imag[LANES-1]);
  end

  logic sum_valid;
  logic sum_solver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_real <= '0;
      accumulator_imag <= '0;
      sum_valid <= 1'b0;
      sum_solver <= 1'b0;
    end else begin
      if (valid_pipe[2]) begin
        accumulator_real <= total_real;
        accumulator_imag <= total_imag;
      end
      sum_valid <= valid_pipe[2] & last_pipe[2];
      sum_solver <= solver_pipe[2];
    end
  end

  assign sum = {accumulator_real, accumulator_imag};
  assign solver_sum_valid = sum_valid & sum_solver;
  assign equalizer_sum_valid = sum_valid & ~sum_solver;

endmodule
