// Receive lane

module ftm_rx_lane
  import ftm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [2:0] frame,
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [31:0] rx_data,
  input  logic rx_first,
  input  logic rx_last,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [1:0] rx_bytes,
  input  logic [3:0] rx_seq,
  input  logic rx_error,
  output logic cls_req,
  output logic [31:0] cls_header,
  input  logic cls_done,
  input  logic [1:0] cls_dir,
  input  logic [2:0] cls_class,
  output bank_req_t bank_req,
  input  bank_echo_t [NUM_BANKS-1:0] echo,
  output logic alloc_req,
  input  logic alloc_gnt,
  input  logic [CELL_W-1:0] alloc_cell,
  input  logic buffer_empty,
  output logic free_valid,
  output logic [CELL_W-1:0] free_cell,
  input  logic free_ready,
  output logic enq_valid,
  output enq_t enq,
  input  logic enq_ready,
  input  logic enq_ok,
  output logic ev_packet,
  output logic ev_drop_full,
  output logic ev_drop_limit,
  output logic ev_drop_seq,
  output logic ev_drop_error,
  output logic ev_drop_sop,
  output logic ev_drop_length
);

endmodule
