// Configuration and status registers

module ftm_regs
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic irq_level,
  input  logic init_done,
  input  logic [CELL_W:0] free_count,
  output logic scrub_enable,
  output logic [15:0] scrub_interval,
  output logic tbl_write,
  output logic [1:0] tbl_select,
  output logic [5:0] tbl_index,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata,
  output logic [2:0] default_class,
  output logic [1:0] untagged_dir,
  output logic [1:0] miss_dir,
  output logic [NUM_DIRS-1:0][7:0][15:0] capacity,
  output logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][8:0] share,
  output logic [NUM_CLASSES-1:0][LEN_W-1:0] bucket,
  output logic [NUM_CLASSES-1:0][CELL_W:0] qlimit,
  output logic [NUM_DIRS-1:0] rate_write,
  output logic [NUM_BANKS-1:0] inj_arm,
  output logic inj_side,
  output logic [79:0] inj_mask,
  input  logic [NUM_BANKS-1:0] inj_taken,
  output bank_req_t [NUM_BANKS-1:0] diag_req,
  input  logic [NUM_BANKS-1:0] diag_gnt,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  input  logic [NUM_DIRS-1:0] ev_rx_packet,
  input  logic [NUM_DIRS-1:0] ev_tx_packet,
  input  logic [NUM_DIRS-1:0] ev_drop_full,
  input  logic [NUM_DIRS-1:0] ev_drop_limit,
  input  logic [NUM_DIRS-1:0] ev_drop_seq,
  input  logic [NUM_DIRS-1:0] ev_drop_error,
  input  logic [NUM_DIRS-1:0] ev_drop_sop,
  input  logic [NUM_DIRS-1:0] ev_drop_length,
  input  logic [NUM_DIRS-1:0] ev_cell_link_lost,
  input  logic ev_packet_link_lost,
  input  logic ev_block_lost,
  input  logic ev_scrub_word,
  input  logic ev_scrub_sbe,
  input  logic ev_scrub_dbe
);

endmodule
