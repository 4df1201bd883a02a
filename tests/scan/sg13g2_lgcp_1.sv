// Clock gate model

module sg13g2_lgcp_1 (
  input  logic CLK,
  input  logic GATE,
  output logic GCLK
);

  logic enable;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
