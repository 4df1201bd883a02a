// Queue manager

module ftm_queue_mgr
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [NUM_DIRS-1:0] alloc_req,
  output logic [NUM_DIRS-1:0] alloc_gnt,
  output logic [NUM_DIRS-1:0][CELL_W-1:0] alloc_cell,
  output logic buffer_empty,
  output logic [CELL_W:0] free_count,
  input  logic [2*NUM_DIRS-1:0] free_valid,
  input  logic [2*NUM_DIRS-1:0][CELL_W-1:0] free_cell,
  output logic [2*NUM_DIRS-1:0] free_ready,
  input  logic [NUM_DIRS-1:0] enq_valid,
  input  enq_t [NUM_DIRS-1:0] enq,
  output logic [NUM_DIRS-1:0] enq_ready,
  output logic [NUM_DIRS-1:0] enq_ok,
  input  logic [NUM_DIRS-1:0] deq_valid,
  input  logic [NUM_DIRS-1:0][2:0] deq_class,
  output logic [NUM_DIRS-1:0] pkt_valid,
  output logic [NUM_DIRS-1:0][CELL_W-1:0] pkt_first,
  output logic [NUM_DIRS-1:0][LEN_W-1:0] pkt_len,
  output logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] q_ready,
  output logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][LEN_W-1:0] q_head_len,
  input  logic [NUM_DIRS-1:0] link_valid,
  input  logic [NUM_DIRS-1:0][CELL_W-1:0] link_cell,
  input  logic [NUM_DIRS-1:0][LEN_W-1:0] link_len,
  input  logic [NUM_DIRS-1:0] link_ok,
  output bank_req_t [NUM_BANKS-1:0] bank_req,
  input  logic [NUM_BANKS-1:0] bank_gnt,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  input  logic [NUM_CLASSES-1:0][CELL_W:0] qlimit,
  output logic ev_packet_link_lost,
  output logic ev_block_lost
);

endmodule
