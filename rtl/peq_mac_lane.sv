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

  // Each 16x16 product is taken as two 16x8 products on the upper (signed)
  // and lower (unsigned) byte of b. Every half fits 24 bits.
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
      real_real_high <= 24'(a_real * b_real_high);
      real_real_low <= 24'(a_real * b_real_low);
      imag_imag_high <= 24'(a_imag * b_imag_high);
      imag_imag_low <= 24'(a_imag * b_imag_low);
      real_imag_high <= 24'(a_real * b_imag_high);
      real_imag_low <= 24'(a_real * b_imag_low);
      imag_real_high <= 24'(a_imag * b_real_high);
      imag_real_low <= 24'(a_imag * b_real_low);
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
