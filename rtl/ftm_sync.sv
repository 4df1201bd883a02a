// Two-stage synchronizer

module ftm_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

endmodule
