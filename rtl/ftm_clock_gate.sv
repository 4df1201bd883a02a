// Clock gate wrapper

module ftm_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

endmodule
