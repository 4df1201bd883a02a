// Side SRAM wrapper

module ftm_sram_1024x16 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [9:0] addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  // Tie off the BIST port
  RM_IHPSG13_1P_1024x16_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
