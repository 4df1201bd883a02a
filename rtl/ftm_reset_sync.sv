// Reset synchronizer

module ftm_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

endmodule
