// AHB-Lite slave

module ftm_ahb_slave (
  input  logic hclk,
  input  logic hrst_n,
  input  logic hsel,
  input  logic [15:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  output logic xfer_req,
  output logic xfer_write,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic xfer_done,
  input  logic xfer_error,
  input  logic [31:0] xfer_rdata
);

endmodule
