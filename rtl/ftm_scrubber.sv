// Memory scrubber

module ftm_scrubber
  import ftm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic enable,
  input  logic [15:0] interval,
  output bank_req_t [NUM_BANKS-1:0] bank_req,
  input  logic [NUM_BANKS-1:0] bank_gnt,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  input  bank_echo_t [NUM_BANKS-1:0] echo,
  output logic ev_word,
  output logic ev_sbe,
  output logic ev_dbe
);

endmodule
