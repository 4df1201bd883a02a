// Side SRAM wrapper

module ftm_sram_1024x16 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [9:0] addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

endmodule
