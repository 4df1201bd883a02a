// Freesia-TM between registers

module freesia_tm_top (
    clk,
    haddr,
    hburst,
    hclk,
    hprot,
    hrdata,
    hready,
    hreadyout,
    hresetn,
    hresp,
    hsel,
    hsize,
    htrans,
    hwdata,
    hwrite,
    irq,
    mod0_change,
    mod0_profile,
    mod1_change,
    mod1_profile,
    mod2_change,
    mod2_profile,
    mod3_change,
    mod3_profile,
    rst_n,
    rx0_bytes,
    rx0_data,
    rx0_eop,
    rx0_error,
    rx0_first,
    rx0_last,
    rx0_ready,
    rx0_seq,
    rx0_sop,
    rx0_valid,
    rx1_bytes,
    rx1_data,
    rx1_eop,
    rx1_error,
    rx1_first,
    rx1_last,
    rx1_ready,
    rx1_seq,
    rx1_sop,
    rx1_valid,
    rx2_bytes,
    rx2_data,
    rx2_eop,
    rx2_error,
    rx2_first,
    rx2_last,
    rx2_ready,
    rx2_seq,
    rx2_sop,
    rx2_valid,
    rx3_bytes,
    rx3_data,
    rx3_eop,
    rx3_error,
    rx3_first,
    rx3_last,
    rx3_ready,
    rx3_seq,
    rx3_sop,
    rx3_valid,
    scan_en,
    scan_in,
    scan_mode,
    scan_out,
    test_clk,
    tx0_bytes,
    tx0_data,
    tx0_eop,
    tx0_error,
    tx0_ready,
    tx0_sop,
    tx0_valid,
    tx1_bytes,
    tx1_data,
    tx1_eop,
    tx1_error,
    tx1_ready,
    tx1_sop,
    tx1_valid,
    tx2_bytes,
    tx2_data,
    tx2_eop,
    tx2_error,
    tx2_ready,
    tx2_sop,
    tx2_valid,
    tx3_bytes,
    tx3_data,
    tx3_eop,
    tx3_error,
    tx3_ready,
    tx3_sop,
    tx3_valid);
  input clk;
  input [15:0] haddr;
  input [2:0] hburst;
  input hclk;
  input [3:0] hprot;
  output [31:0] hrdata;
  input hready;
  output hreadyout;
  input hresetn;
  output hresp;
  input hsel;
  input [2:0] hsize;
  input [1:0] htrans;
  input [31:0] hwdata;
  input hwrite;
  output irq;
  input mod0_change;
  input [2:0] mod0_profile;
  input mod1_change;
  input [2:0] mod1_profile;
  input mod2_change;
  input [2:0] mod2_profile;
  input mod3_change;
  input [2:0] mod3_profile;
  input rst_n;
  input [1:0] rx0_bytes;
  input [31:0] rx0_data;
  input rx0_eop;
  input rx0_error;
  input rx0_first;
  input rx0_last;
  output rx0_ready;
  input [3:0] rx0_seq;
  input rx0_sop;
  input rx0_valid;
  input [1:0] rx1_bytes;
  input [31:0] rx1_data;
  input rx1_eop;
  input rx1_error;
  input rx1_first;
  input rx1_last;
  output rx1_ready;
  input [3:0] rx1_seq;
  input rx1_sop;
  input rx1_valid;
  input [1:0] rx2_bytes;
  input [31:0] rx2_data;
  input rx2_eop;
  input rx2_error;
  input rx2_first;
  input rx2_last;
  output rx2_ready;
  input [3:0] rx2_seq;
  input rx2_sop;
  input rx2_valid;
  input [1:0] rx3_bytes;
  input [31:0] rx3_data;
  input rx3_eop;
  input rx3_error;
  input rx3_first;
  input rx3_last;
  output rx3_ready;
  input [3:0] rx3_seq;
  input rx3_sop;
  input rx3_valid;
  input scan_en;
  input [15:0] scan_in;
  input scan_mode;
  output [15:0] scan_out;
  input test_clk;
  output [1:0] tx0_bytes;
  output [31:0] tx0_data;
  output tx0_eop;
  output tx0_error;
  input tx0_ready;
  output tx0_sop;
  output tx0_valid;
  output [1:0] tx1_bytes;
  output [31:0] tx1_data;
  output tx1_eop;
  output tx1_error;
  input tx1_ready;
  output tx1_sop;
  output tx1_valid;
  output [1:0] tx2_bytes;
  output [31:0] tx2_data;
  output tx2_eop;
  output tx2_error;
  input tx2_ready;
  output tx2_sop;
  output tx2_valid;
  output [1:0] tx3_bytes;
  output [31:0] tx3_data;
  output tx3_eop;
  output tx3_error;
  input tx3_ready;
  output tx3_sop;
  output tx3_valid;

  wire rx0_valid_inner;
  wire tx0_ready_inner;
  wire mod0_change_inner;
  wire hsel_inner;
  wire rx0_ready_inner;
  wire tx0_valid_inner;
  wire hreadyout_inner;
  wire irq_inner;
  wire reset_high;

  // Tie the register resets high
  sg13g2_tiehi tie_reset (.L_HI(reset_high));

  // Register one input and one output of each interface
  sg13g2_dfrbp_1 rx0_valid_register (.D(rx0_valid), .CLK(clk), .RESET_B(reset_high), .Q(rx0_valid_inner));
  sg13g2_dfrbp_1 tx0_ready_register (.D(tx0_ready), .CLK(clk), .RESET_B(reset_high), .Q(tx0_ready_inner));
  sg13g2_dfrbp_1 mod0_change_register (.D(mod0_change), .CLK(clk), .RESET_B(reset_high), .Q(mod0_change_inner));
  sg13g2_dfrbp_1 hsel_register (.D(hsel), .CLK(hclk), .RESET_B(reset_high), .Q(hsel_inner));
  sg13g2_dfrbp_1 rx0_ready_register (.D(rx0_ready_inner), .CLK(clk), .RESET_B(reset_high), .Q(rx0_ready));
  sg13g2_dfrbp_1 tx0_valid_register (.D(tx0_valid_inner), .CLK(clk), .RESET_B(reset_high), .Q(tx0_valid));
  sg13g2_dfrbp_1 hreadyout_register (.D(hreadyout_inner), .CLK(hclk), .RESET_B(reset_high), .Q(hreadyout));
  sg13g2_dfrbp_1 irq_register (.D(irq_inner), .CLK(hclk), .RESET_B(reset_high), .Q(irq));

  // Connect the block
  freesia_tm block (
    .clk(clk),
    .haddr(haddr),
    .hburst(hburst),
    .hclk(hclk),
    .hprot(hprot),
    .hrdata(hrdata),
    .hready(hready),
    .hreadyout(hreadyout_inner),
    .hresetn(hresetn),
    .hresp(hresp),
    .hsel(hsel_inner),
    .hsize(hsize),
    .htrans(htrans),
    .hwdata(hwdata),
    .hwrite(hwrite),
    .irq(irq_inner),
    .mod0_change(mod0_change_inner),
    .mod0_profile(mod0_profile),
    .mod1_change(mod1_change),
    .mod1_profile(mod1_profile),
    .mod2_change(mod2_change),
    .mod2_profile(mod2_profile),
    .mod3_change(mod3_change),
    .mod3_profile(mod3_profile),
    .rst_n(rst_n),
    .rx0_bytes(rx0_bytes),
    .rx0_data(rx0_data),
    .rx0_eop(rx0_eop),
    .rx0_error(rx0_error),
    .rx0_first(rx0_first),
    .rx0_last(rx0_last),
    .rx0_ready(rx0_ready_inner),
    .rx0_seq(rx0_seq),
    .rx0_sop(rx0_sop),
    .rx0_valid(rx0_valid_inner),
    .rx1_bytes(rx1_bytes),
    .rx1_data(rx1_data),
    .rx1_eop(rx1_eop),
    .rx1_error(rx1_error),
    .rx1_first(rx1_first),
    .rx1_last(rx1_last),
    .rx1_ready(rx1_ready),
    .rx1_seq(rx1_seq),
    .rx1_sop(rx1_sop),
    .rx1_valid(rx1_valid),
    .rx2_bytes(rx2_bytes),
    .rx2_data(rx2_data),
    .rx2_eop(rx2_eop),
    .rx2_error(rx2_error),
    .rx2_first(rx2_first),
    .rx2_last(rx2_last),
    .rx2_ready(rx2_ready),
    .rx2_seq(rx2_seq),
    .rx2_sop(rx2_sop),
    .rx2_valid(rx2_valid),
    .rx3_bytes(rx3_bytes),
    .rx3_data(rx3_data),
    .rx3_eop(rx3_eop),
    .rx3_error(rx3_error),
    .rx3_first(rx3_first),
    .rx3_last(rx3_last),
    .rx3_ready(rx3_ready),
    .rx3_seq(rx3_seq),
    .rx3_sop(rx3_sop),
    .rx3_valid(rx3_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_mode(scan_mode),
    .scan_out(scan_out),
    .test_clk(test_clk),
    .tx0_bytes(tx0_bytes),
    .tx0_data(tx0_data),
    .tx0_eop(tx0_eop),
    .tx0_error(tx0_error),
    .tx0_ready(tx0_ready_inner),
    .tx0_sop(tx0_sop),
    .tx0_valid(tx0_valid_inner),
    .tx1_bytes(tx1_bytes),
    .tx1_data(tx1_data),
    .tx1_eop(tx1_eop),
    .tx1_error(tx1_error),
    .tx1_ready(tx1_ready),
    .tx1_sop(tx1_sop),
    .tx1_valid(tx1_valid),
    .tx2_bytes(tx2_bytes),
    .tx2_data(tx2_data),
    .tx2_eop(tx2_eop),
    .tx2_error(tx2_error),
    .tx2_ready(tx2_ready),
    .tx2_sop(tx2_sop),
    .tx2_valid(tx2_valid),
    .tx3_bytes(tx3_bytes),
    .tx3_data(tx3_data),
    .tx3_eop(tx3_eop),
    .tx3_error(tx3_error),
    .tx3_ready(tx3_ready),
    .tx3_sop(tx3_sop),
    .tx3_valid(tx3_valid));
endmodule
