// Fabric to core handshake bridge

module ftm_ahb_bridge (
  input  logic hclk,
  input  logic hrst_n,
  input  logic xfer_req,
  input  logic xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic xfer_done,
  output logic xfer_error,
  output logic [31:0] xfer_rdata,
  output logic irq,
  input  logic clk,
  input  logic rst_n,
  output logic reg_req,
  output logic reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic irq_level
);

endmodule
