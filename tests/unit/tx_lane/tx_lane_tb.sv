// Transmit lane and scheduler unit testbench

module tx_lane_tb
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
);

  localparam int PORT = 5;
  localparam int TOP_CLASS = NUM_CLASSES - 1;
  localparam int MAX_PACKETS = 8192;
  localparam int MAX_CYCLES = 1000000;

  localparam int KIND_NONE = 0;
  localparam int KIND_SBE = 1;
  localparam int KIND_DBE = 2;
  localparam int KIND_TAG = 3;

  localparam int MODE_IDLE = 0;
  localparam int MODE_DIRECT = 1;
  localparam int MODE_CHAIN = 2;

  logic clk;
  logic rst_n;
  logic [2:0] frame;
  int cycle;
  int errors;

  // Connect the lane
  logic pkt_valid;
  logic [CELL_W-1:0] pkt_first;
  logic [LEN_W-1:0] pkt_len;
  logic pkt_ready;
  bank_req_t bank_req;
  bank_rsp_t [NUM_BANKS-1:0] rsp;
  logic link_valid;
  logic [CELL_W-1:0] link_cell;
  logic [LEN_W-1:0] link_len;
  logic link_ok;
  logic free_valid;
  logic [CELL_W-1:0] free_cell;
  logic free_ready;
  logic tx_valid;
  logic tx_ready;
  logic [31:0] tx_data;
  logic tx_sop;
  logic tx_eop;
  logic [1:0] tx_bytes;
  logic tx_error;
  logic ev_packet;
  logic ev_cell_link_lost;

  // Feed the lane from a scheduler
  logic init_done;
  logic [NUM_CLASSES-1:0] chain_q_ready;
  logic [NUM_CLASSES-1:0] chain_q_nonempty;
  logic [NUM_CLASSES-1:0][LEN_W-1:0] chain_q_head_len;
  logic chain_deq_valid;
  logic [2:0] chain_deq_class;

  // Test a scheduler on its own
  logic unit_init_done;
  logic [2:0] unit_profile;
  logic unit_change;
  logic [7:0][15:0] unit_capacity;
  logic [NUM_CLASSES-1:0][8:0] unit_share;
  logic [NUM_CLASSES-1:0][LEN_W-1:0] unit_bucket;
  logic unit_table_write;
  logic [4:0] unit_table_index;
  logic [15:0] unit_table_wdata;
  logic [15:0] unit_table_rdata;
  logic [NUM_CLASSES-1:0] unit_q_ready;
  logic [NUM_CLASSES-1:0] unit_q_nonempty;
  logic [NUM_CLASSES-1:0][LEN_W-1:0] unit_q_head_len;
  logic unit_lane_ready;
  logic unit_deq_valid;
  logic [2:0] unit_deq_class;

  ftm_slot_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .frame(frame)
  );

  ftm_tx_lane #(
    .PORT(PORT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .frame(frame),
    .pkt_valid(pkt_valid),
    .pkt_first(pkt_first),
    .pkt_len(pkt_len),
    .pkt_ready(pkt_ready),
    .deq_valid(chain_deq_valid),
    .bank_req(bank_req),
    .rsp(rsp),
    .link_valid(link_valid),
    .link_cell(link_cell),
    .link_len(link_len),
    .link_ok(link_ok),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .free_ready(free_ready),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_bytes(tx_bytes),
    .tx_error(tx_error),
    .ev_packet(ev_packet),
    .ev_cell_link_lost(ev_cell_link_lost)
  );

  ftm_scheduler #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_chain_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .mod_profile(3'd0),
    .mod_change(1'b0),
    .shaper_write(1'b0),
    .shaper_read(1'b0),
    .shaper_index(5'd0),
    .shaper_wdata(16'd0),
    .shaper_rdata(),
    .q_ready(chain_q_ready),
    .q_nonempty(chain_q_nonempty),
    .q_head_len(chain_q_head_len),
    .lane_ready(pkt_ready),
    .deq_valid(chain_deq_valid),
    .deq_class(chain_deq_class)
  );

  ftm_scheduler #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(unit_init_done),
    .mod_profile(unit_profile),
    .mod_change(unit_change),
    .shaper_write(unit_table_write),
    .shaper_read(1'b0),
    .shaper_index(unit_table_index),
    .shaper_wdata(unit_table_wdata),
    .shaper_rdata(unit_table_rdata),
    .q_ready(unit_q_ready),
    .q_nonempty(unit_q_nonempty),
    .q_head_len(unit_q_head_len),
    .lane_ready(unit_lane_ready),
    .deq_valid(unit_deq_valid),
    .deq_class(unit_deq_class)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Report a mismatch
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Hold the bank contents
  logic [79:0] memory [NUM_BANKS][NUM_CELLS];
  int inject_kind [NUM_CELLS][NUM_BANKS];

  function automatic logic [79:0] encode(input logic [63:0] data, input logic [7:0] meta);
    return {hsiao_check(data, meta), meta, data};
  endfunction

  function automatic bank_rsp_t decode(input logic [79:0] word);
    bank_rsp_t response;
    logic [7:0] syndrome;
    logic [71:0] payload;
    logic matched;
    payload = word[71:0];
    syndrome = word[79:72] ^ hsiao_check(word[63:0], word[71:64]);
    response = '0;
    response.check = word[79:72];
    matched = 1'b0;
    if (syndrome != 8'd0) begin
      for (int i = 0; i < 72; i++) begin
        if (HSIAO_H[i*8 +: 8] == syndrome) begin
          payload[i] = ~payload[i];
          matched = 1'b1;
        end
      end
      if ($countones(syndrome) == 1) begin
        matched = 1'b1;
      end
      response.sbe = matched;
      response.dbe = !matched;
    end
    response.data = payload[63:0];
    response.meta = payload[71:64];
    return response;
  endfunction

  function automatic logic [31:0] pattern(input int id, input int index);
    return (32'(id) << 16) ^ 32'(index) ^ (32'(index) << 26) ^ 32'h5a00_0000;
  endfunction

  // Track packets and cells
  int packet_len [MAX_PACKETS];
  int packet_cells [MAX_PACKETS];
  int packet_cell [MAX_PACKETS][32];
  int next_id;
  int tail_id;
  int ready_queue [$];
  int pool [$];
  int cell_owner [NUM_CELLS];
  int reads_done [NUM_CELLS];
  int reads_expected [NUM_CELLS];
  int select_cycle [NUM_CELLS];
  int outstanding_frees;
  int quota;
  int length_list [$];
  int length_mode;
  int inject_mode;

  function automatic int beats_of(input int id, input int k);
    int rest;
    rest = packet_len[id] - 64 * k;
    if (k == 0 || rest > 64) begin
      return 8;
    end
    return (rest + 7) / 8;
  endfunction

  function automatic logic [63:0] cell_meta(input int id, input int k, input int next);
    logic [63:0] meta;
    meta = '0;
    if (k < packet_cells[id] - 1) begin
      meta = meta | next_cell_meta(CELL_W'(packet_cell[id][k+1]));
    end
    if (k == 0 && next >= 0) begin
      meta = meta | next_packet_meta(CELL_W'(packet_cell[next][0]), LEN_W'(packet_len[next]));
    end
    return meta;
  endfunction

  // Write a new packet into free cells
  task automatic create_packet(input int len);
    int id;
    int cell_id;
    logic [63:0] meta;
    id = next_id;
    next_id++;
    packet_len[id] = len;
    packet_cells[id] = (len + 63) / 64;
    for (int k = 0; k < packet_cells[id]; k++) begin
      cell_id = pool.pop_front();
      packet_cell[id][k] = cell_id;
      cell_owner[cell_id] = id;
      reads_done[cell_id] = 0;
      reads_expected[cell_id] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        inject_kind[cell_id][b] = KIND_NONE;
      end
    end
    for (int k = 0; k < packet_cells[id]; k++) begin
      meta = cell_meta(id, k, -1);
      for (int i = 0; i < beats_of(id, k); i++) begin
        memory[i][packet_cell[id][k]] = encode({pattern(id, 16*k + 2*i), pattern(id, 16*k + 2*i + 1)}, meta[8*i +: 8]);
      end
    end
    if (tail_id >= 0) begin
      meta = cell_meta(tail_id, 0, id);
      cell_id = packet_cell[tail_id][0];
      for (int b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin
        memory[b][cell_id] = encode(memory[b][cell_id][63:0], meta[8*b +: 8]);
      end
    end
    tail_id = id;
    choose_injection(id);
    ready_queue.push_back(id);
  endtask

  // Pick the next length of the phase
  function automatic int next_length();
    if (length_list.size() > 0) begin
      return length_list.pop_front();
    end
    case (length_mode)
      1: return 64 + ($urandom % 1937);
      2: return 64 + ($urandom % 537);
      default: return length_mode;
    endcase
  endfunction

  // Damage some words of a packet
  task automatic choose_injection(input int id);
    int n;
    int choice;
    int k;
    int c;
    n = packet_cells[id];
    if (inject_mode == 0) begin
      return;
    end
    choice = $urandom % 10;
    k = (n > 1) ? ($urandom % (n - 1)) : 0;
    c = packet_cell[id][k];
    case (choice)
      1: inject_kind[packet_cell[id][$urandom % n]][0] = KIND_SBE;
      2: inject_kind[c][$urandom % beats_of(id, k)] = KIND_DBE;
      3: begin
        if (n > 1) begin
          inject_kind[c][($urandom % 2) * 2] = KIND_DBE;
        end
      end
      4: inject_kind[packet_cell[id][0]][2 + $urandom % 3] = KIND_DBE;
      5: begin
        inject_kind[packet_cell[id][0]][2 + $urandom % 3] = KIND_DBE;
        inject_kind[packet_cell[id][0]][5 + $urandom % 3] = KIND_DBE;
      end
      6: begin
        if (n > 1) begin
          inject_kind[c][($urandom % 2) * 2] = KIND_DBE;
          inject_kind[c][(($urandom % 2) != 0) ? 1 : 7] = KIND_DBE;
        end
      end
      7: begin
        if (beats_of(id, n - 1) < 8) begin
          inject_kind[packet_cell[id][n-1]][7] = KIND_DBE;
        end
      end
      8: inject_kind[c][$urandom % beats_of(id, k)] = KIND_TAG;
      default: begin
      end
    endcase
  endtask

  // Queue the expected words and links
  typedef struct {
    logic [31:0] data;
    logic sop;
    logic eop;
    logic [1:0] bytes;
    logic error;
  } word_t;

  typedef struct {
    logic ok;
    int cell_id;
    int len;
    int first_cell;
    int delay;
  } link_t;

  word_t expected_words [$];
  link_t expected_links [$];
  int expected_lost;
  int seen_lost;
  int seen_packets;
  int expected_packets;
  int words_sent;

  function automatic logic bad(input int cell_id, input int bank);
    return (inject_kind[cell_id][bank] == KIND_DBE) || (inject_kind[cell_id][bank] == KIND_TAG);
  endfunction

  // Hand the head packet to the lane
  task automatic give_packet();
    int id;
    int n;
    int end_cell;
    logic lost;
    logic error;
    int words;
    int c;
    word_t word;
    link_t link;
    id = ready_queue.pop_front();
    n = packet_cells[id];
    end_cell = n - 1;
    lost = 1'b0;
    for (int k = 0; k < n - 1; k++) begin
      c = packet_cell[id][k];
      if (!lost && (bad(c, 0) || bad(c, 2)) && (bad(c, 1) || bad(c, 7))) begin
        end_cell = k;
        lost = 1'b1;
      end
    end
    error = 1'b0;
    for (int k = 0; k <= end_cell; k++) begin
      c = packet_cell[id][k];
      reads_expected[c] = beats_of(id, k);
      outstanding_frees++;
      for (int i = 0; i < beats_of(id, k); i++) begin
        if (bad(c, i)) begin
          error = 1'b1;
        end
      end
    end
    words = lost ? 16 * (end_cell + 1) : (packet_len[id] + 3) / 4;
    for (int j = 0; j < words; j++) begin
      word.data = pattern(id, j);
      word.sop = (j == 0);
      word.eop = (j == words - 1);
      word.bytes = (word.eop && !lost) ? 2'(packet_len[id]) : 2'd0;
      word.error = word.eop && error;
      expected_words.push_back(word);
    end
    c = packet_cell[id][0];
    link.first_cell = c;
    if (ready_queue.size() > 0) begin
      link.cell_id = packet_cell[ready_queue[0]][0];
      link.len = packet_len[ready_queue[0]];
    end else begin
      link.cell_id = 0;
      link.len = 0;
    end
    link.ok = !(bad(c, 2) || bad(c, 3) || bad(c, 4)) || !(bad(c, 5) || bad(c, 6) || bad(c, 7));
    link.delay = (bad(c, 2) || bad(c, 3) || bad(c, 4)) ? 13 : 10;
    if (bad(c, 2) || bad(c, 3) || bad(c, 4)) begin
      count_copy_b++;
    end
    if (!link.ok) begin
      count_link_failed++;
    end
    if (error) begin
      count_error_packets++;
    end
    expected_links.push_back(link);
    if (lost) begin
      expected_lost++;
    end
    expected_packets++;
    pkt_valid <= 1'b1;
    pkt_first <= CELL_W'(c);
    pkt_len <= LEN_W'(packet_len[id]);
  endtask

  // Keep packets written ahead of the lane
  task automatic fill_queue();
    while (ready_queue.size() < 3 && quota > 0) begin
      create_packet(next_length());
      quota--;
    end
  endtask

  // Set up each phase
  int mode;
  int tx_ready_percent;
  int free_ready_percent;
  logic head_known;
  logic awaiting_link;
  int known_cycle;
  int head_delay;
  logic give_due;
  int count_error_packets;
  int count_copy_b;
  int count_link_failed;
  bank_rsp_t stage [NUM_BANKS][3];

  // Model the banks, the queue manager and the checkers
  always @(posedge clk) begin
    int owner;
    int cell_id;
    bank_rsp_t response;
    word_t word;
    link_t link;
    if (!rst_n) begin
      if (tx_valid !== 1'b0 || free_valid !== 1'b0 || link_valid !== 1'b0 || chain_deq_valid !== 1'b0) begin
        fail("valid output not low in reset");
      end
      rsp <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < 3; s++) begin
          stage[b][s] = '0;
        end
      end
      pkt_valid <= 1'b0;
      give_due = 1'b0;
      tx_ready <= 1'b0;
      free_ready <= 1'b0;
      chain_q_ready <= '0;
      chain_q_nonempty <= '0;
    end else begin
      // Answer reads four cycles after select
      for (int b = 0; b < NUM_BANKS; b++) begin
        rsp[b] <= stage[b][2];
        stage[b][2] = stage[b][1];
        stage[b][1] = stage[b][0];
        owner = (b - int'(frame)) & 7;
        response = '0;
        if (owner == PORT && bank_req.valid === 1'b1) begin
          cell_id = int'(bank_req.addr);
          if (bank_req.op != OP_READ) begin
            fail("lane request is not a read");
          end
          if (cell_owner[cell_id] < 0 || reads_done[cell_id] >= reads_expected[cell_id]) begin
            fail($sformatf("unexpected read of cell %0d bank %0d", cell_id, b));
          end
          reads_done[cell_id]++;
          if (b == 0) begin
            select_cycle[cell_id] = cycle;
          end
          response = decode(memory[b][cell_id] ^ ((inject_kind[cell_id][b] == KIND_SBE) ? 80'd1 << ($urandom % 64) : 80'd0) ^ ((inject_kind[cell_id][b] == KIND_DBE) ? 80'h03 << 72 : 80'd0));
          response.valid = 1'b1;
          response.tag = (inject_kind[cell_id][b] == KIND_TAG) ? TAG_SCRUB : 4'(PORT);
          response.addr = CELL_W'(cell_id);
        end else if (bank_req.valid !== 1'b0 && owner == PORT) begin
          fail("bank_req.valid unknown");
        end else if ($urandom % 3 == 0) begin
          response = decode(encode({$urandom, $urandom}, 8'($urandom)));
          response.valid = 1'b1;
          response.tag = (($urandom % 2) != 0) ? TAG_SCRUB : 4'(owner);
          response.addr = CELL_W'($urandom);
        end
        stage[b][0] = response;
      end

      // Check freed cells
      if (free_valid && free_ready) begin
        cell_id = int'(free_cell);
        if (cell_owner[cell_id] < 0 || reads_expected[cell_id] == 0 || reads_done[cell_id] != reads_expected[cell_id]) begin
          fail($sformatf("bad free of cell %0d (reads %0d of %0d)", cell_id, reads_done[cell_id], reads_expected[cell_id]));
        end else begin
          cell_owner[cell_id] = -1;
          reads_expected[cell_id] = 0;
          for (int b = 0; b < NUM_BANKS; b++) begin
            memory[b][cell_id] = encode({$urandom, $urandom}, 8'($urandom));
            inject_kind[cell_id][b] = KIND_NONE;
          end
          pool.push_front(cell_id);
          outstanding_frees--;
        end
      end

      // Check sent words
      if (tx_valid && tx_ready) begin
        words_sent++;
        if (expected_words.size() == 0) begin
          fail("word sent with none expected");
        end else begin
          word = expected_words.pop_front();
          if (tx_data !== word.data || tx_sop !== word.sop || tx_eop !== word.eop || tx_bytes !== word.bytes || tx_error !== word.error) begin
            fail($sformatf("word %h sop %b eop %b bytes %0d error %b, expected %h %b %b %0d %b", tx_data, tx_sop, tx_eop, tx_bytes, tx_error, word.data, word.sop, word.eop, word.bytes, word.error));
          end
        end
      end
      if (tx_valid === 1'bx || pkt_ready === 1'bx || free_valid === 1'bx || link_valid === 1'bx) begin
        fail("control output unknown");
      end

      // Check returned links
      if (link_valid) begin
        if (expected_links.size() == 0) begin
          fail("link returned with none expected");
        end else begin
          link = expected_links.pop_front();
          if (link_ok !== link.ok || (link.ok && (int'(link_cell) != link.cell_id || int'(link_len) != link.len))) begin
            fail($sformatf("link %0d/%0d ok %b, expected %0d/%0d ok %b", link_cell, link_len, link_ok, link.cell_id, link.len, link.ok));
          end
          if (cycle != select_cycle[link.first_cell] + link.delay) begin
            fail($sformatf("link returned %0d cycles after the first select", cycle - select_cycle[link.first_cell]));
          end
        end
        if (mode == MODE_CHAIN && awaiting_link) begin
          awaiting_link = 1'b0;
          head_known = 1'b1;
          known_cycle = cycle + head_delay;
        end
      end
      if (ev_cell_link_lost) begin
        seen_lost++;
      end
      if (ev_packet) begin
        seen_packets++;
      end

      // Hand out packets
      // Behind the scheduler pkt_ready is low while a granted packet is on
      // its way, so there the waiting register itself is checked.
      if (pkt_valid && ((mode == MODE_CHAIN) ? dut.wait_valid : !pkt_ready)) begin
        fail("packet given while the lane holds one waiting");
      end
      pkt_valid <= 1'b0;
      fill_queue();
      if (mode == MODE_DIRECT) begin
        if (!pkt_valid && pkt_ready && ready_queue.size() > 0 && (ready_queue.size() > 1 || quota == 0)) begin
          give_packet();
        end
      end else if (mode == MODE_CHAIN) begin
        // Give the packet two cycles after deq_valid, as the queue manager does
        if (give_due) begin
          give_due = 1'b0;
          give_packet();
          awaiting_link = (ready_queue.size() > 0);
        end
        if (chain_deq_valid) begin
          if (!chain_q_ready[0] || chain_deq_class != 3'd0) begin
            fail("dequeue of a queue that is not ready");
          end else begin
            give_due = 1'b1;
            head_known = 1'b0;
          end
        end
      end
      chain_q_ready[0] <= (mode == MODE_CHAIN) && head_known && !(chain_deq_valid && chain_q_ready[0]) && (ready_queue.size() > 0) && (cycle + 1 >= known_cycle);
      chain_q_nonempty[0] <= (mode == MODE_CHAIN) && (ready_queue.size() > 0);
      chain_q_head_len[0] <= (ready_queue.size() > 0) ? LEN_W'(packet_len[ready_queue[0]]) : '0;

      // Drive the ready inputs
      tx_ready <= ($urandom % 100) < tx_ready_percent;
      free_ready <= ($urandom % 100) < free_ready_percent;
    end
    cycle++;
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Wait until the lane has sent and freed everything
  task automatic drain(input string name);
    int limit;
    int last_words;
    limit = 3000;
    last_words = words_sent;
    while ((quota > 0 || ready_queue.size() > 0 || expected_words.size() > 0 || outstanding_frees > 0 || expected_links.size() > 0) && limit > 0) begin
      @(posedge clk);
      limit--;
      if (words_sent != last_words) begin
        last_words = words_sent;
        limit = 3000;
      end
    end
    if (limit == 0) begin
      fail($sformatf("%s did not drain: %0d words, %0d frees, %0d links left", name, expected_words.size(), outstanding_frees, expected_links.size()));
    end
    repeat (20) @(posedge clk);
    if (seen_lost != expected_lost) begin
      fail($sformatf("%s: %0d lost links reported, %0d expected", name, seen_lost, expected_lost));
    end
    if (seen_packets != expected_packets) begin
      fail($sformatf("%s: %0d packets counted, %0d expected", name, seen_packets, expected_packets));
    end
    tail_id = -1;
    mode = MODE_IDLE;
    $display("%s: done, %0d packets, %0d words, %0d errors so far", name, expected_packets, words_sent, errors);
  endtask

  // Start a phase of direct traffic
  task automatic run_direct(input string name, input int count, input int lengths, input int tx_percent, input int free_percent, input int inject);
    $display("%s: %0d packets", name, count);
    quota = count;
    length_mode = lengths;
    inject_mode = inject;
    tx_ready_percent = tx_percent;
    free_ready_percent = free_percent;
    mode = MODE_DIRECT;
    drain(name);
  endtask

  // Measure the word rate over a window
  task automatic measure(input string name, input int window, output real rate);
    int start_words;
    start_words = words_sent;
    repeat (window) @(posedge clk);
    rate = real'(words_sent - start_words) / real'(window);
    $display("%s: %0d words in %0d cycles (%0.1f %%)", name, words_sent - start_words, window, 100.0 * rate);
  endtask

  // Write one entry through the table port: CAPACITY 0 to 7, then SHARE and BUCKET per class
  task automatic table_write(input logic [4:0] index, input logic [15:0] value);
    unit_table_write = 1'b1;
    unit_table_index = index;
    unit_table_wdata = value;
    @(negedge clk);
    unit_table_write = 1'b0;
  endtask

  // Load the bench's tables, each write restarting the rate update
  task automatic table_load();
    for (int p = 0; p < 8; p++) begin
      table_write({2'd0, 3'(p)}, unit_capacity[p]);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      table_write({2'd1, 3'(c)}, 16'(unit_share[c]));
      table_write({2'd2, 3'(c)}, 16'(unit_bucket[c]));
    end
  endtask

  // Compare every class's rate
  task automatic check_rate_table(input int profile, input string name);
    int expected;
    int value;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      value = (int'(unit_capacity[profile]) * int'(unit_share[c])) >> 8;
      expected = value & 16'hFFFF;
      if (int'(u_scheduler.rate[c]) != expected) begin
        fail($sformatf("%s: rate[%0d] = %0d, expected %0d", name, c, u_scheduler.rate[c], expected));
      end
    end
  endtask

  // Count grants of the stand-alone scheduler
  int unit_grants [NUM_CLASSES];
  int unit_bytes [NUM_CLASSES];
  int unit_last_grant;
  logic unit_check_priority;
  logic [NUM_CLASSES-1:0] unit_eligible_seen;

  always @(posedge clk) begin
    logic [NUM_CLASSES-1:0] eligible;
    int winner;
    if (rst_n) begin
      if (unit_deq_valid) begin
        unit_grants[unit_deq_class]++;
        unit_bytes[unit_deq_class] += int'(unit_q_head_len[unit_deq_class]);
        if (cycle - unit_last_grant < 3) begin
          fail("grants closer than three cycles");
        end
        unit_last_grant = cycle;
        if (unit_check_priority) begin
          winner = -1;
          for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
            if (unit_eligible_seen[c]) begin
              winner = c;
            end
          end
          if (winner != int'(unit_deq_class)) begin
            fail($sformatf("grant to class %0d, expected %0d", unit_deq_class, winner));
          end
        end
      end
      // A class with a packet and credit holds every class below it
      for (int c = 0; c < NUM_CLASSES; c++) begin
        eligible[c] = unit_q_ready[c] && !u_scheduler.credit[c][23] && unit_lane_ready;
        for (int h = 0; h < c; h++) begin
          if (unit_q_nonempty[h] && !u_scheduler.credit[h][23]) begin
            eligible[c] = 1'b0;
          end
        end
      end
      unit_eligible_seen <= eligible;
      if (unit_check_priority && !unit_deq_valid && (|unit_eligible_seen) && (cycle - unit_last_grant >= 3)) begin
        fail("no grant with a class eligible");
      end
    end
  end

  // Run every phase
  initial begin
    real rate;
    int first_select;
    errors = 0;
    cycle = 0;
    count_error_packets = 0;
    count_copy_b = 0;
    count_link_failed = 0;
    head_delay = 1;
    give_due = 1'b0;
    next_id = 0;
    tail_id = -1;
    mode = MODE_IDLE;
    quota = 0;
    head_known = 1'b0;
    awaiting_link = 1'b0;
    known_cycle = 0;
    tx_ready_percent = 100;
    free_ready_percent = 100;
    inject_mode = 0;
    length_mode = 64;
    outstanding_frees = 0;
    expected_lost = 0;
    seen_lost = 0;
    seen_packets = 0;
    expected_packets = 0;
    words_sent = 0;
    unit_last_grant = -10;
    unit_check_priority = 1'b0;
    for (int c = 0; c < NUM_CELLS; c++) begin
      pool.push_back((c * 397) % NUM_CELLS);
      cell_owner[c] = -1;
      reads_done[c] = 0;
      reads_expected[c] = 0;
      select_cycle[c] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        memory[b][c] = encode({$urandom, $urandom}, 8'($urandom));
        inject_kind[c][b] = KIND_NONE;
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      unit_grants[c] = 0;
      unit_bytes[c] = 0;
    end
    init_done = 1'b0;
    chain_q_head_len = '0;
    unit_init_done = 1'b0;
    unit_profile = 3'd5;
    unit_change = 1'b0;
    for (int p = 0; p < 8; p++) begin
      unit_capacity[p] = 16'(1000 * (p + 1) + 7);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      unit_share[c] = 9'(16 * (c + 1) + 3);
    end
    unit_bucket = {NUM_CLASSES{11'd2047}};
    unit_table_write = 1'b0;
    unit_table_index = '0;
    unit_table_wdata = '0;
    unit_q_ready = '0;
    unit_q_nonempty = '0;
    unit_q_head_len = '0;
    unit_lane_ready = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    table_load();
    init_done = 1'b1;
    repeat (20) @(negedge clk);

    // Read one 128-byte packet after idle
    $display("basic: one 128-byte packet after idle");
    length_list = '{128};
    run_direct("basic", 1, 64, 100, 100, 0);
    first_select = select_cycle[packet_cell[next_id-1][0]];
    if (select_cycle[packet_cell[next_id-1][1]] != first_select + 8) begin
      fail($sformatf("second cell_id read %0d cycles after the first", select_cycle[packet_cell[next_id-1][1]] - first_select));
    end

    // Send every length with stalls on both sides
    length_list = '{64, 65, 66, 67, 68, 71, 72, 73, 127, 128, 129, 191, 192, 193, 1999, 2000, 64, 2000, 65, 1000};
    run_direct("lengths", 160, 1, 80, 70, 0);

    // Measure line rate with 64-byte packets
    $display("rate64: back-to-back 64-byte packets");
    quota = 400;
    length_mode = 64;
    inject_mode = 0;
    tx_ready_percent = 100;
    free_ready_percent = 100;
    mode = MODE_DIRECT;
    repeat (200) @(posedge clk);
    measure("rate64", 4000, rate);
    if (rate < 0.999) begin
      fail("64-byte packets below line rate");
    end
    drain("rate64");

    // Damage words and links
    run_direct("errors", 300, 2, 85, 85, 1);
    $display("errors: %0d packets with tx_error, %0d lost links, %0d next-packet links from copy B, %0d with both copies flagged", count_error_packets, expected_lost, count_copy_b, count_link_failed);

    // Hold back the frees
    $display("free stall: free_ready low for 400 cycles");
    quota = 60;
    length_mode = 1;
    inject_mode = 0;
    tx_ready_percent = 100;
    free_ready_percent = 0;
    mode = MODE_DIRECT;
    repeat (400) @(posedge clk);
    if (outstanding_frees < 2) begin
      fail("free stall phase did not hold any free");
    end
    free_ready_percent = 100;
    drain("free stall");

    // Measure one busy queue behind the scheduler
    length_list.delete();
    for (int i = 0; i < 5; i++) begin
      int lengths [5];
      int window;
      lengths = '{64, 65, 68, 128, 2000};
      window = (lengths[i] == 2000) ? 6000 : 3000;
      quota = (lengths[i] == 2000) ? 20 : 400;
      length_mode = lengths[i];
      inject_mode = 0;
      tx_ready_percent = 100;
      free_ready_percent = 100;
      head_known = 1'b1;
      awaiting_link = 1'b0;
      known_cycle = 0;
      mode = MODE_CHAIN;
      repeat (300) @(posedge clk);
      measure($sformatf("queue %0d bytes, head known %0d cycles after the link", lengths[i], head_delay), window, rate);
      if (rate < 0.99) begin
        fail($sformatf("one queue of %0d-byte packets below line rate", lengths[i]));
      end
      drain($sformatf("queue %0d bytes", lengths[i]));
    end

    // Take the profile when init_done rises
    $display("scheduler: rate update after init_done");
    @(negedge clk);
    unit_init_done = 1'b1;
    repeat (16) @(negedge clk);
    check_rate_table(5, "init_done");

    // Follow a strobe within 16 cycles
    $display("scheduler: rate update on a strobe");
    unit_profile = 3'd2;
    unit_change = 1'b1;
    @(negedge clk);
    unit_change = 1'b0;
    unit_profile = 3'd7;
    repeat (15) @(negedge clk);
    check_rate_table(2, "strobe");

    // Restart on a strobe during an update
    $display("scheduler: strobe during an update");
    unit_profile = 3'd4;
    unit_change = 1'b1;
    @(negedge clk);
    unit_change = 1'b0;
    repeat (4) @(negedge clk);
    unit_profile = 3'd6;
    unit_change = 1'b1;
    @(negedge clk);
    unit_change = 1'b0;
    repeat (15) @(negedge clk);
    check_rate_table(6, "restart");

    // Update on a rate table write
    $display("scheduler: rate_write");
    unit_share[3] = 9'd300;
    unit_capacity[6] = 16'd60000;
    table_load();
    repeat (15) @(negedge clk);
    check_rate_table(6, "rate_write");

    // Check strict priority
    $display("scheduler: strict priority");
    for (int p = 0; p < 8; p++) begin
      unit_capacity[p] = 16'd65535;
    end
    unit_share = {NUM_CLASSES{9'd256}};
    table_load();
    repeat (16) @(negedge clk);
    unit_check_priority = 1'b1;
    unit_lane_ready = 1'b1;
    unit_q_head_len = {NUM_CLASSES{11'd64}};
    unit_q_head_len[1] = 11'd16;
    for (int i = 0; i < 600; i++) begin
      unit_q_ready = NUM_CLASSES'($urandom);
      unit_q_nonempty = unit_q_ready | NUM_CLASSES'($urandom);
      unit_lane_ready = ($urandom % 8) != 0;
      @(negedge clk);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      unit_grants[c] = 0;
    end
    unit_q_ready = '0;
    unit_q_ready[1] = 1'b1;
    unit_q_ready[2] = 1'b1;
    unit_q_ready[TOP_CLASS] = 1'b1;
    unit_q_nonempty = unit_q_ready;
    unit_lane_ready = 1'b1;
    repeat (300) @(negedge clk);
    if (unit_grants[1] < 90 || unit_grants[2] != 0 || unit_grants[TOP_CLASS] != 0) begin
      fail($sformatf("priority: class 1 got %0d grants, 2 got %0d, %0d got %0d", unit_grants[1], unit_grants[2], TOP_CLASS, unit_grants[TOP_CLASS]));
    end
    unit_check_priority = 1'b0;
    unit_q_ready = '0;
    unit_q_nonempty = '0;
    repeat (10) @(negedge clk);
    $display("scheduler: priority done, %0d errors so far", errors);

    // Fill every bucket while idle
    repeat (600) @(negedge clk);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (int'(u_scheduler.credit[c]) != 2047 * 4096) begin
        fail($sformatf("credit[%0d] = %0d after idle, expected the bucket", c, u_scheduler.credit[c]));
      end
    end
    unit_bucket[2] = 11'd100;
    table_write(5'b10_010, 16'd100);
    repeat (2) @(negedge clk);
    if (int'(u_scheduler.credit[2]) != 100 * 4096) begin
      fail($sformatf("credit[2] = %0d after a smaller bucket", u_scheduler.credit[2]));
    end
    unit_bucket[2] = 11'd2047;
    table_write(5'b10_010, 16'd2047);

    // Measure two shaped classes
    $display("scheduler: shaper rates");
    for (int p = 0; p < 8; p++) begin
      unit_capacity[p] = 16'd16384;
    end
    unit_share = {NUM_CLASSES{9'd0}};
    unit_share[1] = 9'd32;
    unit_share[TOP_CLASS] = 9'd128;
    unit_bucket = {NUM_CLASSES{11'd200}};
    table_load();
    unit_q_head_len = {NUM_CLASSES{11'd100}};
    unit_q_ready = '0;
    unit_q_ready[1] = 1'b1;
    unit_q_ready[TOP_CLASS] = 1'b1;
    unit_q_nonempty = unit_q_ready;
    repeat (2000) @(negedge clk);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      unit_bytes[c] = 0;
    end
    repeat (40000) @(negedge clk);
    $display("scheduler: class 1 sent %0d bytes (expected 20000), class %0d sent %0d (expected 80000) in 40000 cycles", unit_bytes[1], TOP_CLASS, unit_bytes[TOP_CLASS]);
    if (unit_bytes[1] < 19400 || unit_bytes[1] > 20600 || unit_bytes[TOP_CLASS] < 77600 || unit_bytes[TOP_CLASS] > 82400) begin
      fail("shaper rate off by more than 3 %");
    end
    unit_q_ready = '0;
    unit_q_nonempty = '0;

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
