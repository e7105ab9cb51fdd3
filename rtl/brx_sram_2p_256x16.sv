// Two-port 256x16 SRAM, read on port A and written on port B, with the BIST ports tied off.
module brx_sram_2p_256x16 (
  input  logic        clk,
  input  logic        ren,
  input  logic [7:0]  raddr,
  output logic [15:0] rdata,
  input  logic        wen,
  input  logic [7:0]  waddr,
  input  logic [15:0] wdata
);

  RM_IHPSG13_2P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (ren),
    .A_WEN       (1'b0),
    .A_REN       (ren),
    .A_ADDR      (raddr),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (16'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (wen),
    .B_WEN       (wen),
    .B_REN       (1'b0),
    .B_ADDR      (waddr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
