// Control and test control unit testbench

`timescale 1ns/1ps

module ctrl_tb
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
);

  // Name the register addresses
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] ADDR_SCRUB_INTERVAL = 16'h014;
  localparam logic [15:0] ADDR_CLS_DEFAULT = 16'h018;
  localparam logic [15:0] ADDR_INJ_CTRL = 16'h01C;
  localparam logic [15:0] ADDR_DIAG_ADDR = 16'h020;
  localparam logic [15:0] ADDR_DIAG_CTRL = 16'h024;
  localparam logic [15:0] ADDR_DIAG_DATA_LO = 16'h028;
  localparam logic [15:0] ADDR_DIAG_DATA_HI = 16'h02C;
  localparam logic [15:0] ADDR_DIAG_META = 16'h030;
  localparam logic [15:0] ADDR_COUNTERS = 16'h040;
  localparam logic [15:0] ADDR_VLAN = 16'h100;
  localparam logic [15:0] ADDR_DSCP = 16'h200;
  localparam logic [15:0] ADDR_PCP = 16'h300;
  localparam logic [15:0] ADDR_CAPACITY = 16'h400;
  localparam logic [15:0] ADDR_SHARE = 16'h480;
  localparam logic [15:0] ADDR_QLIMIT = 16'h500;
  localparam logic [15:0] ADDR_BUCKET = 16'h520;
  localparam logic [15:0] ADDR_RX_PACKETS_0 = 16'h040;
  localparam logic [15:0] ADDR_ECC_SBE = 16'h078;
  localparam logic [31:0] ID_VALUE = 32'h46544D01;
  localparam int NUM_COUNTERS = 21;
  localparam logic [CELL_W:0] FREE_CELLS = 11'd1000;

  // Run the clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  int seed = 1;
  int errors = 0;

  always #5 clk = ~clk;

  // Drift hclk against the core clock
  initial begin
    forever begin
      #(10.013 + real'($urandom_range(0, 60)) / 1000.0 - 0.030);
      hclk = ~hclk;
    end
  end

  always #12.5 test_clk = ~test_clk;

  // Declare the unit ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;
  logic core_root;
  logic fabric_root;
  logic [3:0] core_gclk;
  logic [3:0] fabric_gclk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'd3;
  logic [31:0] hwdata = '0;
  logic other_ready = 1'b1;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic xfer_req;
  logic xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic xfer_done;
  logic xfer_error;
  logic [31:0] xfer_rdata;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq_level;
  logic init_done = 1'b0;
  logic [CELL_W:0] free_count = FREE_CELLS;
  logic scrub_enable;
  logic [15:0] scrub_interval;
  logic tbl_write;
  logic [1:0] tbl_select;
  logic [5:0] tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic [2:0] default_class;
  logic [1:0] untagged_dir;
  logic [1:0] miss_dir;
  logic [NUM_CLASSES-1:0][CELL_W:0] qlimit;
  logic [NUM_DIRS-1:0] shaper_write;
  logic [NUM_DIRS-1:0] shaper_read;
  logic [4:0] shaper_index;
  logic [15:0] shaper_wdata;
  logic [NUM_DIRS-1:0][15:0] shaper_rdata;
  logic [NUM_DIRS-1:0][7:0][15:0] capacity;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][8:0] share;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][LEN_W-1:0] bucket;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][15:0] rate;
  logic [NUM_DIRS-1:0] deq_valid;
  logic [NUM_BANKS-1:0] inj_arm;
  logic inj_side;
  logic [79:0] inj_mask;
  logic [NUM_BANKS-1:0] inj_taken = '0;
  bank_req_t [NUM_BANKS-1:0] diag_req;
  logic [NUM_BANKS-1:0] diag_gnt;
  bank_rsp_t [NUM_BANKS-1:0] rsp;
  logic [NUM_DIRS-1:0] ev_rx_packet = '0;
  logic [NUM_DIRS-1:0] ev_tx_packet = '0;
  logic [NUM_DIRS-1:0] ev_drop_full = '0;
  logic [NUM_DIRS-1:0] ev_drop_limit = '0;
  logic [NUM_DIRS-1:0] ev_drop_seq = '0;
  logic [NUM_DIRS-1:0] ev_drop_error = '0;
  logic [NUM_DIRS-1:0] ev_drop_sop = '0;
  logic [NUM_DIRS-1:0] ev_drop_length = '0;
  logic [NUM_DIRS-1:0] ev_cell_link_lost = '0;
  logic ev_packet_link_lost = 1'b0;
  logic ev_block_lost = 1'b0;
  logic ev_scrub_word = 1'b0;
  logic ev_scrub_sbe = 1'b0;
  logic ev_scrub_dbe = 1'b0;

  logic core_clk;
  assign core_clk = core_gclk[3];
  assign hready = hreadyout && other_ready;

  // Wire the units as the top level does
  ftm_test_ctrl u_test_ctrl (
    .clk(clk),
    .hclk(hclk),
    .test_clk(test_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .chain_tail(scan_in),
    .scan_out(scan_out),
    .core_root(core_root),
    .fabric_root(fabric_root),
    .core_gclk(core_gclk),
    .fabric_gclk(fabric_gclk)
  );

  ftm_reset_sync u_core_reset (
    .clk(core_root),
    .scan_mode(scan_mode),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  ftm_reset_sync u_fabric_reset (
    .clk(fabric_root),
    .scan_mode(scan_mode),
    .rst_in_n(hresetn),
    .rst_out_n(fabric_rst_n)
  );

  ftm_ahb_slave u_ahb_slave (
    .hclk(fabric_gclk[0]),
    .hrst_n(fabric_rst_n),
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
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_done(xfer_done),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata)
  );

  ftm_ahb_bridge u_ahb_bridge (
    .hclk(fabric_gclk[1]),
    .hrst_n(fabric_rst_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_done(xfer_done),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata),
    .irq(irq),
    .clk(core_gclk[3]),
    .rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_level(irq_level)
  );

  ftm_regs #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_regs (
    .clk(core_gclk[3]),
    .rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_level(irq_level),
    .init_done(init_done),
    .free_count(free_count),
    .scrub_enable(scrub_enable),
    .scrub_interval(scrub_interval),
    .tbl_write(tbl_write),
    .tbl_select(tbl_select),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .default_class(default_class),
    .untagged_dir(untagged_dir),
    .miss_dir(miss_dir),
    .qlimit(qlimit),
    .shaper_write(shaper_write),
    .shaper_read(shaper_read),
    .shaper_index(shaper_index),
    .shaper_wdata(shaper_wdata),
    .shaper_rdata(shaper_rdata),
    .inj_arm(inj_arm),
    .inj_side(inj_side),
    .inj_mask(inj_mask),
    .inj_taken(inj_taken),
    .diag_req(diag_req),
    .diag_gnt(diag_gnt),
    .rsp(rsp),
    .ev_rx_packet(ev_rx_packet),
    .ev_tx_packet(ev_tx_packet),
    .ev_drop_full(ev_drop_full),
    .ev_drop_limit(ev_drop_limit),
    .ev_drop_seq(ev_drop_seq),
    .ev_drop_error(ev_drop_error),
    .ev_drop_sop(ev_drop_sop),
    .ev_drop_length(ev_drop_length),
    .ev_cell_link_lost(ev_cell_link_lost),
    .ev_packet_link_lost(ev_packet_link_lost),
    .ev_block_lost(ev_block_lost),
    .ev_scrub_word(ev_scrub_word),
    .ev_scrub_sbe(ev_scrub_sbe),
    .ev_scrub_dbe(ev_scrub_dbe)
  );

  // Hold the shaper tables in four idle schedulers
  for (genvar d = 0; d < NUM_DIRS; d++) begin : g_scheduler
    logic [2:0] deq_class;

    ftm_scheduler #(
      .NUM_CLASSES(NUM_CLASSES)
    ) u_scheduler (
      .clk(core_gclk[d]),
      .rst_n(core_rst_n),
      .init_done(init_done),
      .mod_profile(3'd0),
      .mod_change(1'b0),
      .shaper_write(shaper_write[d]),
      .shaper_read(shaper_read[d]),
      .shaper_index(shaper_index),
      .shaper_wdata(shaper_wdata),
      .shaper_rdata(shaper_rdata[d]),
      .q_ready('0),
      .q_head_len('0),
      .lane_ready(1'b1),
      .deq_valid(deq_valid[d]),
      .deq_class(deq_class)
    );

    assign capacity[d] = u_scheduler.capacity;
    assign share[d] = u_scheduler.share;
    assign bucket[d] = u_scheduler.bucket;
    assign rate[d] = u_scheduler.rate;
  end

  // Report a failed check
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Model the classifier tables
  logic [31:0] vlan_table [64];
  logic [31:0] dscp_table [64];
  logic [31:0] pcp_table [8];
  int table_writes = 0;
  logic [1:0] last_table_select;
  logic [5:0] last_table_index;
  logic [31:0] last_table_data;

  always_comb begin
    case (tbl_select)
      2'd0: tbl_rdata = vlan_table[tbl_index];
      2'd1: tbl_rdata = dscp_table[tbl_index];
      2'd2: tbl_rdata = pcp_table[tbl_index[2:0]];
      default: tbl_rdata = '0;
    endcase
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 64; i++) begin
        vlan_table[i] <= '0;
        dscp_table[i] <= 32'(7 - i / 8);
      end
      for (int i = 0; i < 8; i++) begin
        pcp_table[i] <= 32'(7 - i);
      end
    end else if (tbl_write) begin
      table_writes <= table_writes + 1;
      last_table_select <= tbl_select;
      last_table_index <= tbl_index;
      last_table_data <= tbl_wdata;
      case (tbl_select)
        2'd0: vlan_table[tbl_index] <= tbl_wdata & 32'h80003F03;
        2'd1: dscp_table[tbl_index] <= tbl_wdata & 32'h7;
        2'd2: pcp_table[tbl_index[2:0]] <= tbl_wdata & 32'h7;
        default: check(1'b0, "table write with select 3");
      endcase
    end
  end

  // Model the banks for diagnostic access
  logic [NUM_BANKS-1:0] grant_allow = '1;
  logic grant_random = 1'b1;
  logic grant_hold = 1'b0;
  logic [71:0] bank_store [int];
  logic [NUM_BANKS-1:0][3:0] read_pipe;
  logic [NUM_BANKS-1:0][3:0][CELL_W-1:0] read_addr_pipe;
  bank_rsp_t [NUM_BANKS-1:0] diag_rsp;
  bank_rsp_t [NUM_BANKS-1:0] extra_rsp = '0;
  logic next_sbe = 1'b0;
  logic next_dbe = 1'b0;
  int diag_grants = 0;
  bank_req_t last_grant;
  int last_grant_bank;
  logic [NUM_BANKS-1:0] valid_seen;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_model
    assign diag_gnt[b] = diag_req[b].valid && grant_allow[b] && !grant_hold;
    assign rsp[b] = diag_rsp[b] | extra_rsp[b];
    assign valid_seen[b] = diag_req[b].valid;
  end

  always @(negedge clk) begin
    if (grant_random) begin
      grant_allow <= NUM_BANKS'($urandom);
    end else begin
      grant_allow <= '1;
    end
  end

  always @(posedge core_clk) begin
    if (!init_done) begin
      check(valid_seen == '0, "diagnostic request before init done");
    end
    check($countones(valid_seen) <= 1, "diagnostic request on two banks");
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_pipe[b] <= {read_pipe[b][2:0], 1'b0};
      read_addr_pipe[b] <= {read_addr_pipe[b][2:0], diag_req[b].addr};
      diag_rsp[b] <= '0;
      if (diag_gnt[b]) begin
        diag_grants <= diag_grants + 1;
        last_grant <= diag_req[b];
        last_grant_bank <= b;
        if (diag_req[b].op == OP_WRITE) begin
          bank_store[b * 1024 + int'(diag_req[b].addr)] = {diag_req[b].meta, diag_req[b].data};
        end else begin
          read_pipe[b][0] <= 1'b1;
        end
      end
      if (read_pipe[b][3]) begin
        diag_rsp[b].valid <= 1'b1;
        diag_rsp[b].tag <= TAG_AHB;
        diag_rsp[b].addr <= read_addr_pipe[b][3];
        if (bank_store.exists(b * 1024 + int'(read_addr_pipe[b][3]))) begin
          diag_rsp[b].data <= bank_store[b * 1024 + int'(read_addr_pipe[b][3])][63:0];
          diag_rsp[b].meta <= bank_store[b * 1024 + int'(read_addr_pipe[b][3])][71:64];
        end else begin
          diag_rsp[b].data <= {32'(b), 22'd0, read_addr_pipe[b][3]};
          diag_rsp[b].meta <= 8'(b * 16 + 3);
        end
        diag_rsp[b].check <= 8'(read_addr_pipe[b][3]) ^ 8'hA5;
        diag_rsp[b].sbe <= next_sbe;
        diag_rsp[b].dbe <= next_dbe;
      end
    end
  end

  // Tell a read of the scheduler tables
  function automatic logic shaper_address(input logic [15:0] address);
    if (address[15:8] == 8'h04) begin
      return address[7] == 1'b0 || 32'(address[4:2]) < NUM_CLASSES;
    end
    return address[15:5] == 11'h029 && 32'(address[4:2]) < NUM_CLASSES;
  endfunction

  // Watch the register port
  // A read of the scheduler tables is answered four cycles after the
  // request, every other access one cycle after it.
  int reg_requests = 0;
  int ack_countdown = 0;
  int rate_writes [NUM_DIRS];

  initial begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      rate_writes[d] = 0;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_countdown <= 0;
    end else begin
      check(reg_ack == (ack_countdown == 1), "reg_ack is not on time");
      if (reg_req) begin
        check(ack_countdown <= 1, "reg_req while an access is open");
        reg_requests <= reg_requests + 1;
        ack_countdown <= (!reg_write && shaper_address(reg_addr)) ? 4 : 1;
      end else if (ack_countdown > 0) begin
        ack_countdown <= ack_countdown - 1;
      end
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (shaper_write[d]) begin
          rate_writes[d] <= rate_writes[d] + 1;
        end
      end
    end
  end

  // Watch the AHB response rules
  logic hresp_last = 1'b0;
  logic hreadyout_last = 1'b1;

  always @(negedge hclk) begin
    if (fabric_rst_n && !scan_mode) begin
      if (hresp && !hreadyout) begin
        check(!(hresp_last && !hreadyout_last), "first ERROR cycle lasts more than one cycle");
      end
      if (hresp && hreadyout) begin
        check(hresp_last && !hreadyout_last, "second ERROR cycle without the first");
      end
      if (hresp_last && !hreadyout_last) begin
        check(hresp && hreadyout, "first ERROR cycle not followed by the second");
      end
    end
    hresp_last <= hresp;
    hreadyout_last <= hreadyout;
  end

  // Note every hclk reset for the transfer task
  logic fabric_reset_seen = 1'b0;

  always @(negedge hresetn) begin
    fabric_reset_seen = 1'b1;
  end

  // Run one AHB transfer
  event address_taken;
  logic [31:0] last_rdata;
  logic last_error;
  logic last_aborted;

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size);
    logic saw_first;
    last_rdata = '0;
    last_error = 1'b0;
    last_aborted = 1'b0;
    saw_first = 1'b0;
    @(negedge hclk);
    fabric_reset_seen = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hready) begin
      @(negedge hclk);
      if (fabric_reset_seen) begin
        last_aborted = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
    end
    @(negedge hclk);
    ->address_taken;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEADBEEF;
    while (!hready) begin
      if (hresp) begin
        saw_first = 1'b1;
      end
      @(negedge hclk);
      if (fabric_reset_seen) begin
        last_aborted = 1'b1;
        return;
      end
    end
    if (fabric_reset_seen) begin
      last_aborted = 1'b1;
      return;
    end
    last_error = hresp;
    last_rdata = hrdata;
    check(last_error == saw_first, "ERROR response is not two cycles");
  endtask

  // Write a register and expect OKAY
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data, 3'd2);
    check(!last_error && !last_aborted, $sformatf("write to %h failed", address));
  endtask

  // Read a register and compare
  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected);
    ahb_transfer(1'b0, address, '0, 3'd2);
    check(!last_error && !last_aborted, $sformatf("read of %h failed", address));
    check(last_rdata == expected, $sformatf("read %h gave %h, expected %h", address, last_rdata, expected));
  endtask

  // Read a register
  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, '0, 3'd2);
    check(!last_error && !last_aborted, $sformatf("read of %h failed", address));
    value = last_rdata;
  endtask

  // Wait for core clock edges
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until the bridge answers OKAY
  task automatic wait_alive(output int refusals);
    refusals = 0;
    ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
    while (last_error) begin
      refusals++;
      check(refusals < 20, "core never answers after reset");
      if (refusals >= 20) begin
        return;
      end
      ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
    end
    check(last_rdata == ID_VALUE, "ID read after reset");
  endtask

  // Pulse event inputs for one core cycle
  task automatic pulse_events(input logic [NUM_DIRS-1:0] rx, input logic [NUM_DIRS-1:0] tx, input logic [NUM_DIRS-1:0] drop);
    @(posedge core_clk);
    ev_rx_packet <= rx;
    ev_tx_packet <= tx;
    ev_drop_full <= drop;
    ev_drop_limit <= drop;
    ev_drop_seq <= drop;
    ev_drop_error <= drop;
    ev_drop_sop <= drop;
    ev_drop_length <= drop;
    @(posedge core_clk);
    ev_rx_packet <= '0;
    ev_tx_packet <= '0;
    ev_drop_full <= '0;
    ev_drop_limit <= '0;
    ev_drop_seq <= '0;
    ev_drop_error <= '0;
    ev_drop_sop <= '0;
    ev_drop_length <= '0;
  endtask

  // Put one response of another requester on the banks
  task automatic pulse_rsp(input logic [NUM_BANKS-1:0] banks, input logic [3:0] tag, input logic valid, input logic sbe, input logic dbe);
    @(posedge core_clk);
    for (int b = 0; b < NUM_BANKS; b++) begin
      extra_rsp[b] <= '0;
      if (banks[b]) begin
        extra_rsp[b].valid <= valid;
        extra_rsp[b].tag <= tag;
        extra_rsp[b].data <= 64'h0123456789ABCDEF;
        extra_rsp[b].sbe <= sbe;
        extra_rsp[b].dbe <= dbe;
      end
    end
    @(posedge core_clk);
    extra_rsp <= '0;
  endtask

  // Apply a core reset
  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    core_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // Check every reset value
  task automatic test_reset_values();
    logic [31:0] value;
    $display("test: reset values");
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_STATUS, {5'd0, FREE_CELLS, 15'd0, init_done});
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_ENABLE, 32'hE);
    expect_reg(ADDR_SCRUB_INTERVAL, 32'd64);
    expect_reg(ADDR_CLS_DEFAULT, 32'h7);
    expect_reg(ADDR_INJ_CTRL, 32'h0);
    expect_reg(ADDR_DIAG_ADDR, 32'h0);
    expect_reg(ADDR_DIAG_CTRL, 32'h0);
    expect_reg(ADDR_DIAG_DATA_LO, 32'h0);
    expect_reg(ADDR_DIAG_DATA_HI, 32'h0);
    expect_reg(ADDR_DIAG_META, 32'h0);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expect_reg(ADDR_COUNTERS + 16'(4 * i), 32'h0);
    end
    for (int i = 0; i < 64; i++) begin
      expect_reg(ADDR_VLAN + 16'(4 * i), 32'h0);
      expect_reg(ADDR_DSCP + 16'(4 * i), 32'(7 - i / 8));
    end
    for (int i = 0; i < 8; i++) begin
      expect_reg(ADDR_PCP + 16'(4 * i), 32'(7 - i));
    end
    for (int i = 0; i < 32; i++) begin
      expect_reg(ADDR_CAPACITY + 16'(4 * i), 32'd16384);
      expect_reg(ADDR_SHARE + 16'(4 * i), (i % 8) < NUM_CLASSES ? 32'd256 : 32'd0);
    end
    for (int c = 0; c < 8; c++) begin
      expect_reg(ADDR_QLIMIT + 16'(4 * c), c < NUM_CLASSES ? 32'd1024 : 32'd0);
      expect_reg(ADDR_BUCKET + 16'(4 * c), c < NUM_CLASSES ? 32'd2047 : 32'd0);
    end
    check(scrub_enable == 1'b1 && scrub_interval == 16'd64, "scrub outputs after reset");
    check(default_class == 3'd7 && untagged_dir == 2'd0 && miss_dir == 2'd0, "classifier defaults after reset");
    check(inj_arm == '0 && inj_side == 1'b0 && inj_mask == 80'd1, "injection outputs after reset");
    for (int d = 0; d < NUM_DIRS; d++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        check(share[d][c] == 9'd256 && bucket[d][c] == 11'd2047, "share and bucket after reset");
      end
      for (int p = 0; p < 8; p++) begin
        check(capacity[d][p] == 16'd16384, "capacity after reset");
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      check(qlimit[c] == 11'd1024, "limit outputs after reset");
    end
    read_reg(16'h0034, value);
    check(value == 0, "unlisted 0x034 reads 0");
    read_reg(16'h0094, value);
    check(value == 0, "unlisted 0x094 reads 0");
    read_reg(16'h0320, value);
    check(value == 0, "unlisted 0x320 reads 0");
    read_reg(16'h0540, value);
    check(value == 0, "unlisted 0x540 reads 0");
    read_reg(16'hFFFC, value);
    check(value == 0, "unlisted 0xFFFC reads 0");
  endtask

  // Write and read back one register
  task automatic write_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask);
    write_reg(address, data);
    expect_reg(address, data & mask);
  endtask

  // Check the read-write registers
  task automatic test_read_write();
    int rate_before [NUM_DIRS];
    int writes_before;
    logic [31:0] value;
    $display("test: read and write");
    write_read(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
    write_read(ADDR_CTRL, 32'h0, 32'h1);
    core_cycles(2);
    check(!scrub_enable, "scrub enable output follows CTRL");
    write_read(ADDR_CTRL, 32'h1, 32'h1);
    write_read(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 32'hF);
    write_read(ADDR_IRQ_ENABLE, 32'h5, 32'hF);
    write_read(ADDR_IRQ_ENABLE, 32'hE, 32'hF);
    write_read(ADDR_SCRUB_INTERVAL, 32'hFFFFFFFF, 32'hFFFF);
    write_read(ADDR_SCRUB_INTERVAL, 32'h0, 32'hFFFF);
    write_read(ADDR_SCRUB_INTERVAL, 32'h1234, 32'hFFFF);
    core_cycles(2);
    check(scrub_interval == 16'h1234, "scrub interval output");
    write_read(ADDR_CLS_DEFAULT, 32'hFFFFFFFF, 32'h337);
    write_read(ADDR_CLS_DEFAULT, 32'h0000_0215, 32'h337);
    core_cycles(2);
    check(default_class == 3'd5 && untagged_dir == 2'd1 && miss_dir == 2'd2, "classifier default outputs");
    write_read(ADDR_DIAG_ADDR, 32'hFFFFFFFF, 32'h73FF);
    write_read(ADDR_DIAG_ADDR, 32'h0000_2155, 32'h73FF);
    write_read(ADDR_DIAG_DATA_LO, 32'hA5A5_1234, 32'hFFFFFFFF);
    write_read(ADDR_DIAG_DATA_HI, 32'h5A5A_9876, 32'hFFFFFFFF);
    write_read(ADDR_DIAG_META, 32'hFFFF_FF3C, 32'hFF);

    // Check that read-only registers keep their value
    write_reg(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, ID_VALUE);
    write_reg(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_STATUS, {5'd0, free_count, 15'd0, init_done});
    free_count = 11'h5A5;
    expect_reg(ADDR_STATUS, {5'd0, 11'h5A5, 15'd0, init_done});
    free_count = FREE_CELLS;
    write_reg(16'h0034, 32'hFFFFFFFF);
    expect_reg(16'h0034, 32'h0);

    // Check that rate table writes reach their scheduler
    for (int d = 0; d < NUM_DIRS; d++) begin
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < NUM_DIRS; k++) begin
          rate_before[k] = rate_writes[k];
        end
        write_read(ADDR_CAPACITY + 16'(32 * d + 4 * p), 32'(16'h1000 + 16'(d * 256 + p)) | 32'hFFFF0000, 32'hFFFF);
        core_cycles(2);
        check(capacity[d][p] == 16'h1000 + 16'(d * 256 + p), "capacity in the scheduler");
        for (int k = 0; k < NUM_DIRS; k++) begin
          check(rate_writes[k] == rate_before[k] + (k == d ? 1 : 0), "capacity write goes to its direction alone");
        end
      end
      for (int c = 0; c < 8; c++) begin
        for (int k = 0; k < NUM_DIRS; k++) begin
          rate_before[k] = rate_writes[k];
        end
        write_reg(ADDR_SHARE + 16'(32 * d + 4 * c), 32'hFFFFFE00 | 32'(d * 64 + c * 3 + 1));
        expect_reg(ADDR_SHARE + 16'(32 * d + 4 * c), c < NUM_CLASSES ? 32'(d * 64 + c * 3 + 1) : 32'd0);
        core_cycles(2);
        if (c < NUM_CLASSES) begin
          check(share[d][c] == 9'(d * 64 + c * 3 + 1), "share in the scheduler");
        end
        for (int k = 0; k < NUM_DIRS; k++) begin
          check(rate_writes[k] == rate_before[k] + ((k == d && c < NUM_CLASSES) ? 1 : 0), "share write goes to its direction alone");
        end
      end
    end

    // Check the rates of profile 0, and that only the low 16 bits are kept
    write_reg(ADDR_CAPACITY, 32'hFFFF);
    write_reg(ADDR_SHARE, 32'h1FF);
    core_cycles(20);
    for (int d = 0; d < NUM_DIRS; d++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        check(rate[d][c] == 16'((32'(capacity[d][0]) * 32'(share[d][c])) >> 8), $sformatf("rate of direction %0d class %0d", d, c));
      end
    end
    check(rate[0][0] == 16'd65278, $sformatf("rate keeps the low 16 bits, read %0d from %0d and %0d", rate[0][0], capacity[0][0], share[0][0]));

    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < NUM_DIRS; k++) begin
        rate_before[k] = rate_writes[k];
      end
      write_reg(ADDR_QLIMIT + 16'(4 * c), 32'hFFFFF800 | 32'(100 + c));
      expect_reg(ADDR_QLIMIT + 16'(4 * c), c < NUM_CLASSES ? 32'(100 + c) : 32'd0);
      write_reg(ADDR_BUCKET + 16'(4 * c), 32'hFFFFF800 | 32'(1500 + c));
      expect_reg(ADDR_BUCKET + 16'(4 * c), c < NUM_CLASSES ? 32'(1500 + c) : 32'd0);
      core_cycles(2);
      if (c < NUM_CLASSES) begin
        check(qlimit[c] == 11'(100 + c), "limit outputs");
        for (int k = 0; k < NUM_DIRS; k++) begin
          check(bucket[k][c] == 11'(1500 + c), "bucket in every scheduler");
        end
      end
      for (int k = 0; k < NUM_DIRS; k++) begin
        check(rate_writes[k] == rate_before[k] + (c < NUM_CLASSES ? 1 : 0), "bucket write goes to every direction");
      end
    end

    // Pass table accesses to the classifier port
    writes_before = table_writes;
    write_reg(ADDR_VLAN + 16'(4 * 37), 32'hFFFFFFFF);
    core_cycles(2);
    check(table_writes == writes_before + 1, "VLAN write pulses tbl_write once");
    check(last_table_select == 2'd0 && last_table_index == 6'd37 && last_table_data == 32'hFFFFFFFF, "VLAN write fields");
    expect_reg(ADDR_VLAN + 16'(4 * 37), 32'h80003F03);
    write_reg(ADDR_DSCP + 16'(4 * 63), 32'h5);
    core_cycles(2);
    check(last_table_select == 2'd1 && last_table_index == 6'd63 && last_table_data == 32'h5, "DSCP write fields");
    expect_reg(ADDR_DSCP + 16'(4 * 63), 32'h5);
    write_reg(ADDR_PCP + 16'(4 * 6), 32'h2);
    core_cycles(2);
    check(last_table_select == 2'd2 && last_table_index == 6'd6 && last_table_data == 32'h2, "PCP write fields");
    expect_reg(ADDR_PCP + 16'(4 * 6), 32'h2);
    writes_before = table_writes;
    write_reg(16'h0324, 32'h1);
    read_reg(ADDR_VLAN, value);
    core_cycles(2);
    check(table_writes == writes_before, "write beyond the PCP map is ignored");
  endtask

  // Check the error responses
  task automatic test_errors();
    int requests_before;
    $display("test: error responses");
    write_reg(ADDR_SCRUB_INTERVAL, 32'h77);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      requests_before = reg_requests;
      ahb_transfer(1'b1, ADDR_SCRUB_INTERVAL, 32'h99, 3'(size));
      check(last_error, $sformatf("hsize %0d write gets ERROR", size));
      ahb_transfer(1'b0, ADDR_ID, '0, 3'(size));
      check(last_error, $sformatf("hsize %0d read gets ERROR", size));
      core_cycles(4);
      check(reg_requests == requests_before, "bad size reaches the core");
    end
    expect_reg(ADDR_SCRUB_INTERVAL, 32'h77);

    // Check that idle and busy cycles start nothing
    requests_before = reg_requests;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDR_SCRUB_INTERVAL;
    hwrite = 1'b1;
    htrans = 2'b00;
    @(negedge hclk);
    htrans = 2'b01;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    htrans = 2'b00;
    core_cycles(6);
    check(reg_requests == requests_before, "IDLE, BUSY or unselected cycles reach the core");
    check(hreadyout && !hresp, "slave idle response");
  endtask

  // Check a write then a read in pipeline, and a stalled address phase
  task automatic test_pipeline();
    $display("test: pipelined and stalled transfers");
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_DIAG_DATA_LO;
    hwrite = 1'b1;
    hsize = 3'd2;
    while (!hready) @(negedge hclk);
    @(negedge hclk);
    hwdata = 32'hCAFEF00D;
    htrans = 2'b11;
    haddr = ADDR_DIAG_DATA_LO;
    hwrite = 1'b0;
    while (!hready) @(negedge hclk);
    check(!hresp, "pipelined write OKAY");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
    while (!hready) @(negedge hclk);
    check(!hresp && hrdata == 32'hCAFEF00D, "pipelined read returns the write");

    // Hold the address phase in another slave's wait state
    @(negedge hclk);
    other_ready = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_ID;
    hwrite = 1'b0;
    repeat (5) @(negedge hclk);
    check(!xfer_req, "address phase taken while hready is low");
    other_ready = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hready) @(negedge hclk);
    check(!hresp && hrdata == ID_VALUE, "stalled address phase completes");
  endtask

  // Check the counters
  task automatic test_counters();
    logic [31:0] expected [NUM_COUNTERS];
    $display("test: counters");
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expected[i] = 0;
    end
    pulse_events(4'b0101, 4'b0011, 4'b1011);
    for (int d = 0; d < NUM_DIRS; d++) begin
      expected[d] += {31'd0, d == 0 || d == 2};
      expected[4 + d] += {31'd0, d == 0 || d == 1};
    end
    for (int i = 8; i < 14; i++) begin
      expected[i] += 3;
    end
    pulse_events(4'b1111, 4'b1000, 4'b0100);
    for (int d = 0; d < NUM_DIRS; d++) begin
      expected[d] += 1;
      expected[4 + d] += {31'd0, d == 3};
    end
    for (int i = 8; i < 14; i++) begin
      expected[i] += 1;
    end
    pulse_rsp(8'hFF, TAG_QM, 1'b1, 1'b1, 1'b0);
    expected[14] += 8;
    pulse_rsp(8'h0F, 4'd5, 1'b1, 1'b0, 1'b1);
    expected[15] += 4;
    pulse_rsp(8'hFF, TAG_SCRUB, 1'b1, 1'b1, 1'b1);
    pulse_rsp(8'hFF, TAG_AHB, 1'b0, 1'b1, 1'b1);
    pulse_rsp(8'h81, TAG_AHB, 1'b1, 1'b1, 1'b1);
    expected[14] += 2;
    expected[15] += 2;
    @(posedge core_clk);
    ev_scrub_sbe <= 1'b1;
    ev_scrub_word <= 1'b1;
    ev_cell_link_lost <= 4'b1110;
    ev_packet_link_lost <= 1'b1;
    ev_block_lost <= 1'b1;
    @(posedge core_clk);
    ev_scrub_sbe <= 1'b0;
    ev_scrub_dbe <= 1'b1;
    ev_cell_link_lost <= 4'b0001;
    ev_packet_link_lost <= 1'b0;
    ev_block_lost <= 1'b0;
    @(posedge core_clk);
    ev_scrub_dbe <= 1'b0;
    ev_scrub_word <= 1'b0;
    ev_cell_link_lost <= 4'b0000;
    expected[16] += 1;
    expected[17] += 1;
    expected[18] += 5;
    expected[19] += 1;
    expected[20] += 2;
    core_cycles(3);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expect_reg(ADDR_COUNTERS + 16'(4 * i), expected[i]);
    end

    // Clear with a write of any value
    for (int i = 0; i < NUM_COUNTERS; i += 3) begin
      write_reg(ADDR_COUNTERS + 16'(4 * i), 32'hFFFFFFFF);
      expected[i] = 0;
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expect_reg(ADDR_COUNTERS + 16'(4 * i), expected[i]);
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      write_reg(ADDR_COUNTERS + 16'(4 * i), 32'h0);
    end
    write_reg(ADDR_IRQ_STATUS, 32'hF);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
  endtask

  // Check the interrupt
  task automatic test_irq();
    $display("test: interrupt");
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    check(!irq, "irq low with no cause");
    pulse_rsp(8'h10, TAG_QM, 1'b1, 1'b1, 1'b0);
    core_cycles(10);
    expect_reg(ADDR_IRQ_STATUS, 32'h1);
    check(!irq, "corrected error is masked by default");
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    core_cycles(10);
    check(irq, "irq follows an enabled corrected error");
    write_reg(ADDR_IRQ_STATUS, 32'h2);
    expect_reg(ADDR_IRQ_STATUS, 32'h1);
    write_reg(ADDR_IRQ_STATUS, 32'h1);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    core_cycles(10);
    check(!irq, "irq falls after W1C");
    write_reg(ADDR_IRQ_ENABLE, 32'hE);
    @(posedge core_clk);
    ev_scrub_dbe <= 1'b1;
    @(posedge core_clk);
    ev_scrub_dbe <= 1'b0;
    core_cycles(10);
    check(irq, "irq follows a scrub double error");
    expect_reg(ADDR_IRQ_STATUS, 32'h2);
    @(posedge core_clk);
    ev_packet_link_lost <= 1'b1;
    @(posedge core_clk);
    ev_packet_link_lost <= 1'b0;
    ev_block_lost <= 1'b1;
    @(posedge core_clk);
    ev_block_lost <= 1'b0;
    @(posedge core_clk);
    ev_scrub_sbe <= 1'b1;
    @(posedge core_clk);
    ev_scrub_sbe <= 1'b0;
    core_cycles(3);
    expect_reg(ADDR_IRQ_STATUS, 32'hF);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    core_cycles(10);
    check(!irq, "irq low with every cause masked");
    write_reg(ADDR_IRQ_ENABLE, 32'h8);
    core_cycles(10);
    check(irq, "irq follows block lost");
    write_reg(ADDR_IRQ_STATUS, 32'hFFFFFFF7);
    expect_reg(ADDR_IRQ_STATUS, 32'h8);
    write_reg(ADDR_IRQ_STATUS, 32'h8);
    core_cycles(10);
    check(!irq, "irq falls after the last cause clears");
    write_reg(ADDR_IRQ_ENABLE, 32'hE);
    pulse_rsp(8'h01, TAG_SCRUB, 1'b1, 1'b0, 1'b1);
    core_cycles(10);
    check(!irq, "scrub read responses set no interrupt");
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      write_reg(ADDR_COUNTERS + 16'(4 * i), 32'h0);
    end
  endtask

  // Check error injection
  task automatic test_injection();
    logic [79:0] expected_mask;
    $display("test: error injection");
    write_reg(ADDR_INJ_CTRL, {1'b0, 7'd77, 1'b0, 7'd3, 6'd0, 1'b1, 1'b1, 8'h05});
    expect_reg(ADDR_INJ_CTRL, 32'h05);
    expected_mask = '0;
    expected_mask[3] = 1'b1;
    expected_mask[77] = 1'b1;
    check(inj_arm == 8'h05 && inj_side && inj_mask == expected_mask, "double injection fields");
    @(posedge core_clk);
    inj_taken <= 8'h01;
    @(posedge core_clk);
    inj_taken <= 8'h00;
    expect_reg(ADDR_INJ_CTRL, 32'h04);
    write_reg(ADDR_INJ_CTRL, {1'b0, 7'd12, 1'b0, 7'd79, 6'd0, 1'b0, 1'b0, 8'hF0});
    expected_mask = '0;
    expected_mask[79] = 1'b1;
    check(inj_arm == 8'hF0 && !inj_side && inj_mask == expected_mask, "single injection replaces the armed set");
    @(posedge core_clk);
    inj_taken <= 8'hA0;
    @(posedge core_clk);
    inj_taken <= 8'h00;
    expect_reg(ADDR_INJ_CTRL, 32'h50);
    write_reg(ADDR_INJ_CTRL, {1'b0, 7'd100, 1'b0, 7'd64, 6'd0, 1'b1, 1'b0, 8'h00});
    expected_mask = '0;
    expected_mask[64] = 1'b1;
    check(inj_arm == 8'h00 && inj_mask == expected_mask, "bit B above 79 adds no bit");
    expect_reg(ADDR_INJ_CTRL, 32'h00);
  endtask

  // Check diagnostic access
  task automatic test_diag();
    int grants_before;
    logic [31:0] value;
    $display("test: diagnostic access");
    write_reg(ADDR_DIAG_ADDR, 32'h0000_5155);
    write_reg(ADDR_DIAG_DATA_LO, 32'h1111_2222);
    write_reg(ADDR_DIAG_DATA_HI, 32'h3333_4444);
    write_reg(ADDR_DIAG_META, 32'h0000_0066);
    grants_before = diag_grants;
    write_reg(ADDR_DIAG_CTRL, 32'h2);
    core_cycles(20);
    check(diag_grants == grants_before + 1, "diagnostic write granted once");
    check(last_grant_bank == 5 && last_grant.op == OP_WRITE && last_grant.addr == 10'h155, "diagnostic write bank and address");
    check(last_grant.data == 64'h3333_4444_1111_2222 && last_grant.meta == 8'h66, "diagnostic write data");
    check(last_grant.old_meta == 8'h00 && last_grant.old_check == 8'h00, "diagnostic write side fields");
    expect_reg(ADDR_DIAG_CTRL, {16'd0, 8'h07 ^ 8'hA5, 8'h00});

    // Read back with a corrected error
    write_reg(ADDR_DIAG_DATA_LO, 32'h0);
    write_reg(ADDR_DIAG_DATA_HI, 32'h0);
    write_reg(ADDR_DIAG_META, 32'h0);
    next_sbe = 1'b1;
    write_reg(ADDR_DIAG_CTRL, 32'h1);
    core_cycles(20);
    next_sbe = 1'b0;
    check(last_grant.op == OP_READ && last_grant_bank == 5, "diagnostic read bank");
    expect_reg(ADDR_DIAG_CTRL, {16'd0, 8'h55 ^ 8'hA5, 5'd0, 1'b0, 1'b1, 1'b0});
    expect_reg(ADDR_DIAG_DATA_LO, 32'h1111_2222);
    expect_reg(ADDR_DIAG_DATA_HI, 32'h3333_4444);
    expect_reg(ADDR_DIAG_META, 32'h66);
    expect_reg(ADDR_ECC_SBE, 32'h1);

    // Ignore a start, address and data while busy
    grant_hold = 1'b1;
    write_reg(ADDR_DIAG_ADDR, 32'h0000_2011);
    next_dbe = 1'b1;
    write_reg(ADDR_DIAG_CTRL, 32'h3);
    expect_reg(ADDR_DIAG_CTRL, {16'd0, 8'h55 ^ 8'hA5, 5'd0, 1'b0, 1'b1, 1'b1});
    read_reg(ADDR_STATUS, value);
    check(value[1], "STATUS shows diagnostic busy");
    write_reg(ADDR_DIAG_ADDR, 32'h0000_7022);
    write_reg(ADDR_DIAG_DATA_LO, 32'hFFFF_FFFF);
    write_reg(ADDR_DIAG_CTRL, 32'h2);
    expect_reg(ADDR_DIAG_ADDR, 32'h0000_2011);
    expect_reg(ADDR_DIAG_DATA_LO, 32'h1111_2222);
    grants_before = diag_grants;
    pulse_rsp(8'h04, TAG_QM, 1'b1, 1'b0, 1'b0);
    grant_hold = 1'b0;
    pulse_rsp(8'h04, TAG_QM, 1'b1, 1'b0, 1'b0);
    core_cycles(20);
    next_dbe = 1'b0;
    check(diag_grants == grants_before + 1, "one access for the ignored start");
    check(last_grant.op == OP_READ && last_grant_bank == 2 && last_grant.addr == 10'h011, "both bits read");
    expect_reg(ADDR_DIAG_CTRL, {16'd0, 8'h11 ^ 8'hA5, 5'd0, 1'b1, 1'b0, 1'b0});
    expect_reg(ADDR_DIAG_DATA_LO, {22'd0, 10'h011});
    expect_reg(ADDR_DIAG_DATA_HI, 32'd2);
    expect_reg(ADDR_DIAG_META, 32'd35);

    // Start nothing with a zero write
    grants_before = diag_grants;
    write_reg(ADDR_DIAG_CTRL, 32'h0);
    core_cycles(20);
    check(diag_grants == grants_before, "zero write starts nothing");
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      write_reg(ADDR_COUNTERS + 16'(4 * i), 32'h0);
    end
    write_reg(ADDR_IRQ_STATUS, 32'hF);
  endtask

  // Check a core reset alone in the middle of transfers
  task automatic test_core_reset();
    int refusals;
    int requests_before;
    int completed = 0;
    int abandoned = 0;
    $display("test: core reset alone");
    for (int delay = 0; delay < 24; delay++) begin
      fork
        ahb_transfer(delay % 2 == 0, delay % 2 == 0 ? ADDR_SCRUB_INTERVAL : ADDR_ID, 32'(delay + 100), 3'd2);
        begin
          @(address_taken);
          core_cycles(delay);
          rst_n = 1'b0;
          core_cycles(1 + delay % 3);
          rst_n = 1'b1;
          requests_before = reg_requests;
        end
      join
      if (last_error) begin
        abandoned++;
      end else begin
        completed++;
        if (delay % 2 == 1) begin
          check(last_rdata == ID_VALUE, "read completed across a core reset returns the ID");
        end
      end

      // Refuse the first access after the reset ends
      ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
      check(last_error, "access in the first cycle after a core reset gets ERROR");
      wait_alive(refusals);
      core_cycles(2);
      check(reg_requests - requests_before == 1, "a stale request was served after a core reset");
      expect_reg(ADDR_SCRUB_INTERVAL, 32'd64);
    end
    $display("  %0d transfers completed, %0d abandoned with ERROR", completed, abandoned);
    check(completed > 0 && abandoned > 0, "core reset sweep hits both outcomes");
  endtask

  // Check an hclk reset alone in the middle of transfers
  task automatic test_fabric_reset();
    logic [31:0] value;
    int completed = 0;
    int requests_before;
    $display("test: hclk reset alone");
    write_reg(ADDR_DIAG_DATA_HI, 32'hBAD0BAD0);
    for (int delay = 0; delay < 40; delay++) begin
      write_reg(ADDR_SCRUB_INTERVAL, 32'h1000);
      requests_before = reg_requests;
      fork
        ahb_transfer(delay % 2 == 0, delay % 2 == 0 ? ADDR_SCRUB_INTERVAL : ADDR_DIAG_DATA_HI, 32'h2000 + 32'(delay), 3'd2);
        begin
          @(address_taken);
          #(real'(delay) * 3.7);
          hresetn = 1'b0;
          pulse_events(4'b0001, 4'b0000, 4'b0000);
          #(real'(delay % 5) * 4.1);
          hresetn = 1'b1;
        end
      join
      check(last_aborted || !last_error, "transfer cut by an hclk reset");

      // Serve the first access after the reset ends
      ahb_transfer(1'b0, ADDR_SCRUB_INTERVAL, '0, 3'd2);
      check(!last_error && !last_aborted, "access in the first cycle after an hclk reset");
      value = last_rdata;
      core_cycles(2);
      check(value == 32'(scrub_interval), "read after an hclk reset matches the register");
      if (delay % 2 == 0) begin
        check(value == 32'h1000 || value == 32'h2000 + 32'(delay), "cut write is whole or absent");
        if (value != 32'h1000) begin
          completed++;
        end
      end else begin
        check(value == 32'h1000, "cut read changes nothing");
      end
      check(reg_requests - requests_before <= 2, "cut transfer served more than once");
    end
    $display("  %0d cut writes were completed by the core", completed);
    expect_reg(ADDR_RX_PACKETS_0, 32'd40);
    write_reg(ADDR_RX_PACKETS_0, 32'd0);
    expect_reg(ADDR_DIAG_DATA_HI, 32'hBAD0BAD0);
  endtask

  // Check the clock gates, muxes and scan outputs
  task automatic test_clocks();
    $display("test: clock structure");
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #1;
      check(core_gclk == 4'hF, "every core group runs in func");
      @(posedge hclk);
      #1;
      check(fabric_gclk == 4'hF, "every fabric group runs in func");
    end
    scan_in = 16'hA5C3;
    #1;
    check(scan_out == 16'h0000, "scan_out is low in func");

    // Pulse every group in capture
    @(negedge test_clk);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    #1;
    check(scan_out == 16'hA5C3, "scan_out follows the chain tail in test");
    check(core_root == test_clk && fabric_root == test_clk, "roots select test_clk");
    for (int n = 0; n < 8; n++) begin
      @(posedge test_clk);
      #1;
      check(core_gclk == 4'hF && fabric_gclk == 4'hF, "every group pulses in capture");
      @(negedge test_clk);
      #1;
      check(core_gclk == 4'h0 && fabric_gclk == 4'h0, "gated clocks low between pulses");
    end

    // Pulse one group per test clock cycle in shift
    scan_en = 1'b1;
    for (int n = 8; n < 40; n++) begin
      @(posedge test_clk);
      #1;
      check(core_gclk == 4'(1 << (n % 4)), $sformatf("core group %0d pulses alone in shift cycle %0d", n % 4, n));
      check(fabric_gclk == 4'(1 << (n % 4)), $sformatf("fabric group %0d pulses alone in shift cycle %0d", n % 4, n));
    end

    // Pass the resets straight through in test
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    check(!core_rst_n && !fabric_rst_n, "resets follow the input in test");
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    check(core_rst_n && fabric_rst_n, "resets release at once in test");

    // Restart the phase with scan_mode
    @(negedge test_clk);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    repeat (3) @(negedge test_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int n = 0; n < 8; n++) begin
      @(posedge test_clk);
      #1;
      check(core_gclk == 4'(1 << (n % 4)), "phase restarts at group 0");
    end
    @(negedge test_clk);
    scan_mode = 1'b0;
    scan_en = 1'b0;
  endtask

  // Run the tests
  initial begin
    int refusals;
    logic [31:0] value;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    // Refuse accesses while the core is in reset
    #100;
    hresetn = 1'b1;
    ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
    check(last_error, "access with the core in reset gets ERROR");
    ahb_transfer(1'b1, ADDR_CTRL, 32'h0, 3'd2);
    check(last_error, "write with the core in reset gets ERROR");
    check(reg_requests == 0, "a refused access reaches the core");
    rst_n = 1'b1;
    ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
    check(last_error, "access in the first cycle after the core reset gets ERROR");
    wait_alive(refusals);
    $display("  core answered after %0d refusals", refusals + 1);

    // Ignore events before the initialisation pass
    pulse_events(4'b1111, 4'b1111, 4'b1111);
    pulse_rsp(8'hFF, TAG_QM, 1'b1, 1'b1, 1'b1);
    @(posedge core_clk);
    ev_scrub_sbe <= 1'b1;
    ev_scrub_word <= 1'b1;
    ev_block_lost <= 1'b1;
    @(posedge core_clk);
    ev_scrub_sbe <= 1'b0;
    ev_scrub_word <= 1'b0;
    ev_block_lost <= 1'b0;
    test_reset_values();

    // Hold a diagnostic access until the initialisation pass ends
    $display("test: diagnostic start before init done");
    write_reg(ADDR_DIAG_ADDR, 32'h0000_3007);
    write_reg(ADDR_DIAG_CTRL, 32'h1);
    core_cycles(30);
    expect_reg(ADDR_DIAG_CTRL, 32'h1);
    check(diag_grants == 0, "diagnostic access before init done");
    init_done = 1'b1;
    core_cycles(20);
    check(diag_grants == 1 && last_grant_bank == 3 && last_grant.addr == 10'h007, "diagnostic access after init done");
    expect_reg(ADDR_DIAG_CTRL, {16'd0, 8'h07 ^ 8'hA5, 8'h00});
    write_reg(ADDR_DIAG_DATA_LO, 32'h0);
    write_reg(ADDR_DIAG_DATA_HI, 32'h0);
    write_reg(ADDR_DIAG_META, 32'h0);
    write_reg(ADDR_DIAG_ADDR, 32'h0);

    test_read_write();
    test_errors();
    test_pipeline();
    test_counters();
    test_irq();
    test_injection();
    test_diag();
    test_core_reset();
    init_done = 1'b1;
    test_fabric_reset();
    test_clocks();

    // Start again after test mode
    $display("test: access after test mode");
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_cycles(4);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_alive(refusals);
    expect_reg(ADDR_SCRUB_INTERVAL, 32'd64);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
