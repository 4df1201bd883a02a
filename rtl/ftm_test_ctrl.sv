// Test clock control

module ftm_test_ctrl (
  input  logic clk,
  input  logic hclk,
  input  logic test_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] chain_tail,
  output logic [15:0] scan_out,
  output logic core_root,
  output logic fabric_root,
  output logic [3:0] core_gclk,
  output logic [3:0] fabric_gclk
);

endmodule
