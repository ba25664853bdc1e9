// Line RAM wrapper with flops on every macro input and output.
module peq_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_dout;

  // INPUT FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // MACRO
  // A_MEN is held low in scan mode, so that shift never writes the array.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q & ~scan_mode),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT FLOPS
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
