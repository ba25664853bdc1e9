// Complex 16x16 multiply of one MAC lane, split over two register stages.
module peq_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] operand_a,       // {I, Q}
  input  logic [31:0] operand_b,       // {I, Q}
  input  logic        conjugate,       // multiply by conj(operand_b)
  output logic [65:0] product          // {I[32:0], Q[32:0]}, three cycles after the operands
);

  // OPERAND REGISTERS

  // The conjugate is taken here as a 17-bit negation of the imaginary part of
  // b, so that -(-32768) is exact and both stages below stay free of modes.
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [16:0] b_imag;
  logic signed [16:0] b_imag_next;

  assign b_imag_next = conjugate ? -17'(signed'(operand_b[15:0])) : 17'(signed'(operand_b[15:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_real <= '0;
      a_imag <= '0;
      b_real <= '0;
      b_imag <= '0;
    end else begin
      a_real <= operand_a[31:16];
      a_imag <= operand_a[15:0];
      b_real <= operand_b[31:16];
      b_imag <= b_imag_next;
    end
  end

  // STAGE 1: HALF PRODUCTS

  // Each 16x16 product is taken as two 16x9 products on the upper (signed)
  // and lower (zero-extended) byte of b. Each half is a radix-4 Booth sum of
  // five partial products. A negative digit uses the inverted multiple, and
  // its +1 is collected in one extra term. Every half fits 24 bits.
  function automatic logic signed [23:0] booth_half(input logic signed [15:0] multiplicand,
                                                    input logic signed [8:0] multiplier);
    logic [10:0]        digits;
    logic signed [17:0] multiple;
    logic signed [23:0] total;
    logic [23:0]        increments;
    digits = {multiplier[8], multiplier, 1'b0};
    total = '0;
    increments = '0;
    for (int digit = 0; digit < 5; digit++) begin
      case (digits[2*digit +: 3])
        3'b001, 3'b010: multiple = 18'(multiplicand);
        3'b011: multiple = 18'(multiplicand) <<< 1;
        3'b100: multiple = ~(18'(multiplicand) <<< 1);
        3'b101, 3'b110: multiple = ~18'(multiplicand);
        default: multiple = '0;
      endcase
      total = total + (24'(multiple) <<< (2 * digit));
      increments[2*digit] = digits[2*digit+2] && !(digits[2*digit+1] && digits[2*digit]);
    end
    return total + signed'(increments);
  endfunction

  logic signed [8:0]  b_real_high;
  logic signed [8:0]  b_real_low;
  logic signed [8:0]  b_imag_high;
  logic signed [8:0]  b_imag_low;

  assign b_real_high = 9'(signed'(b_real[15:8]));
  assign b_real_low = {1'b0, b_real[7:0]};
  assign b_imag_high = b_imag[16:8];
  assign b_imag_low = {1'b0, b_imag[7:0]};

  logic signed [23:0] real_real_high;
  logic signed [23:0] real_real_low;
  logic signed [23:0] imag_imag_high;
  logic signed [23:0] imag_imag_low;
  logic signed [23:0] real_imag_high;
  logic signed [23:0] real_imag_low;
  logic signed [23:0] imag_real_high;
  logic signed [23:0] imag_real_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_real_high <= '0;
      real_real_low <= '0;
      imag_imag_high <= '0;
      imag_imag_low <= '0;
      real_imag_high <= '0;
      real_imag_low <= '0;
      imag_real_high <= '0;
      imag_real_low <= '0;
    end else begin
      real_real_high <= booth_half(a_real, b_real_high);
      real_real_low <= booth_half(a_real, b_real_low);
      imag_imag_high <= booth_half(a_imag, b_imag_high);
      imag_imag_low <= booth_half(a_imag, b_imag_low);
      real_imag_high <= booth_half(a_real, b_imag_high);
      real_imag_low <= booth_half(a_real, b_imag_low);
      imag_real_high <= booth_half(a_imag, b_real_high);
      imag_real_low <= booth_half(a_imag, b_real_low);
    end
  end

  // STAGE 2: COMPLEX SUM

  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;

  assign product_real = 33'(real_real_high) * 33'sd256 + 33'(real_real_low) - 33'(imag_imag_high) * 33'sd256 - 33'(imag_imag_low);
  assign product_imag = 33'(real_imag_high) * 33'sd256 + 33'(real_imag_low) + 33'(imag_real_high) * 33'sd256 + 33'(imag_real_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {product_real, product_imag};
    end
  end

endmodule
