// One bank memory of 256 x 128 bits, built from two 256 x 64 kit SRAMs side by side.
module sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic         read,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // BITS 63 TO 0
  RM_IHPSG13_1P_256x64_c2_bm_bist u_low (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata[63:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata[63:0]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // BITS 127 TO 64
  RM_IHPSG13_1P_256x64_c2_bm_bist u_high (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata[127:64]),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata[127:64]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
