// Reset synchronizer

module ftm_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first;
  logic second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Pass the raw reset in scan mode
  ftm_clock_mux u_bypass (
    .clk0(second),
    .clk1(rst_in_n),
    .select(scan_mode),
    .clk(rst_out_n)
  );

endmodule
