// AHB-Lite master and register tasks

  `include "ftm_tb_ahb_monitor.svh"

  // Hand transfers to the bus engine
  bit ahb_request = 1'b0;
  bit ahb_done = 1'b0;
  bit ahb_request_write = 1'b0;
  logic [15:0] ahb_request_addr = '0;
  logic [31:0] ahb_request_wdata = '0;
  logic [2:0] ahb_request_size = 3'd2;
  bit ahb_request_sync = 1'b1;
  logic [31:0] ahb_reply_rdata = '0;
  bit ahb_reply_error = 1'b0;
  bit ahb_reply_aborted = 1'b0;

  // Run transfers one at a time for every caller
  // A task is copied into every caller by the simulator, and the bench calls
  // this from hundreds of places, so one process runs the bus instead.
  always begin
    int waits;
    wait (ahb_request);
    ahb_reply_rdata = '0;
    ahb_reply_error = 1'b0;
    ahb_reply_aborted = 1'b0;
    if (ahb_request_sync) begin
      @(negedge hclk);
    end

    // Present the address phase until hready takes it
    hsel = 1'b1;
    haddr = ahb_request_addr;
    htrans = 2'b10;
    hwrite = ahb_request_write;
    hsize = ahb_request_size;
    hburst = 3'd0;
    hprot = 4'b0011;
    waits = 0;
    forever begin
      #(hclk_half - 1.0);
      if (!hresetn) begin
        ahb_reply_aborted = 1'b1;
        break;
      end
      if (hready) begin
        break;
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("AHB address phase at %03h not taken within 4000 hclk cycles", ahb_request_addr));
      end
      @(negedge hclk);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;

    // Hold the data phase until hreadyout
    if (!ahb_reply_aborted) begin
      hwdata = ahb_request_wdata;
      waits = 0;
      forever begin
        #(hclk_half - 1.0);
        if (!hresetn) begin
          ahb_reply_aborted = 1'b1;
          break;
        end
        if (hreadyout) begin
          ahb_reply_rdata = hrdata;
          ahb_reply_error = hresp;
          break;
        end
        waits++;
        if (waits > 4000) begin
          fail($sformatf("AHB data phase at %03h not done within 4000 hclk cycles", ahb_request_addr));
        end
        @(negedge hclk);
      end
      @(negedge hclk);
    end
    ahb_request = 1'b0;
    ahb_done = 1'b1;
  end

  // Run one transfer
  // With sync low the address phase starts at once, so the caller must be just
  // after a falling hclk edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              input bit sync, output logic [31:0] rdata, output bit error, output bit aborted);
    ahb_request_write = write;
    ahb_request_addr = addr;
    ahb_request_wdata = wdata;
    ahb_request_size = size;
    ahb_request_sync = sync;
    ahb_done = 1'b0;
    ahb_request = 1'b1;
    wait (ahb_done);
    rdata = ahb_reply_rdata;
    error = ahb_reply_error;
    aborted = ahb_reply_aborted;
  endtask

  // Read a register that must answer OKAY
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, addr, '0, 3'd2, 1'b1, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read of %03h got an ERROR response", addr));
    end
  endtask

  // Write a register that must answer OKAY
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, addr, data, 3'd2, 1'b1, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write of %03h got an ERROR response", addr));
    end
  endtask

  // Read a register and compare the bits of a mask
  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
    end
  endtask

  // Read a counter and clear it
  task automatic counter_take(input logic [15:0] addr, output logic [31:0] value);
    reg_read(addr, value);
    reg_write(addr, 32'd0);
  endtask

  // Read a counter, clear it and compare
  task automatic counter_expect(input logic [15:0] addr, input int expected, input string what);
    logic [31:0] value;
    counter_take(addr, value);
    if (value != 32'(expected)) begin
      fail($sformatf("counter %s (%03h) is %0d, expected %0d", what, addr, value, expected));
    end
  endtask

  // Clear every event counter
  task automatic counters_clear();
    for (int a = 'h40; a <= 'h90; a += 4) begin
      reg_write(16'(a), 32'd0);
    end
  endtask

  // Expect every drop counter to read a value and clear them
  task automatic drops_expect(input int full, input int limit, input int seq, input int error, input int sop, input int length);
    counter_expect(A_DROP_FULL, full, "DROP_FULL");
    counter_expect(A_DROP_LIMIT, limit, "DROP_LIMIT");
    counter_expect(A_DROP_SEQ, seq, "DROP_SEQ");
    counter_expect(A_DROP_ERROR, error, "DROP_ERROR");
    counter_expect(A_DROP_SOP, sop, "DROP_SOP");
    counter_expect(A_DROP_LENGTH, length, "DROP_LENGTH");
  endtask

  // Expect the error counters to read values and clear them
  task automatic ecc_expect(input int sbe, input int dbe, input int link_lost);
    counter_expect(A_ECC_SBE, sbe, "ECC_SBE");
    counter_expect(A_ECC_DBE, dbe, "ECC_DBE");
    counter_expect(A_LINK_LOST, link_lost, "LINK_LOST");
    counter_expect(A_SCRUB_DBE, 0, "SCRUB_DBE");
    counter_expect(A_BLOCK_LOST, 0, "BLOCK_LOST");
  endtask

  // Wait for irq to reach a level and keep watching it there
  task automatic irq_settle(input bit level, input string what);
    int waits;
    irq_check = 1'b0;
    waits = 0;
    while (irq !== level) begin
      hclk_cycles(1);
      waits++;
      if (waits > 64) begin
        fail($sformatf("%s: irq did not become %0b within 64 hclk cycles", what, level));
      end
    end
    irq_expect = level;
    irq_check = 1'b1;
  endtask

  // Wait for irq to reach a level without watching it afterwards
  task automatic irq_probe(input bit level, input string what);
    irq_settle(level, what);
    hclk_cycles(16);
    irq_check = 1'b0;
  endtask

  // Wait for the initialisation pass, reading STATUS
  task automatic wait_init();
    logic [31:0] data;
    bit error;
    bit aborted;
    longint start;
    start = cycle;
    forever begin
      ahb_transfer(1'b0, A_STATUS, '0, 3'd2, 1'b1, data, error, aborted);
      if (!error && !aborted && data[0]) begin
        break;
      end
      if (cycle - start > 6000) begin
        fail("STATUS init done not set within 6000 cycles of reset");
      end
    end
  endtask

  // Find NUM_CLASSES from the queue limits
  task automatic discover_classes();
    logic [31:0] data;
    int count;
    count = 0;
    for (int c = 0; c < 8; c++) begin
      reg_read(A_QLIMIT + 16'(4 * c), data);
      if (data == 32'd1024 && count == c) begin
        count++;
      end else if (data != 32'd0) begin
        fail($sformatf("QLIMIT[%0d] reads %0d after reset, expected 1024 or, above NUM_CLASSES, 0", c, data));
      end
    end
    if (count < 4) begin
      fail($sformatf("only %0d classes found, at least 4 are specified", count));
    end
    model.num_classes = count;
  endtask

  // Start a diagnostic access and wait until it is done
  // The core cycles from the start of the DIAG_CTRL write to the poll that
  // found the access done are kept, an upper bound on the access itself.
  longint diag_cycles = 0;

  task automatic diag_run(input logic [31:0] start, output logic [31:0] status);
    int polls;
    longint begun;
    begun = cycle;
    reg_write(A_DIAG_CTRL, start);
    polls = 0;
    forever begin
      reg_read(A_DIAG_CTRL, status);
      if (!status[0]) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        fail("diagnostic access still busy after 400 polls");
      end
    end
    diag_cycles = cycle - begun;
  endtask

  // Write one bank word through the diagnostic port
  task automatic diag_write(input int bank, input int address, input logic [63:0] data, input logic [7:0] meta);
    logic [31:0] status;
    reg_write(A_DIAG_DATA_LO, data[31:0]);
    reg_write(A_DIAG_DATA_HI, data[63:32]);
    reg_write(A_DIAG_META, {24'd0, meta});
    reg_write(A_DIAG_ADDR, 32'((bank << 12) | address));
    diag_run(32'd2, status);
  endtask

  // Read one bank word through the diagnostic port
  task automatic diag_read(input int bank, input int address, output logic [63:0] data, output logic [7:0] meta,
                           output logic [7:0] check, output bit sbe, output bit dbe);
    logic [31:0] status;
    logic [31:0] word;
    reg_write(A_DIAG_ADDR, 32'((bank << 12) | address));
    diag_run(32'd1, status);
    sbe = status[1];
    dbe = status[2];
    check = status[15:8];
    reg_read(A_DIAG_DATA_LO, word);
    data[31:0] = word;
    reg_read(A_DIAG_DATA_HI, word);
    data[63:32] = word;
    reg_read(A_DIAG_META, word);
    meta = word[7:0];
  endtask

  // Read a word that must hold a clean codeword of given data and meta
  task automatic diag_expect(input int bank, input int address, input logic [63:0] data, input logic [7:0] meta, input string what);
    logic [63:0] got_data;
    logic [7:0] got_meta;
    logic [7:0] got_check;
    bit sbe;
    bit dbe;
    diag_read(bank, address, got_data, got_meta, got_check, sbe, dbe);
    if (got_data !== data || got_meta !== meta || got_check !== hsiao_check(data, meta) || sbe || dbe) begin
      fail($sformatf("%s: bank %0d address %0d reads data %016h meta %02h check %02h sbe %0b dbe %0b, expected %016h %02h %02h 0 0",
                     what, bank, address, got_data, got_meta, got_check, sbe, dbe, data, meta, hsiao_check(data, meta)));
    end
  endtask

  // Arm error injection
  task automatic inject(input logic [7:0] banks, input bit side, input bit double_error, input int bit_a, input int bit_b);
    reg_write(A_INJ_CTRL, {1'b0, 7'(bit_b), 1'b0, 7'(bit_a), 6'd0, double_error, side, banks});
  endtask

  // Wait until the armed injection has been taken
  task automatic inject_wait(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(A_INJ_CTRL, data);
      if (data[7:0] == 8'd0) begin
        break;
      end
      polls++;
      if (polls > 300) begin
        fail($sformatf("%s: injection still armed (INJ_CTRL %02h) after 300 polls", what, data[7:0]));
      end
    end
  endtask

  // Write the tables and mirror them in the model
  task automatic set_vlan(input int index, input bit valid, input int vid_hi, input int dir);
    reg_write(A_VLAN + 16'(4 * index), {valid, 17'd0, 6'(vid_hi), 6'd0, 2'(dir)});
    model.vlan_valid[index] = valid;
    model.vlan_hi[index] = 6'(vid_hi);
    model.vlan_dir[index] = 2'(dir);
  endtask

  task automatic set_pcp(input int pcp, input int cls);
    reg_write(A_PCP + 16'(4 * pcp), 32'(cls));
    model.pcp_map[pcp] = 3'(cls);
  endtask

  task automatic set_dscp(input int dscp, input int cls);
    reg_write(A_DSCP + 16'(4 * dscp), 32'(cls));
    model.dscp_map[dscp] = 3'(cls);
  endtask

  task automatic set_cls_default(input int cls, input int untagged_dir, input int miss_dir);
    reg_write(A_CLS_DEFAULT, {22'd0, 2'(miss_dir), 2'd0, 2'(untagged_dir), 1'b0, 3'(cls)});
    model.default_class = 3'(cls);
    model.untagged_dir = 2'(untagged_dir);
    model.miss_dir = 2'(miss_dir);
  endtask
