// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic test_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int group [CHAINS];
  int length [CHAINS];
  bit pattern [CHAINS][3 * MAX_LENGTH];
  int misses [CHAINS];
  int first_miss [CHAINS];

  // Hold every functional input still
  // In scan mode the raw resets reach the flops, so both stay high.
  freesia_tm dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .hclk(1'b0),
    .hresetn(1'b1),
    .test_clk(test_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read the chain table
  // Each line gives a chain, its group and its length.
  task automatic read_chains();
    string file_name;
    int file;
    int chain;
    int chain_group;
    int chain_length;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan: no +chains= file given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", file_name);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_group, chain_length) != 3) begin
        $fatal(1, "scan: %s has fewer than %0d chains", file_name, CHAINS);
      end
      if (chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d has length %0d", chain, chain_length);
      end
      group[chain] = chain_group;
      length[chain] = chain_length;
    end
    $fclose(file);
  endtask

  // Build the patterns
  // A chain first takes as many zeros as it is long, then as many ones, then a random pattern.
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < 3 * length[chain]; shift++) begin
        if (shift < length[chain]) begin
          pattern[chain][shift] = 1'b0;
        end else if (shift < 2 * length[chain]) begin
          pattern[chain][shift] = 1'b1;
        end else begin
          pattern[chain][shift] = 1'($urandom);
        end
      end
      misses[chain] = 0;
      first_miss[chain] = -1;
    end
  endtask

  // Shift every chain
  // Group g is pulsed in test-clock cycles 4k + g. Before its k-th pulse a chain of length L
  // shows at scan_out the bit it took at its shift k - L.
  initial begin
    int longest;
    int failed;
    read_chains();
    build_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      $display("scan: chain %0d in group %0d, length %0d", chain, group[chain], length[chain]);
    end

    #50;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #50;

    for (int shift = 0; shift < 4 * longest; shift++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (group[chain] != phase) begin
            continue;
          end
          if (shift >= length[chain] && shift < 4 * length[chain]) begin
            if (scan_out[chain] != pattern[chain][shift - length[chain]]) begin
              if (misses[chain] == 0) begin
                first_miss[chain] = shift;
              end
              misses[chain]++;
            end
          end
          scan_in[chain] = (shift < 3 * length[chain]) ? pattern[chain][shift] : 1'b0;
        end
        #10 test_clk = 1'b1;
        #12.5 test_clk = 1'b0;
        #2.5;
      end
      if (shift % 1000 == 999) begin
        $display("scan: %0d of %0d shifts", shift + 1, 4 * longest);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0) begin
        $display("scan: chain %0d passed, %0d flops", chain, length[chain]);
      end else begin
        $display("scan: chain %0d FAILED, %0d wrong bits from shift %0d", chain, misses[chain], first_miss[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
