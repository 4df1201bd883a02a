// Buffer bank

module ftm_bank
  import ftm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic [2:0] frame,
  input  bank_req_t [NUM_PORTS-1:0] port_req,
  input  bank_req_t init_req,
  input  bank_req_t qm_req,
  output logic qm_gnt,
  input  bank_req_t ahb_req,
  output logic ahb_gnt,
  input  bank_req_t scrub_req,
  output logic scrub_gnt,
  input  logic inj_arm,
  input  logic inj_side,
  input  logic [79:0] inj_mask,
  output logic inj_taken,
  output bank_echo_t echo,
  output bank_rsp_t rsp
);

endmodule
