// AHB response monitor traces

`timescale 1ns / 1ps

module error_shape_tb;
  realtime hclk_half = 10.0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic hresp = 1'b0;
  logic hreadyout = 1'b0;
  logic irq = 1'b0;
  bit armed = 1'b0;
  bit failed = 1'b0;
  string trace = "";

  function void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.1f ns)", trace, message, $realtime);
      $finish;
    end
  endfunction

  `include "ftm_tb_ahb_monitor.svh"

  always #(hclk_half) hclk = ~hclk;

  // Drive the response of the next bus cycle
  task automatic respond(logic error, logic ready, int count = 1);
    repeat (count) begin
      @(posedge hclk);
      #1.0;
      hresp = error;
      hreadyout = ready;
    end
  endtask

  // Pulse hresetn, as the slave answers it
  // The slave holds hreadyout low in the first cycle after the release.
  task automatic bus_reset();
    @(negedge hclk);
    #9.5;
    hresetn = 1'b0;
    hresp = 1'b0;
    hreadyout = 1'b0;
    respond(1'b0, 1'b0, 4);
    hresetn = 1'b1;
    respond(1'b0, 1'b0);
    respond(1'b0, 1'b1, 3);
  endtask

  // Replay the slave in shift and at the end of shift
  // The values are those of u_ahb_slave.state in the final netlist's
  // shift_power run with +verilator+seed+2, where shift left the one-hot
  // state at 110011 (ERROR_FIRST and ERROR_SECOND both set) and scan_mode
  // fell 0.6 ns before a sample, with no slave clock edge in between.
  task automatic shift_and_leave();
    respond(1'b0, 1'b1);
    @(negedge hclk);
    scan_mode = 1'b1;
    respond(1'b1, 1'b0);
    respond(1'b0, 1'b0);
    respond(1'b1, 1'b1, 3);
    @(negedge hclk);
    #8.4;
    scan_mode = 1'b0;
    #0.6;
    #0.5;
  endtask

  initial begin
    void'($value$plusargs("trace=%s", trace));
    $display("[%0.1f ns] %s: start", $realtime, trace);
    armed = 1'b1;
    bus_reset();
    case (trace)

      // Leave shift, reset and answer with a whole ERROR response
      "shift_exit": begin
        shift_and_leave();
        bus_reset();
        respond(1'b1, 1'b0);
        respond(1'b1, 1'b1);
        respond(1'b0, 1'b1, 3);
      end

      // Lose the first ERROR cycle in function
      "missing_first": begin
        respond(1'b1, 1'b1);
        respond(1'b0, 1'b1, 3);
      end

      // Lose the first ERROR cycle after shift and a reset
      "missing_first_after_shift": begin
        shift_and_leave();
        bus_reset();
        respond(1'b1, 1'b1);
        respond(1'b0, 1'b1, 3);
      end

      default: fail($sformatf("unknown trace %s", trace));
    endcase
    @(negedge hclk);
    #(hclk_half);
    $display("[%0.1f ns] %s: end", $realtime, trace);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end
endmodule
