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

  logic [1:0] phase;
  logic [3:0] group_enable;

  // Select the root clocks
  ftm_clock_mux u_core_mux (
    .clk0(clk),
    .clk1(test_clk),
    .select(scan_mode),
    .clk(core_root)
  );

  ftm_clock_mux u_fabric_mux (
    .clk0(hclk),
    .clk1(test_clk),
    .select(scan_mode),
    .clk(fabric_root)
  );

  // Count shift phases
  // scan_mode holds the counter clear outside test, so every shift starts
  // with group 0. The scan script leaves it out of the chains.
  always_ff @(posedge test_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Gate the groups
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_enable[g] = !scan_en || phase == g;

    ftm_clock_gate u_core_gate (
      .clk(core_root),
      .enable(group_enable[g]),
      .gclk(core_gclk[g])
    );

    ftm_clock_gate u_fabric_gate (
      .clk(fabric_root),
      .enable(group_enable[g]),
      .gclk(fabric_gclk[g])
    );
  end

  // Drive the scan outputs in test only
  assign scan_out = {16{scan_mode}} & chain_tail;

endmodule
