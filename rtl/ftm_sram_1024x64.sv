// Data SRAM wrapper

module ftm_sram_1024x64 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [9:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

endmodule
