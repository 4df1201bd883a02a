// SRAM access checks

`timescale 1ns / 1ps

package ftm_sram_protocol_pkg;

  // Count the macros whose every word has been written
  int filled = 0;

endpackage

module ftm_sram_protocol #(
  parameter int WORDS = 1024
) (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read,
  input logic [9:0] addr
);

  string place = $sformatf("%m");
  bit armed = 1'b0;
  bit written [WORDS];
  int written_count = 0;

  // Report a broken access rule and stop
  function void fail(string message);
    $display("BENCH FAIL sram %s: %s (at %0.0f ns)", place, message, $realtime);
    $finish;
  endfunction

  // Check every access at the macro's clock edge
  // Judging starts at the first edge with the macro disabled, which is when
  // the core reset has cleared the bank's issue registers.
  always @(posedge clk) begin
    if (!armed) begin
      if (!enable) begin
        armed = 1'b1;
        written_count = 0;
        foreach (written[i]) begin
          written[i] = 1'b0;
        end
      end
    end else if (enable) begin

      // Write without write-through
      // The bank keeps a read word only when the access was a read, so a
      // write with the read enable high would only spend read power.
      if (write && read) begin
        fail($sformatf("write to word %0d with the read enable high (write-through)", addr));
      end

      // Read only words written since reset
      if (!write && read && !written[addr]) begin
        fail($sformatf("read of word %0d, which nothing has written since the reset", addr));
      end

      // Record the write
      if (write && !written[addr]) begin
        written[addr] = 1'b1;
        written_count++;
        if (written_count == WORDS) begin
          ftm_sram_protocol_pkg::filled++;
          if (ftm_sram_protocol_pkg::filled == 16) begin
            $display("[%0.0f ns] sram: every word of all 16 macros written, no write-through and no read of an unwritten word so far",
                     $realtime);
          end
        end
      end
    end
  end

endmodule
