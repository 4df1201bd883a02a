// Freesia-TM top-level testbench

`timescale 1ns / 1ps

module freesia_tm_tb;
  import ftm_pkg::*;
  import ftm_model_pkg::*;

  // Register map
  localparam logic [15:0] A_ID = 16'h000;
  localparam logic [15:0] A_CTRL = 16'h004;
  localparam logic [15:0] A_STATUS = 16'h008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] A_SCRUB_INTERVAL = 16'h014;
  localparam logic [15:0] A_CLS_DEFAULT = 16'h018;
  localparam logic [15:0] A_INJ_CTRL = 16'h01C;
  localparam logic [15:0] A_DIAG_ADDR = 16'h020;
  localparam logic [15:0] A_DIAG_CTRL = 16'h024;
  localparam logic [15:0] A_DIAG_DATA_LO = 16'h028;
  localparam logic [15:0] A_DIAG_DATA_HI = 16'h02C;
  localparam logic [15:0] A_DIAG_META = 16'h030;
  localparam logic [15:0] A_RX_PACKETS = 16'h040;
  localparam logic [15:0] A_TX_PACKETS = 16'h050;
  localparam logic [15:0] A_DROP_FULL = 16'h060;
  localparam logic [15:0] A_DROP_LIMIT = 16'h064;
  localparam logic [15:0] A_DROP_SEQ = 16'h068;
  localparam logic [15:0] A_DROP_ERROR = 16'h06C;
  localparam logic [15:0] A_DROP_SOP = 16'h070;
  localparam logic [15:0] A_DROP_LENGTH = 16'h074;
  localparam logic [15:0] A_ECC_SBE = 16'h078;
  localparam logic [15:0] A_ECC_DBE = 16'h07C;
  localparam logic [15:0] A_SCRUB_SBE = 16'h080;
  localparam logic [15:0] A_SCRUB_DBE = 16'h084;
  localparam logic [15:0] A_LINK_LOST = 16'h088;
  localparam logic [15:0] A_BLOCK_LOST = 16'h08C;
  localparam logic [15:0] A_SCRUB_WORDS = 16'h090;
  localparam logic [15:0] A_VLAN = 16'h100;
  localparam logic [15:0] A_DSCP = 16'h200;
  localparam logic [15:0] A_PCP = 16'h300;
  localparam logic [15:0] A_CAPACITY = 16'h400;
  localparam logic [15:0] A_SHARE = 16'h480;
  localparam logic [15:0] A_QLIMIT = 16'h500;
  localparam logic [15:0] A_BUCKET = 16'h520;

  localparam logic [31:0] ID_VALUE = 32'h46544D01;

  // The initialisation pass writes 1024 addresses, so no receive lane may be
  // ready earlier than this after the core reset is released
  localparam int INIT_CYCLES_MIN = 1024;

  // Route entries 60 to 63 of the VLAN table send to directions 0 to 3
  localparam int ROUTE_ENTRY = 60;
  localparam int ROUTE_VID_HI = 62;

  // Cells that the free list hands out last, used for diagnostic access
  localparam int SPARE_CELL = 1019;

  // Transmit ready modes
  localparam int TX_LOW = 0;
  localparam int TX_HIGH = 1;
  localparam int TX_RANDOM = 2;

  // Clocks and resets
  realtime clk_half = 5.0;
  realtime hclk_half = 10.0;
  realtime test_half = 12.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  // Receive lanes
  logic [3:0] rx_valid = '0;
  wire [3:0] rx_ready;
  logic [3:0][31:0] rx_data = '0;
  logic [3:0] rx_first = '0;
  logic [3:0] rx_last = '0;
  logic [3:0] rx_sop = '0;
  logic [3:0] rx_eop = '0;
  logic [3:0][1:0] rx_bytes = '0;
  logic [3:0][3:0] rx_seq = '0;
  logic [3:0] rx_error = '0;

  // Transmit lanes
  wire [3:0] tx_valid;
  logic [3:0] tx_ready = '0;
  wire [3:0][31:0] tx_data;
  wire [3:0] tx_sop;
  wire [3:0] tx_eop;
  wire [3:0][1:0] tx_bytes;
  wire [3:0] tx_error;

  // Modulation status
  logic [3:0][2:0] mod_profile = '0;
  logic [3:0] mod_change = '0;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  // Test access
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Only one slave sits on this bus
  assign hready = hreadyout;

  // Size the queues with +define+TB_NUM_CLASSES=N, else take the design's own count
`ifdef TB_NUM_CLASSES
  freesia_tm #(
    .NUM_CLASSES(`TB_NUM_CLASSES)
  ) dut (
`else
  freesia_tm dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .rx0_valid(rx_valid[0]),
    .rx0_ready(rx_ready[0]),
    .rx0_data(rx_data[0]),
    .rx0_first(rx_first[0]),
    .rx0_last(rx_last[0]),
    .rx0_sop(rx_sop[0]),
    .rx0_eop(rx_eop[0]),
    .rx0_bytes(rx_bytes[0]),
    .rx0_seq(rx_seq[0]),
    .rx0_error(rx_error[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_ready(rx_ready[1]),
    .rx1_data(rx_data[1]),
    .rx1_first(rx_first[1]),
    .rx1_last(rx_last[1]),
    .rx1_sop(rx_sop[1]),
    .rx1_eop(rx_eop[1]),
    .rx1_bytes(rx_bytes[1]),
    .rx1_seq(rx_seq[1]),
    .rx1_error(rx_error[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_ready(rx_ready[2]),
    .rx2_data(rx_data[2]),
    .rx2_first(rx_first[2]),
    .rx2_last(rx_last[2]),
    .rx2_sop(rx_sop[2]),
    .rx2_eop(rx_eop[2]),
    .rx2_bytes(rx_bytes[2]),
    .rx2_seq(rx_seq[2]),
    .rx2_error(rx_error[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_ready(rx_ready[3]),
    .rx3_data(rx_data[3]),
    .rx3_first(rx_first[3]),
    .rx3_last(rx_last[3]),
    .rx3_sop(rx_sop[3]),
    .rx3_eop(rx_eop[3]),
    .rx3_bytes(rx_bytes[3]),
    .rx3_seq(rx_seq[3]),
    .rx3_error(rx_error[3]),
    .tx0_valid(tx_valid[0]),
    .tx0_ready(tx_ready[0]),
    .tx0_data(tx_data[0]),
    .tx0_sop(tx_sop[0]),
    .tx0_eop(tx_eop[0]),
    .tx0_bytes(tx_bytes[0]),
    .tx0_error(tx_error[0]),
    .tx1_valid(tx_valid[1]),
    .tx1_ready(tx_ready[1]),
    .tx1_data(tx_data[1]),
    .tx1_sop(tx_sop[1]),
    .tx1_eop(tx_eop[1]),
    .tx1_bytes(tx_bytes[1]),
    .tx1_error(tx_error[1]),
    .tx2_valid(tx_valid[2]),
    .tx2_ready(tx_ready[2]),
    .tx2_data(tx_data[2]),
    .tx2_sop(tx_sop[2]),
    .tx2_eop(tx_eop[2]),
    .tx2_bytes(tx_bytes[2]),
    .tx2_error(tx_error[2]),
    .tx3_valid(tx_valid[3]),
    .tx3_ready(tx_ready[3]),
    .tx3_data(tx_data[3]),
    .tx3_sop(tx_sop[3]),
    .tx3_eop(tx_eop[3]),
    .tx3_bytes(tx_bytes[3]),
    .tx3_error(tx_error[3]),
    .mod0_profile(mod_profile[0]),
    .mod0_change(mod_change[0]),
    .mod1_profile(mod_profile[1]),
    .mod1_change(mod_change[1]),
    .mod2_profile(mod_profile[2]),
    .mod2_change(mod_change[2]),
    .mod3_profile(mod_profile[3]),
    .mod3_change(mod_change[3]),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .test_clk(test_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name = "";
  bit failed = 1'b0;
  bit armed = 1'b0;
  longint watchdog_cycles = 100000;
  int test_id = -1;
  string only_case = "";
  ftm_model model = new();

  // Report a failed check and stop
  function void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.0f ns, cycle %0d)", test_name, message, $realtime, cycle);
      $finish;
    end
  endfunction

  // Print a progress line
  function void note(string message);
    if (!failed) begin
      $display("[%0.0f ns] %s: %s", $realtime, test_name, message);
    end
  endfunction

  // Drive the core clock at +period_ns
  initial begin
    real period;
    period = 10.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_half = period / 2.0;
    end
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  // Drive hclk at 20 ns, out of phase with the core clock
  initial begin
    #3.3;
    forever begin
      #(hclk_half);
      hclk = ~hclk;
    end
  end

  // Drive the test clock at 25 ns
  initial begin
    #1.7;
    forever begin
      #(test_half);
      test_clk = ~test_clk;
    end
  end

  // Count core cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Wait a number of core cycles, ending just after a falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait a number of hclk cycles, ending just after a falling edge
  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // Assert a reset a few hclk cycles after a transfer starts
  int hreset_countdown = -1;
  int core_reset_countdown = -1;

  always @(posedge hclk) begin
    if (hreset_countdown == 0) begin
      hresetn = 1'b0;
    end
    if (hreset_countdown >= 0) begin
      hreset_countdown = hreset_countdown - 1;
    end
  end

  always @(posedge hclk) begin
    if (core_reset_countdown == 0) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    if (core_reset_countdown >= 0) begin
      core_reset_countdown = core_reset_countdown - 1;
    end
  end

  `include "ftm_tb_ahb.svh"
  `include "ftm_tb_lanes.svh"
  `include "ftm_tb_cases.svh"
  `include "ftm_tb_tests.svh"

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
    end
  end

  // Pick the test that +test names
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("case=%s", only_case));
    test_name = name;
    case (name)
      "workload": test_id = 0;
      "mixed": test_id = 1;
      "classify": test_id = 2;
      "priority": test_id = 3;
      "ecc": test_id = 4;
      "drops": test_id = 5;
      "races": test_id = 6;
      "resets": test_id = 7;
      "shift_power": test_id = 8;
      "registers": test_id = 9;
      "strict": test_id = 10;
      "shapers": test_id = 11;
      default: fail($sformatf("unknown test %s", name));
    endcase
  end

  // Give the verdict once the test returns
  function void finish_run();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Run each test in its own process, which keeps the generated code of each small
  initial begin
    wait (test_id == 0);
    test_workload();
    finish_run();
  end

  initial begin
    wait (test_id == 1);
    test_mixed();
    finish_run();
  end

  initial begin
    wait (test_id == 2);
    test_classify();
    finish_run();
  end

  initial begin
    wait (test_id == 3);
    test_priority();
    finish_run();
  end

  initial begin
    wait (test_id == 4);
    test_ecc();
    finish_run();
  end

  initial begin
    wait (test_id == 5);
    test_drops();
    finish_run();
  end

  initial begin
    wait (test_id == 6);
    test_races();
    finish_run();
  end

  initial begin
    wait (test_id == 7);
    test_resets();
    finish_run();
  end

  initial begin
    wait (test_id == 8);
    test_shift_power();
    finish_run();
  end

  initial begin
    wait (test_id == 9);
    test_registers();
    finish_run();
  end

  initial begin
    wait (test_id == 10);
    test_strict();
    finish_run();
  end

  initial begin
    wait (test_id == 11);
    test_shapers();
    finish_run();
  end

endmodule
