// Bank and scrubber unit testbench

module bank_tb;
  import ftm_pkg::*;

  localparam int WHO_AHB = 0;
  localparam int WHO_QM = 1;
  localparam int WHO_SCRUB = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [2:0] frame;
  int cycle = 0;
  int errors = 0;

  bank_req_t [NUM_PORTS-1:0] port_req;
  bank_req_t [NUM_BANKS-1:0] init_req;
  bank_req_t [NUM_BANKS-1:0] qm_req;
  bank_req_t [NUM_BANKS-1:0] ahb_req;
  bank_req_t [NUM_BANKS-1:0] tb_scrub_req;
  bank_req_t [NUM_BANKS-1:0] scrubber_req;
  bank_req_t [NUM_BANKS-1:0] scrub_req;
  logic [NUM_BANKS-1:0] qm_gnt;
  logic [NUM_BANKS-1:0] ahb_gnt;
  logic [NUM_BANKS-1:0] scrub_gnt;
  logic [NUM_BANKS-1:0] inj_arm;
  logic inj_side;
  logic [79:0] inj_mask;
  logic [NUM_BANKS-1:0] inj_taken;
  bank_echo_t [NUM_BANKS-1:0] echo;
  bank_rsp_t [NUM_BANKS-1:0] rsp;
  logic use_scrubber = 1'b0;
  logic init_done = 1'b0;
  logic scrub_enable = 1'b0;
  logic [15:0] scrub_interval = 16'd0;
  logic ev_word;
  logic ev_sbe;
  logic ev_dbe;

  // Drive the clock and the slot frame
  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 3'd0;
    end else begin
      frame <= frame + 3'd1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Instantiate the banks and the scrubber
  assign scrub_req = use_scrubber ? scrubber_req : tb_scrub_req;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    ftm_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .frame(frame),
      .port_req(port_req),
      .init_req(init_req[b]),
      .qm_req(qm_req[b]),
      .qm_gnt(qm_gnt[b]),
      .ahb_req(ahb_req[b]),
      .ahb_gnt(ahb_gnt[b]),
      .scrub_req(scrub_req[b]),
      .scrub_gnt(scrub_gnt[b]),
      .inj_arm(inj_arm[b]),
      .inj_side(inj_side),
      .inj_mask(inj_mask),
      .inj_taken(inj_taken[b]),
      .echo(echo[b]),
      .rsp(rsp[b])
    );
  end

  ftm_scrubber u_scrubber (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .enable(scrub_enable),
    .interval(scrub_interval),
    .bank_req(scrubber_req),
    .bank_gnt(scrub_gnt),
    .rsp(rsp),
    .echo(echo),
    .ev_word(ev_word),
    .ev_sbe(ev_sbe),
    .ev_dbe(ev_dbe)
  );

  // Model the raw SRAM words and the select rules
  logic [79:0] raw [NUM_BANKS][NUM_CELLS];
  logic [79:0] last_written [NUM_BANKS];
  logic [CELL_W-1:0] model_scrub_addr [NUM_BANKS];
  logic model_dirty [NUM_BANKS];
  logic model_used [NUM_BANKS];
  logic model_taken [NUM_BANKS];
  bank_rsp_t expect_rsp [NUM_BANKS][$];
  int expect_rsp_due [NUM_BANKS][$];
  bank_echo_t expect_echo [NUM_BANKS][$];
  int expect_echo_due [NUM_BANKS][$];
  int walk_bank = 0;
  int walk_addr = 0;
  int last_scrub_read = -100;
  int words_scrubbed = 0;
  int sbe_found = 0;
  int dbe_found = 0;

  function automatic bank_rsp_t decode(input logic [79:0] word);
    bank_rsp_t result;
    logic [7:0] syndrome;
    logic [79:0] column;
    result = '0;
    result.data = word[63:0];
    result.meta = word[71:64];
    result.check = word[79:72];
    syndrome = word[79:72] ^ hsiao_check(word[63:0], word[71:64]);
    if (syndrome != 8'd0) begin
      result.dbe = 1'b1;
      for (int i = 0; i < 80; i++) begin
        column = '0;
        column[i] = 1'b1;
        if ((i < 72 && syndrome == HSIAO_H[i*8 +: 8]) || (i >= 72 && syndrome == 8'(1 << (i - 72)))) begin
          result.data = result.data ^ column[63:0];
          result.meta = result.meta ^ column[71:64];
          result.check = result.check ^ column[79:72];
          result.sbe = 1'b1;
          result.dbe = 1'b0;
        end
      end
    end
    return result;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Check every bank against the model each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        automatic logic [2:0] owner = 3'(b) - frame;
        automatic bank_req_t sel = '0;
        automatic logic [3:0] tag = '0;
        automatic int who = -1;
        automatic logic take = 1'b0;
        automatic logic [79:0] mask = '0;
        automatic logic [79:0] word;
        automatic bank_rsp_t expected;
        automatic bank_echo_t echo_expected;
        automatic logic cancelled;

        // Check the previous cycle's injection
        if (inj_taken[b] !== model_taken[b]) begin
          fail($sformatf("bank %0d inj_taken %b, expected %b", b, inj_taken[b], model_taken[b]));
        end

        // Select by slot owner and priority
        if (init_req[b].valid) begin
          sel = init_req[b];
          tag = TAG_INIT;
        end else if (port_req[owner].valid) begin
          sel = port_req[owner];
          tag = {1'b0, owner};
          who = 3;
        end else if (qm_req[b].valid) begin
          sel = qm_req[b];
          tag = TAG_QM;
          who = WHO_QM;
        end else if (ahb_req[b].valid) begin
          sel = ahb_req[b];
          tag = TAG_AHB;
          who = WHO_AHB;
        end else if (scrub_req[b].valid) begin
          sel = scrub_req[b];
          tag = TAG_SCRUB;
          who = WHO_SCRUB;
        end
        if (qm_gnt[b] !== (who == WHO_QM) || ahb_gnt[b] !== (who == WHO_AHB) || scrub_gnt[b] !== (who == WHO_SCRUB)) begin
          fail($sformatf("bank %0d grants qm %b ahb %b scrub %b, expected requester %0d", b, qm_gnt[b], ahb_gnt[b], scrub_gnt[b], who));
        end

        // Predict the result of the selected operation
        if (sel.valid && sel.op == OP_READ) begin
          expected = decode(scan_mode ? last_written[b] : raw[b][sel.addr]);
          expected.valid = 1'b1;
          expected.tag = tag;
          expected.addr = sel.addr;
          expect_rsp[b].push_back(expected);
          expect_rsp_due[b].push_back(cycle + 4);
          if (who == WHO_SCRUB) begin
            model_scrub_addr[b] = sel.addr;
            model_dirty[b] = 1'b0;
          end

          // Follow the scrubber's walk and pace
          if (who == WHO_SCRUB && use_scrubber) begin
            if (b != walk_bank || int'(sel.addr) != walk_addr) begin
              fail($sformatf("scrub read of bank %0d address %0d, expected bank %0d address %0d", b, sel.addr, walk_bank, walk_addr));
            end
            if (cycle - last_scrub_read < int'(scrub_interval) + 5) begin
              fail($sformatf("scrub reads %0d cycles apart at interval %0d", cycle - last_scrub_read, scrub_interval));
            end
            last_scrub_read = cycle;
            walk_bank = (walk_bank + 1) % NUM_BANKS;
            if (walk_bank == 0) begin
              walk_addr = (walk_addr + 1) % NUM_CELLS;
            end
          end
        end else if (sel.valid && (sel.op == OP_WRITE || sel.op == OP_SIDE)) begin
          cancelled = who == WHO_SCRUB && sel.op == OP_WRITE && (model_dirty[b] || sel.addr != model_scrub_addr[b]);
          if (inj_arm[b] && !model_used[b]) begin
            take = inj_side ? sel.op == OP_SIDE : (sel.op == OP_WRITE && (who == 3 || who == WHO_AHB));
          end
          if (take) begin
            mask = inj_mask;
          end
          if (sel.op == OP_WRITE) begin
            word = {hsiao_check(sel.data, sel.meta), sel.meta, sel.data} ^ mask;
            last_written[b] = word;
          end else begin
            word = {{sel.old_check ^ hsiao_check(64'd0, sel.old_meta ^ sel.meta), sel.meta} ^ mask[79:64], raw[b][sel.addr][63:0]};
            last_written[b][79:64] = word[79:64];
          end
          if (!cancelled && !scan_mode) begin
            raw[b][sel.addr] = word;
          end
          if (who != WHO_SCRUB && sel.addr == model_scrub_addr[b]) begin
            model_dirty[b] = 1'b1;
          end
          echo_expected.valid = 1'b1;
          echo_expected.tag = tag;
          echo_expected.addr = sel.addr;
          echo_expected.side = sel.op == OP_SIDE;
          echo_expected.cancelled = cancelled;
          echo_expected.check = word[79:72];
          expect_echo[b].push_back(echo_expected);
          expect_echo_due[b].push_back(cycle + 1);
        end
        model_taken[b] = take;
        model_used[b] = inj_arm[b] && (model_used[b] || take);

        // Compare responses
        if (rsp[b].valid) begin
          if (expect_rsp[b].size() == 0) begin
            fail($sformatf("bank %0d unexpected response", b));
          end else begin
            expected = expect_rsp[b].pop_front();
            if (expect_rsp_due[b].pop_front() != cycle) begin
              fail($sformatf("bank %0d response at the wrong cycle", b));
            end
            if (rsp[b] !== expected) begin
              fail($sformatf("bank %0d response %h, expected %h", b, rsp[b], expected));
            end
          end
        end else if (expect_rsp_due[b].size() != 0 && expect_rsp_due[b][0] <= cycle) begin
          fail($sformatf("bank %0d missing response", b));
          void'(expect_rsp[b].pop_front());
          void'(expect_rsp_due[b].pop_front());
        end

        // Compare echoes
        if (echo[b].valid) begin
          if (expect_echo[b].size() == 0) begin
            fail($sformatf("bank %0d unexpected echo", b));
          end else begin
            echo_expected = expect_echo[b].pop_front();
            if (expect_echo_due[b].pop_front() != cycle) begin
              fail($sformatf("bank %0d echo at the wrong cycle", b));
            end
            if (echo[b] !== echo_expected) begin
              fail($sformatf("bank %0d echo %h, expected %h", b, echo[b], echo_expected));
            end
          end
        end else if (expect_echo_due[b].size() != 0 && expect_echo_due[b][0] <= cycle) begin
          fail($sformatf("bank %0d missing echo", b));
          void'(expect_echo[b].pop_front());
          void'(expect_echo_due[b].pop_front());
        end
      end

      // Count scrubber events
      words_scrubbed += int'(ev_word);
      sbe_found += int'(ev_sbe);
      dbe_found += int'(ev_dbe);
    end
  end

  // Stop a hung run
  initial begin
    wait (cycle > 100000);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Clear the arm on a taken injection
  always @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (inj_taken[b]) begin
        inj_arm[b] <= 1'b0;
      end
    end
  end

  function automatic bank_req_t request(input logic [1:0] op, input int addr, input logic [63:0] data, input logic [7:0] meta);
    bank_req_t r;
    r = '0;
    r.valid = 1'b1;
    r.op = op;
    r.addr = CELL_W'(addr);
    r.data = data;
    r.meta = meta;
    return r;
  endfunction

  // Present a queue-manager, AHB or scrub request until granted
  task automatic issue(input int who, input int b, input bank_req_t r, output int selected);
    case (who)
      WHO_AHB: ahb_req[b] = r;
      WHO_QM: qm_req[b] = r;
      default: tb_scrub_req[b] = r;
    endcase
    forever begin
      @(negedge clk);
      if ((who == WHO_AHB && ahb_gnt[b]) || (who == WHO_QM && qm_gnt[b]) || (who == WHO_SCRUB && scrub_gnt[b])) begin
        selected = cycle;
        break;
      end
      @(posedge clk);
      #1;
    end
    @(posedge clk);
    #1;
    case (who)
      WHO_AHB: ahb_req[b] = '0;
      WHO_QM: qm_req[b] = '0;
      default: tb_scrub_req[b] = '0;
    endcase
  endtask

  // Present a lane request in the port's own slot of the bank
  task automatic lane(input int port, input int b, input bank_req_t r, output int selected);
    while (frame != 3'(b - port)) begin
      @(posedge clk);
      #1;
    end
    port_req[port] = r;
    selected = cycle;
    @(posedge clk);
    #1;
    port_req[port] = '0;
  endtask

  // Fetch the response of a read selected in a known cycle
  task automatic collect(input int b, input int selected, output bank_rsp_t result);
    while (cycle < selected + 3) begin
      @(negedge clk);
    end
    if (rsp[b].valid) begin
      fail($sformatf("bank %0d response one cycle early", b));
    end
    @(negedge clk);
    result = rsp[b];
    if (!result.valid) begin
      fail($sformatf("bank %0d no response four cycles after select %0d", b, selected));
    end
  endtask

  task automatic read(input int who, input int b, input int addr, output bank_rsp_t result);
    int selected;
    issue(who, b, request(OP_READ, addr, '0, '0), selected);
    collect(b, selected, result);
    @(posedge clk);
    #1;
  endtask

  task automatic write(input int who, input int b, input int addr, input logic [63:0] data, input logic [7:0] meta);
    int selected;
    issue(who, b, request(OP_WRITE, addr, data, meta), selected);
  endtask

  task automatic expect_word(input bank_rsp_t result, input logic [63:0] data, input logic [7:0] meta, input logic sbe, input logic dbe, input string what);
    if ((!dbe && (result.data !== data || result.meta !== meta)) || result.sbe !== sbe || result.dbe !== dbe) begin
      fail($sformatf("%s: data %h meta %h sbe %b dbe %b, expected %h %h %b %b", what, result.data, result.meta, result.sbe, result.dbe, data, meta, sbe, dbe));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    bank_rsp_t result;
    int selected;
    logic [63:0] data;
    logic [7:0] meta;
    logic [7:0] check;
    int bit_a;
    int bit_b;
    logic [NUM_BANKS-1:0] granted_qm;
    logic [NUM_BANKS-1:0] granted_ahb;
    logic [NUM_BANKS-1:0] granted_scrub;

    // Clear the requests and the model
    port_req = '0;
    init_req = '0;
    qm_req = '0;
    ahb_req = '0;
    tb_scrub_req = '0;
    inj_arm = '0;
    inj_side = 1'b0;
    inj_mask = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      model_scrub_addr[b] = '0;
      model_dirty[b] = 1'b1;
      model_used[b] = 1'b0;
      model_taken[b] = 1'b0;
      last_written[b] = '0;
      for (int a = 0; a < NUM_CELLS; a++) begin
        raw[b][a] = 'x;
      end
    end

    // Release reset
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_cycles(2);

    // Initialise every word while a queue-manager read waits
    $display("test: initialisation pass");
    qm_req[2] = request(OP_READ, 7, '0, '0);
    scrub_enable = 1'b1;
    for (int a = 0; a < NUM_CELLS; a++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        init_req[b] = request(OP_WRITE, a, '0, '0);
      end
      @(negedge clk);
      if (qm_gnt[2]) begin
        fail("queue manager granted during initialisation");
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (scrubber_req[b].valid) begin
          fail("scrubber request before init done");
        end
      end
      @(posedge clk);
      #1;
    end
    init_req = '0;
    scrub_enable = 1'b0;
    @(negedge clk);
    @(posedge clk);
    #1;
    qm_req[2] = '0;
    init_done = 1'b1;
    wait_cycles(6);

    // Write and read back through every requester kind
    $display("test: write and read back");
    for (int b = 0; b < NUM_BANKS; b++) begin
      data = {$urandom, $urandom};
      meta = 8'($urandom);
      write(WHO_AHB, b, 100 + b, data, meta);
      read(WHO_AHB, b, 100 + b, result);
      expect_word(result, data, meta, 1'b0, 1'b0, "ahb read");
      if (result.tag !== TAG_AHB || result.addr !== CELL_W'(100 + b)) begin
        fail("ahb read tag or address");
      end
      read(WHO_QM, b, 100 + b, result);
      expect_word(result, data, meta, 1'b0, 1'b0, "qm read");
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        data = {$urandom, $urandom};
        meta = 8'($urandom);
        lane(port, b, request(OP_WRITE, 200 + port, data, meta), selected);
        lane(port, b, request(OP_READ, 200 + port, '0, '0), selected);
        collect(b, selected, result);
        expect_word(result, data, meta, 1'b0, 1'b0, "lane read");
        if (result.tag !== 4'(port)) begin
          fail("lane read tag");
        end
        wait_cycles(1);
      end
    end

    // Correct every single error and flag doubles
    $display("test: injected single and double errors");
    for (int i = 0; i < 80; i++) begin
      automatic int b = i % NUM_BANKS;
      data = {$urandom, $urandom};
      meta = 8'($urandom);
      inj_side = 1'b0;
      inj_mask = 80'd1 << i;
      inj_arm[b] = 1'b1;
      write(WHO_QM, b, 300, 64'd0, 8'd0);
      if (!inj_arm[b]) begin
        fail("injection taken by a queue-manager write");
      end
      write(WHO_AHB, b, 300 + i, data, meta);
      wait_cycles(2);
      if (inj_arm[b]) begin
        fail("injection not taken by an AHB write");
      end
      write(WHO_AHB, b, 400 + i, data, meta);
      read(WHO_AHB, b, 300 + i, result);
      expect_word(result, data, meta, 1'b1, 1'b0, $sformatf("single error at bit %0d", i));
      read(WHO_AHB, b, 400 + i, result);
      expect_word(result, data, meta, 1'b0, 1'b0, "write after an injection");
    end
    for (int n = 0; n < 200; n++) begin
      automatic int b = n % NUM_BANKS;
      bit_a = $urandom_range(79);
      bit_b = (bit_a + 1 + $urandom_range(78)) % 80;
      data = {$urandom, $urandom};
      meta = 8'($urandom);
      inj_mask = (80'd1 << bit_a) | (80'd1 << bit_b);
      inj_arm[b] = 1'b1;
      write(WHO_AHB, b, 500 + n, data, meta);
      read(WHO_AHB, b, 500 + n, result);
      expect_word(result, data, meta, 1'b0, 1'b1, $sformatf("double error at bits %0d and %0d", bit_a, bit_b));
    end

    // Update meta and check with a side write
    $display("test: side write");
    for (int b = 0; b < NUM_BANKS; b++) begin
      data = {$urandom, $urandom};
      meta = 8'($urandom);
      write(WHO_AHB, b, 700, data, meta);
      @(negedge clk);
      check = echo[b].check;
      if (!echo[b].valid || echo[b].check !== hsiao_check(data, meta)) begin
        fail("echo of a whole write");
      end
      @(posedge clk);
      #1;
      begin
        automatic bank_req_t side = request(OP_SIDE, 700, 64'hdead_beef_dead_beef, ~meta);
        side.old_meta = meta;
        side.old_check = check;
        issue(WHO_QM, b, side, selected);
      end
      @(negedge clk);
      if (!echo[b].valid || !echo[b].side || echo[b].check !== hsiao_check(data, ~meta)) begin
        fail("echo of a side write");
      end
      @(posedge clk);
      #1;
      read(WHO_AHB, b, 700, result);
      expect_word(result, data, ~meta, 1'b0, 1'b0, "read after a side write");
      if (result.check !== hsiao_check(data, ~meta)) begin
        fail("check byte after a side write");
      end
    end
    inj_side = 1'b1;
    inj_mask = 80'd1 << 66;
    inj_arm[5] = 1'b1;
    write(WHO_AHB, 5, 701, 64'h0123_4567_89ab_cdef, 8'h5a);
    wait_cycles(2);
    if (!inj_arm[5]) begin
      fail("side injection taken by a whole write");
    end
    begin
      automatic bank_req_t side = request(OP_SIDE, 701, '0, 8'ha5);
      side.old_meta = 8'h5a;
      side.old_check = hsiao_check(64'h0123_4567_89ab_cdef, 8'h5a);
      issue(WHO_QM, 5, side, selected);
    end
    read(WHO_AHB, 5, 701, result);
    expect_word(result, 64'h0123_4567_89ab_cdef, 8'ha5, 1'b1, 1'b0, "side write with an injected meta error");
    inj_side = 1'b0;

    // Cancel a scrub write-back behind a newer write
    $display("test: scrub write-back cancellation");
    write(WHO_AHB, 4, 800, 64'h1111, 8'h11);
    read(WHO_SCRUB, 4, 800, result);
    lane(6, 4, request(OP_WRITE, 800, 64'h2222, 8'h22), selected);
    issue(WHO_SCRUB, 4, request(OP_WRITE, 800, 64'h1111, 8'h11), selected);
    @(negedge clk);
    if (!echo[4].valid || !echo[4].cancelled) begin
      fail("scrub write-back behind a lane write not cancelled");
    end
    @(posedge clk);
    #1;
    read(WHO_AHB, 4, 800, result);
    expect_word(result, 64'h2222, 8'h22, 1'b0, 1'b0, "word behind a cancelled write-back");
    read(WHO_SCRUB, 4, 800, result);
    write(WHO_AHB, 4, 801, 64'h3333, 8'h33);
    issue(WHO_SCRUB, 4, request(OP_WRITE, 800, 64'h4444, 8'h44), selected);
    @(negedge clk);
    if (!echo[4].valid || echo[4].cancelled) begin
      fail("scrub write-back cancelled by a write elsewhere");
    end
    @(posedge clk);
    #1;
    read(WHO_AHB, 4, 800, result);
    expect_word(result, 64'h4444, 8'h44, 1'b0, 1'b0, "word after a scrub write-back");
    read(WHO_SCRUB, 4, 800, result);
    begin
      automatic bank_req_t side = request(OP_SIDE, 800, '0, 8'h45);
      side.old_meta = 8'h44;
      side.old_check = hsiao_check(64'h4444, 8'h44);
      issue(WHO_QM, 4, side, selected);
    end
    issue(WHO_SCRUB, 4, request(OP_WRITE, 800, 64'h4444, 8'h44), selected);
    @(negedge clk);
    if (!echo[4].cancelled) begin
      fail("scrub write-back behind a side write not cancelled");
    end
    @(posedge clk);
    #1;
    issue(WHO_SCRUB, 4, request(OP_WRITE, 801, 64'h5555, 8'h55), selected);
    read(WHO_AHB, 4, 801, result);
    expect_word(result, 64'h3333, 8'h33, 1'b0, 1'b0, "scrub write-back to an unread address");

    // Bypass the SRAMs in scan mode
    $display("test: scan mode");
    write(WHO_AHB, 1, 900, 64'h6666, 8'h66);
    wait_cycles(2);
    scan_mode = 1'b1;
    write(WHO_AHB, 1, 900, 64'h7777, 8'h77);
    wait_cycles(2);
    read(WHO_AHB, 1, 900, result);
    expect_word(result, 64'h7777, 8'h77, 1'b0, 1'b0, "scan-mode capture of the issue registers");
    wait_cycles(4);
    scan_mode = 1'b0;
    read(WHO_AHB, 1, 900, result);
    expect_word(result, 64'h6666, 8'h66, 1'b0, 1'b0, "word kept through scan mode");

    // Run random traffic against the model
    $display("test: random traffic");
    granted_qm = '0;
    granted_ahb = '0;
    granted_scrub = '0;
    for (int n = 0; n < 4000; n++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if ($urandom_range(3) == 0) begin
          port_req[port] = request($urandom_range(1) ? OP_READ : OP_WRITE, $urandom_range(15), {$urandom, $urandom}, 8'($urandom));
        end else begin
          port_req[port] = '0;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!qm_req[b].valid || granted_qm[b]) begin
          qm_req[b] = $urandom_range(5) == 0 ? request(2'($urandom_range(1, 3)), $urandom_range(15), {$urandom, $urandom}, 8'($urandom)) : '0;
          qm_req[b].old_meta = 8'($urandom);
          qm_req[b].old_check = 8'($urandom);
        end
        if (!ahb_req[b].valid || granted_ahb[b]) begin
          ahb_req[b] = $urandom_range(5) == 0 ? request($urandom_range(1) ? OP_READ : OP_WRITE, $urandom_range(15), {$urandom, $urandom}, 8'($urandom)) : '0;
        end
        if (!tb_scrub_req[b].valid || granted_scrub[b]) begin
          tb_scrub_req[b] = $urandom_range(3) == 0 ? request($urandom_range(1) ? OP_READ : OP_WRITE, $urandom_range(3), {$urandom, $urandom}, 8'($urandom)) : '0;
        end
        inj_arm[b] = inj_arm[b] | ($urandom_range(50) == 0);
      end
      inj_side = 1'($urandom);
      inj_mask = 80'd1 << $urandom_range(79);
      @(negedge clk);
      granted_qm = qm_gnt;
      granted_ahb = ahb_gnt;
      granted_scrub = scrub_gnt;
      @(posedge clk);
      #1;
    end
    port_req = '0;
    qm_req = '0;
    ahb_req = '0;
    tb_scrub_req = '0;
    inj_arm = '0;
    wait_cycles(8);

    // Rewrite the random area clean for the scrubber
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int a = 0; a < 16; a++) begin
        write(WHO_AHB, b, a, '0, '0);
      end
    end

    // Scrub single errors in place and count doubles
    $display("test: scrubber");
    inj_side = 1'b0;
    inj_mask = 80'd1 << 17;
    inj_arm[3] = 1'b1;
    write(WHO_AHB, 3, 1, 64'hface, 8'h0f);
    inj_mask = 80'd1 << 75;
    inj_arm[6] = 1'b1;
    write(WHO_AHB, 6, 2, 64'hcafe, 8'hf0);
    inj_mask = 80'd3 << 40;
    inj_arm[0] = 1'b1;
    write(WHO_AHB, 0, 3, 64'hbeef, 8'h00);
    use_scrubber = 1'b1;
    scrub_interval = 16'd3;
    wait_cycles(20);
    if (words_scrubbed != 0) begin
      fail("scrubber ran while disabled");
    end
    scrub_enable = 1'b1;
    while (words_scrubbed < 40) begin
      // Write behind the scrubber to race its reads
      lane(2, 1, request(OP_WRITE, 2, 64'h0, 8'h0), selected);
    end
    scrub_enable = 1'b0;
    wait_cycles(20);
    if (sbe_found != 2 || dbe_found != 1) begin
      fail($sformatf("scrubber found %0d single and %0d double errors, expected 2 and 1", sbe_found, dbe_found));
    end
    use_scrubber = 1'b0;
    read(WHO_AHB, 3, 1, result);
    expect_word(result, 64'hface, 8'h0f, 1'b0, 1'b0, "single error scrubbed in bank 3");
    read(WHO_AHB, 6, 2, result);
    expect_word(result, 64'hcafe, 8'hf0, 1'b0, 1'b0, "single error scrubbed in bank 6");
    read(WHO_AHB, 0, 3, result);
    expect_word(result, 64'hbeef, 8'h00, 1'b0, 1'b1, "double error left in bank 0");

    // Scrub at the highest rate
    scrub_interval = 16'd0;
    use_scrubber = 1'b1;
    selected = words_scrubbed;
    scrub_enable = 1'b1;
    wait_cycles(600);
    scrub_enable = 1'b0;
    wait_cycles(20);
    $display("scrubber: %0d words in 600 cycles at interval 0", words_scrubbed - selected);
    if (words_scrubbed - selected < 90) begin
      fail("scrubber too slow at interval 0");
    end

    // Report
    wait_cycles(10);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (expect_rsp[b].size() != 0 || expect_echo[b].size() != 0) begin
        fail($sformatf("bank %0d has outstanding expectations", b));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
