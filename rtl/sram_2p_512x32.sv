// ======================================================================
// sram_2p_512x32.sv : Two-port 512x32 kit SRAM wrapper
// ======================================================================

module sram_2p_512x32 (
  input  logic         clk_a,
  input  logic         we_a,
  input  logic         re_a,
  input  logic [8:0]   addr_a,
  input  logic [31:0]  wdata_a,
  output logic [31:0]  rdata_a,

  input  logic         clk_b,
  input  logic         we_b,
  input  logic         re_b,
  input  logic [8:0]   addr_b,
  input  logic [31:0]  wdata_b,
  output logic [31:0]  rdata_b
);

  // Delay select tied high as the datasheet requires, BIST port unused
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (we_a | re_a),
    .A_WEN       (we_a),
    .A_REN       (re_a),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (we_b | re_b),
    .B_WEN       (we_b),
    .B_REN       (re_b),
    .B_ADDR      (addr_b),
    .B_DIN       (wdata_b),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
