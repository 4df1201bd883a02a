// Clock gate wrapper

module ftm_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // Gate with the kit's latch-based cell
  (* keep *)
  sg13g2_lgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gclk)
  );

endmodule
