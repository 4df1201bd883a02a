// AHB-Lite response monitor

  bit ahb_check_error_shape = 1'b1;
  bit irq_check = 1'b0;
  bit irq_expect = 1'b0;
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;
  bit last_hresetn = 1'b0;

  // Watch the response shape and the interrupt just before each hclk edge
  always @(negedge hclk) begin
    #(hclk_half - 1.0);
    if (armed && hresetn && last_hresetn && ahb_check_error_shape && !scan_mode) begin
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
