// Packet classifier

module ftm_classifier
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_DIRS-1:0] req,
  input  logic [NUM_DIRS-1:0][31:0] header,
  output logic [NUM_DIRS-1:0] done,
  output logic [1:0] dir,
  output logic [2:0] cls,
  input  logic tbl_write,
  input  logic [1:0] tbl_select,
  input  logic [5:0] tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  input  logic [2:0] default_class,
  input  logic [1:0] untagged_dir,
  input  logic [1:0] miss_dir
);

endmodule
