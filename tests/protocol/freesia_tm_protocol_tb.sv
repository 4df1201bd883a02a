// Freesia-TM bench with SRAM access checks

`timescale 1ns / 1ps

module freesia_tm_protocol_tb;

  // Run the top-level bench unchanged
  freesia_tm_tb bench ();

  // Watch the pins of every bank macro
  // The checks are bound to the kit's macro modules, whose instances keep
  // their pins in the RTL and in a flattened netlist alike.
  bind RM_IHPSG13_1P_1024x64_c2_bm_bist ftm_sram_protocol u_protocol (
    .clk(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .read(A_REN),
    .addr(A_ADDR)
  );

  bind RM_IHPSG13_1P_1024x16_c2_bm_bist ftm_sram_protocol u_protocol (
    .clk(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .read(A_REN),
    .addr(A_ADDR)
  );

  initial begin
    $display("[0 ns] sram: access checks bound to every data and side macro");
  end

endmodule
