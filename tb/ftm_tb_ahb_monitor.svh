// AHB-Lite response monitor

  bit ahb_check_error_shape = 1'b1;
  bit irq_check = 1'b0;
  bit irq_expect = 1'b0;
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;
  bit last_hresetn = 1'b0;
  bit reset_since_shift = 1'b1;

  // Watch the response shape and the interrupt just before each hclk edge
  always @(negedge hclk) begin
    #(hclk_half - 1.0);

    // Judge no response from shift until hresetn has acted
    // Shift leaves chain data in the slave state, which may hold both ERROR
    // states at once, and scan_mode may fall just before a sample.
    if (scan_mode) begin
      reset_since_shift = 1'b0;
    end else if (!hresetn) begin
      reset_since_shift = 1'b1;
    end
    if (armed && hresetn && last_hresetn && reset_since_shift && ahb_check_error_shape) begin
      if (hresp && hreadyout && !(last_hresp && !last_hreadyout)) begin
        fail("an ERROR response ended without its first cycle (hresp high, hreadyout low)");
      end
      if (last_hresp && !last_hreadyout && !(hresp && hreadyout)) begin
        fail("an ERROR response did not end in its second cycle");
      end
    end
    if (armed && irq_check && hresetn && irq !== irq_expect) begin
      fail($sformatf("irq is %0b, expected %0b", irq, irq_expect));
    end
    last_hresp = hresp;
    last_hreadyout = hreadyout;
    last_hresetn = hresetn;
  end
