// Iterative CORDIC: phase of a sample, then the unit phasor e^-j*phase.
module peq_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] sample,         // {I, Q}, Q1.15
  output logic        busy,
  output logic        done,           // one cycle, with phase and phasor
  output logic [15:0] phase,          // binary angle, 2^16 is one turn
  output logic [31:0] phasor          // {I, Q}, Q1.15
);

  localparam logic signed [17:0] PHASOR_START = 18'sd19896;

  typedef enum logic [2:0] {
    IDLE,
    VECTOR,
    TURN,
    ROTATE,
    FINISH
  } state_t;

  function automatic logic [15:0] angle(input logic [3:0] step);
    case (step)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  state_t             state;
  logic [3:0]         step;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [15:0] z;               // phase while vectoring, remaining angle while rotating

  // MICRO-ROTATION

  // Vectoring turns towards y = 0, rotation towards z = 0. Both use the old
  // x and y on the right-hand side.
  logic               clockwise;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;
  logic signed [15:0] z_next;

  assign clockwise = state == VECTOR ? !y[17] : z[15];
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign x_next = clockwise ? x + y_shifted : x - y_shifted;
  assign y_next = clockwise ? y - x_shifted : y + x_shifted;
  assign z_next = clockwise ? z + signed'(angle(step)) : z - signed'(angle(step));

  // ROTATION START

  // The phasor starts from the conjugate angle, folded into the right half
  // plane with a negated start vector.
  logic signed [15:0] theta;
  logic               fold;

  assign theta = -z;
  assign fold = theta > 16'sd16384 || theta < -16'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= VECTOR;
            step <= '0;
          end
        end

        VECTOR: begin
          step <= step + 4'd1;
          if (step == 4'd13) begin
            state <= TURN;
          end
        end

        TURN: begin
          state <= ROTATE;
          step <= '0;
        end

        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'd13) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH CLOCK GATE
  // x, y, z and the phase are clocked from the start through the rotation.
  logic vector_clock;

  peq_clock_gate u_vector_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      ((state == IDLE && start) || state == VECTOR || state == TURN || state == ROTATE),
    .scan_en     (scan_en),
    .gated_clock (vector_clock)
  );

  always_ff @(posedge vector_clock or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (sample[31]) begin
            x <= -18'(signed'(sample[31:16]));
            y <= -18'(signed'(sample[15:0]));
            z <= 16'sh8000;
          end else begin
            x <= 18'(signed'(sample[31:16]));
            y <= 18'(signed'(sample[15:0]));
            z <= '0;
          end
        end

        TURN: begin
          x <= fold ? -PHASOR_START : PHASOR_START;
          y <= '0;
          z <= fold ? theta - 16'sh8000 : theta;
        end

        default: begin
          x <= x_next;
          y <= y_next;
          z <= z_next;
        end
      endcase
    end
  end

  always_ff @(posedge vector_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (state == TURN) begin
      phase <= z;
    end
  end

  assign busy = state != IDLE;
  assign done = state == FINISH;

  // The phasor is saturated from x and y, which hold still in FINISH, so the
  // last micro-rotation ends in x and y rather than in a phasor register.
  assign phasor = {saturate16(x), saturate16(y)};

endmodule
