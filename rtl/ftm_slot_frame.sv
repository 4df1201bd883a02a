// Bank slot frame counter

module ftm_slot_frame (
  input  logic clk,
  input  logic rst_n,
  output logic [2:0] frame
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 3'd0;
    end else begin
      frame <= frame + 3'd1;
    end
  end

endmodule
