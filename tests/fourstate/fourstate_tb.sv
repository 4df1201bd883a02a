// Four-state reset bench

`timescale 1ns/1ps

module fourstate_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic bad_input = 1'b0;
  int errors = 0;
  int checked = 0;

  logic rx0_valid = 1'b0;
  logic rx0_ready;
  logic [31:0] rx0_data = '0;
  logic rx0_first = 1'b0;
  logic rx0_last = 1'b0;
  logic rx0_sop = 1'b0;
  logic rx0_eop = 1'b0;
  logic rx0_error = 1'b0;
  logic [1:0] rx0_bytes = '0;
  logic [3:0] rx0_seq = '0;
  logic tx0_valid;
  logic tx0_ready = 1'b1;
  logic [31:0] tx0_data;
  logic tx0_sop;
  logic tx0_eop;
  logic tx0_error;
  logic [1:0] tx0_bytes;
  logic [2:0] mod0_profile = 3'd0;
  logic mod0_change = 1'b0;
  logic rx1_valid = 1'b0;
  logic rx1_ready;
  logic [31:0] rx1_data = '0;
  logic rx1_first = 1'b0;
  logic rx1_last = 1'b0;
  logic rx1_sop = 1'b0;
  logic rx1_eop = 1'b0;
  logic rx1_error = 1'b0;
  logic [1:0] rx1_bytes = '0;
  logic [3:0] rx1_seq = '0;
  logic tx1_valid;
  logic tx1_ready = 1'b1;
  logic [31:0] tx1_data;
  logic tx1_sop;
  logic tx1_eop;
  logic tx1_error;
  logic [1:0] tx1_bytes;
  logic [2:0] mod1_profile = 3'd1;
  logic mod1_change = 1'b0;
  logic rx2_valid = 1'b0;
  logic rx2_ready;
  logic [31:0] rx2_data = '0;
  logic rx2_first = 1'b0;
  logic rx2_last = 1'b0;
  logic rx2_sop = 1'b0;
  logic rx2_eop = 1'b0;
  logic rx2_error = 1'b0;
  logic [1:0] rx2_bytes = '0;
  logic [3:0] rx2_seq = '0;
  logic tx2_valid;
  logic tx2_ready = 1'b1;
  logic [31:0] tx2_data;
  logic tx2_sop;
  logic tx2_eop;
  logic tx2_error;
  logic [1:0] tx2_bytes;
  logic [2:0] mod2_profile = 3'd2;
  logic mod2_change = 1'b0;
  logic rx3_valid = 1'b0;
  logic rx3_ready;
  logic [31:0] rx3_data = '0;
  logic rx3_first = 1'b0;
  logic rx3_last = 1'b0;
  logic rx3_sop = 1'b0;
  logic rx3_eop = 1'b0;
  logic rx3_error = 1'b0;
  logic [1:0] rx3_bytes = '0;
  logic [3:0] rx3_seq = '0;
  logic tx3_valid;
  logic tx3_ready = 1'b1;
  logic [31:0] tx3_data;
  logic tx3_sop;
  logic tx3_eop;
  logic tx3_error;
  logic [1:0] tx3_bytes;
  logic [2:0] mod3_profile = 3'd3;
  logic mod3_change = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #5 clk = ~clk;
  always #10 hclk = ~hclk;
  always #12.5 test_clk = ~test_clk;

  freesia_tm dut (.*);

  // Collect the control outputs
  logic [38:0] control;
  assign control = {rx0_ready, tx0_valid, tx0_sop, tx0_eop, tx0_error, rx1_ready, tx1_valid, tx1_sop, tx1_eop, tx1_error, rx2_ready, tx2_valid, tx2_sop, tx2_eop, tx2_error, rx3_ready, tx3_valid, tx3_sop, tx3_eop, tx3_error, hreadyout, hresp, irq, scan_out};

  // Check every cycle once both resets have acted
  always @(negedge clk) begin
    if (rst_n && hresetn && $time > 200) begin
      checked = checked + 1;
      if ($isunknown(control)) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("FOURSTATE unknown control output at %0t: %b", $time, control);
        end
      end
    end
  end

  initial begin
    if ($test$plusargs("bad_input")) begin
      bad_input = 1'b1;
    end
    $display("FOURSTATE reset asserted");
    #100;
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("FOURSTATE reset released");
    // Drive an unknown valid when asked, to show that the check fails
    if (bad_input) begin
      #300;
      rx0_valid = 1'bx;
      tx0_ready = 1'bx;
    end
    #15000;
    $display("FOURSTATE %0d cycles checked, %0d with an unknown control output", checked, errors);
    if (errors == 0 && checked > 1000) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
