// Clock multiplexer wrapper

module ftm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // Select with the kit's mux cell
  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0(clk0),
    .A1(clk1),
    .S(select),
    .X(clk)
  );

endmodule
