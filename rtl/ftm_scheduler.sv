// Egress scheduler

module ftm_scheduler
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [2:0] mod_profile,
  input  logic mod_change,
  input  logic [7:0][15:0] capacity,
  input  logic [NUM_CLASSES-1:0][8:0] share,
  input  logic [NUM_CLASSES-1:0][LEN_W-1:0] bucket,
  input  logic rate_write,
  input  logic [NUM_CLASSES-1:0] q_ready,
  input  logic [NUM_CLASSES-1:0][LEN_W-1:0] q_head_len,
  input  logic lane_ready,
  output logic deq_valid,
  output logic [2:0] deq_class
);

endmodule
