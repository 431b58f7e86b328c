// ----------------------------------------------------------------------------
// sram_256x32_2p.sv
// Descriptor queue, two-port 256x32 macro
// ----------------------------------------------------------------------------

module sram_256x32_2p (
  input  logic        clk,

  // Port A, write
  input  logic        a_enable,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,

  // Port B, read
  input  logic        b_enable,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_enable),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    // verilator lint_off PINCONNECTEMPTY
    .A_DOUT      (),
    // verilator lint_on PINCONNECTEMPTY
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_enable),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
