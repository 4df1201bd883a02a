// Transmit lane

module ftm_tx_lane
  import ftm_pkg::*;
#(
  parameter int PORT = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] frame,
  input  logic pkt_valid,
  input  logic [CELL_W-1:0] pkt_first,
  input  logic [LEN_W-1:0] pkt_len,
  output logic pkt_ready,
  output bank_req_t bank_req,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  output logic link_valid,
  output logic [CELL_W-1:0] link_cell,
  output logic [LEN_W-1:0] link_len,
  output logic link_ok,
  output logic free_valid,
  output logic [CELL_W-1:0] free_cell,
  input  logic free_ready,
  output logic tx_valid,
  input  logic tx_ready,
  output logic [31:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic [1:0] tx_bytes,
  output logic tx_error,
  output logic ev_packet,
  output logic ev_cell_link_lost
);

endmodule
