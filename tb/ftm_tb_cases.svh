// Directed cases of the test sequences

  // Bound a diagnostic access, in core cycles
  // It is measured from the start of the DIAG_CTRL write to the poll that
  // finds the access done, so it includes one write and at least one read
  // across the bus bridge.
  localparam int DIAG_BOUND = 200;

  // Require a transmit share of the words, in permille
  localparam int TX_SHARE_MIN = 780;

  // Pulse core resets and bring the block up again
  task automatic core_restart(input string what);
    rst_n = 1'b0;
    lanes_clear();
    model.flush();
    model.reset_tables();
    cycles(8);
    rst_n = 1'b1;
    wait_init();
    cycles(4);
    if (rx_ready != 4'b1111) begin
      fail($sformatf("%s: rx_ready %04b with idle lanes after the initialisation pass", what, rx_ready));
    end
    for (int d = 0; d < 4; d++) begin
      set_vlan(ROUTE_ENTRY + d, 1'b1, ROUTE_VID_HI, d);
    end
    irq_probe(1'b0, what);
  endtask

  // Wait until one packet has entered and left
  task automatic wait_packet(input ftm_packet p, input int dir, input int limit, input string what);
    longint start;
    start = cycle;
    while (p.eop_time == 0 || model.expects(p.words[0]) || tx_in_packet[dir]) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: packet %08h not delivered on tx %0d within %0d cycles", what, p.words[0], dir, limit));
      end
    end
  endtask

  // Read every bank at idle within the bound
  task automatic diag_all_banks(input string what);
    longint worst;
    worst = 0;
    for (int b = 0; b < 8; b++) begin
      diag_expect(b, SPARE_CELL + b % 5, 64'd0, 8'd0, what);
      if (diag_cycles > DIAG_BOUND) begin
        fail($sformatf("%s: diagnostic read of bank %0d took %0d cycles, bound %0d", what, b, diag_cycles, DIAG_BOUND));
      end
      worst = (diag_cycles > worst) ? diag_cycles : worst;
    end
    note($sformatf("%s: every bank read, the slowest in %0d cycles", what, worst));
  endtask

  // Queue eight packets on one direction and read every bank while they wait
  // A transmit lane holds a packet being read and one waiting, and with
  // tx_ready low its buffer stops the reads after two cells, so the later
  // packets wait in the queue and each enqueue writes the next-packet field
  // of the one before. The last link write is the last bank traffic before
  // the reads.
  task automatic queue_behind(input int dir, input string what);
    tx_mode[dir] = TX_LOW;
    for (int k = 0; k < 8; k++) begin
      send(0, build_packet(0, 64 + 32 * (k % 3), route_header(dir, 7)));
    end
    wait_rx_idle(1000, what);
    cycles(100);
    diag_all_banks(what);
    tx_mode[dir] = TX_HIGH;
    wait_delivered(2000, what);
  endtask

  // Count the words scrubbed at idle over a span at one interval
  task automatic scrub_count(input int interval, input int span, output longint words, output longint elapsed);
    logic [31:0] first;
    logic [31:0] last;
    longint begun;
    reg_write(A_SCRUB_INTERVAL, 32'(interval));
    cycles(interval + 100);
    reg_read(A_SCRUB_WORDS, first);
    begun = cycle;
    cycles(span);
    reg_read(A_SCRUB_WORDS, last);
    elapsed = cycle - begun;
    words = longint'(last - first);
  endtask

  // Check the scrub rate at idle against the interval
  // A word costs its read, which answers four cycles after its select, and
  // then the programmed idle cycles, so an idle bank scrubs one word every
  // interval + 5 cycles. The two counter reads are the same kind of
  // transfer, so the count may be off by one word at each end.
  task automatic scrub_rate_check();
    int intervals[3];
    int spans[3];
    longint words;
    longint elapsed;
    longint expected;
    intervals = '{0, 6, 40};
    spans = '{3000, 4000, 8000};
    foreach (intervals[i]) begin
      scrub_count(intervals[i], spans[i], words, elapsed);
      expected = elapsed / (intervals[i] + 5);
      note($sformatf("scrub interval %0d: %0d words in %0d idle cycles, expected %0d", intervals[i], words, elapsed, expected));
      if (words < expected - 2 || words > expected + 2) begin
        fail($sformatf("scrub interval %0d gave %0d words in %0d idle cycles, expected one every %0d cycles, %0d within 2",
                       intervals[i], words, elapsed, intervals[i] + 5, expected));
      end
    end
    reg_write(A_SCRUB_INTERVAL, 32'd64);
  endtask

  // Send one packet whose first cell carries injected errors and judge the link
  // Cases: 0 copy A lost in bank 0 and copy B in bank 7 alone, 1 copy A lost
  // in bank 2 alone, 2 copy A lost in bank 0 alone, 3 copy A lost in bank 2
  // and copy B in bank 1. Bits 66 and 67 are meta bits 2 and 3, outside the
  // link's bits in banks 2 and 7; bits 64 and 65 are the link's bits.
  task automatic link_case(input int dir, input int lane, input int kind);
    logic [7:0] banks;
    int bit_a;
    bit lost;
    int flagged;
    int free_before;
    int free_after;
    ftm_packet p;
    string what;
    case (kind)
      0: begin
        banks = 8'h81;
        bit_a = 66;
        lost = 1'b1;
        flagged = 2;
      end
      1: begin
        banks = 8'h04;
        bit_a = 64;
        lost = 1'b0;
        flagged = 1;
      end
      2: begin
        banks = 8'h01;
        bit_a = 64;
        lost = 1'b0;
        flagged = 1;
      end
      default: begin
        banks = 8'h06;
        bit_a = 64;
        lost = 1'b1;
        flagged = 2;
      end
    endcase
    what = $sformatf("next-cell link case %0d on tx %0d", kind, dir);
    free_cells(free_before);
    inject(banks, 1'b0, 1'b1, bit_a, bit_a + 1);
    p = build_packet(lane, 256, route_header(dir, 7));
    p.expect_error = 1'b1;
    if (lost) begin
      p.expect_words = 16;
    end
    send(lane, p);
    inject_wait(what);
    wait_packet(p, dir, 2000, what);
    ecc_expect(0, flagged, lost ? 1 : 0);
    reg_expect(A_IRQ_STATUS, lost ? 32'h6 : 32'h2, 32'hF, what);
    irq_probe(1'b1, what);
    reg_write(A_IRQ_STATUS, 32'hF);
    irq_probe(1'b0, what);
    free_cells(free_after);
    if (free_after != free_before - (lost ? 3 : 0)) begin
      fail($sformatf("%s: free cells went from %0d to %0d, expected %0d", what, free_before, free_after, free_before - (lost ? 3 : 0)));
    end
  endtask

  // Judge the next-cell link copies on every transmit lane
  // Packets parked on direction 0 first take the low cells, so the links of
  // the later packets point above cell 255 and use both upper link bits.
  task automatic link_copy_cases();
    ftm_packet p;
    tx_mode[0] = TX_LOW;
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 3; k++) begin
        send(d, build_packet(d, 2000, route_header(0, 7)));
      end
    end
    wait_rx_idle(4000, "parked packets");
    cycles(100);
    for (int dir = 1; dir < 4; dir++) begin
      for (int kind = 0; kind < 4; kind++) begin
        link_case(dir, (dir + kind) % 4, kind);
      end
    end
    tx_mode[0] = TX_HIGH;
    wait_delivered(10000, "parked packets");
    for (int kind = 0; kind < 3; kind++) begin
      link_case(0, kind, kind);
    end
    note("next-cell link copies judged on every transmit lane: copy B alone carries, a flag in bank 7 or bank 1 loses it");
  endtask

  // Damage copies of a free-list block and watch the list
  // The initialisation pass lays carrier c with cells c+1 to c+5 and link
  // c+6. The receive lanes take cells as soon as the pass ends and the cache
  // refills itself then, so carrier 16 is read before any access can reach
  // it. The cache and the lanes hold at most 20 cells, so carrier 40 and
  // later ones are still listed when the first access comes.
  task automatic block_case(input int carrier, input bit both, input int parked, input string what);
    logic [63:0] word;
    int free_count;
    int lost_cells;
    word = block_word(10'(carrier + 6), {10'(carrier + 5), 10'(carrier + 4), 10'(carrier + 3), 10'(carrier + 2), 10'(carrier + 1)});
    reg_write(A_CTRL, 32'd0);
    counters_clear();
    reg_write(A_IRQ_STATUS, 32'hF);
    diag_expect(4, carrier, word, 8'd0, {what, ", block as laid by the pass"});
    diag_expect(5, carrier, word, 8'd0, {what, ", block as laid by the pass"});
    inject(8'h10, 1'b0, 1'b1, 3, 41);
    diag_write(4, carrier, word, 8'd0);
    inject_wait(what);
    if (both) begin
      inject(8'h20, 1'b0, 1'b1, 7, 60);
      diag_write(5, carrier, word, 8'd0);
      inject_wait(what);
    end

    // Take cells with parked packets, past the carrier
    tx_all(TX_LOW);
    for (int d = 0; d < 4; d++) begin
      send(d, build_packet(d, 64 * parked, route_header(d, 7)));
    end
    wait_rx_idle(2000, what);
    cycles(200);
    tx_all(TX_HIGH);
    wait_delivered(3000, what);
    wait_tx_quiet(100, 1000, what);
    cycles(100);
    counter_expect(A_ECC_DBE, both ? 2 : 1, "ECC_DBE");
    counter_expect(A_BLOCK_LOST, both ? 1 : 0, "BLOCK_LOST");
    counter_expect(A_LINK_LOST, 0, "LINK_LOST");
    reg_expect(A_IRQ_STATUS, both ? 32'hA : 32'h2, 32'hF, what);
    irq_probe(1'b1, what);
    reg_write(A_IRQ_STATUS, 32'hF);
    irq_probe(1'b0, what);

    // Count the cells left free
    // A lost block takes every cell from its carrier up, 1024 - carrier.
    free_cells(free_count);
    lost_cells = both ? 1024 - carrier : 0;
    note($sformatf("%s: %0d free cells at idle", what, free_count));
    if (free_count != 1020 - lost_cells) begin
      fail($sformatf("%s: %0d free cells at idle, expected %0d", what, free_count, 1020 - lost_cells));
    end
  endtask

  task automatic block_cases();
    int free_count;
    block_case(40, 1'b0, 13, "free-list block with bank 4 flagged");
    core_restart("restart for the second block case");

    // Leave 4 of the 64 cells below the carrier, so the list must read it
    block_case(64, 1'b1, 14, "free-list block with both copies flagged");
    core_restart("restart after a lost block");
    free_cells(free_count);
    if (free_count != 1020) begin
      fail($sformatf("%0d free cells after the core reset that follows a lost block, expected 1020", free_count));
    end
    for (int d = 0; d < 4; d++) begin
      traffic_len_min[d] = 64;
      traffic_len_max[d] = 700;
      traffic_dirs[d].delete();
      traffic_dirs[d].push_back((d + 2) % 4);
      traffic_pcps[d] = '{7, 4};
      rx_rate[d] = 900;
      traffic_left[d] = 12;
    end
    wait_delivered(6000, "traffic after a lost block and a core reset");
    wait_tx_quiet(100, 1000, "traffic after a lost block and a core reset");
    cycles(100);
    free_cells(free_count);
    if (free_count != 1020) begin
      fail($sformatf("%0d free cells at idle after traffic on the rebuilt list, expected 1020", free_count));
    end
    counter_expect(A_BLOCK_LOST, 0, "BLOCK_LOST");
    note("free list: a flagged bank-4 copy falls back to bank 5, two flagged copies end the list until the core reset");
    core_restart("restart after the block cases");
  endtask

  // Fill every queue to its limit exactly, with nothing leaving
  // A class-0 plug keeps each transmit lane full while classes 1 and up are
  // filled, then a last-class plug while class 0 is filled.
  task automatic limit_boundary();
    int patterns[5][2];
    int limit;
    int refused;
    int last;
    int first_cls;
    int last_cls;
    int plug_cls;
    int pick;
    ftm_packet p;
    rx_item item;
    patterns = '{'{1, 4}, '{4, 1}, '{2, 3}, '{3, 2}, '{5, 0}};
    limit = 5;
    refused = 0;
    last = model.num_classes - 1;
    for (int round = 0; round < 2; round++) begin
      plug_cls = (round == 0) ? 0 : last;
      first_cls = (round == 0) ? 1 : 0;
      last_cls = (round == 0) ? last : 0;
      tx_all(TX_LOW);
      plug_lanes(plug_cls);
      for (int c = first_cls; c <= last_cls; c++) begin
        reg_write(A_QLIMIT + 16'(4 * c), 32'(limit));
      end

      // Fill each lane's own direction
      for (int d = 0; d < 4; d++) begin
        for (int c = first_cls; c <= last_cls; c++) begin
          pick = (d + c) % 5;
          for (int k = 0; k < 2; k++) begin
            if (patterns[pick][k] == 1) begin
              send(d, build_packet(d, 64, route_header(d, pcp_for_class(c))));
            end else if (patterns[pick][k] > 1) begin
              send(d, build_packet(d, 64 * patterns[pick][k] - 4 * ((d + k) % 3), route_header(d, pcp_for_class(c))));
            end
          end
          p = build_packet(d, 64, route_header(d, pcp_for_class(c)));
          item = packet_item(p);
          item.packet = null;
          rx_items[d].push_back(item);
          refused++;
        end
      end
      wait_rx_idle(4000, "queue limit boundary");
      cycles(150);
      counter_expect(A_DROP_LIMIT, refused, "DROP_LIMIT at the queue limit boundary");
      refused = 0;
      for (int c = first_cls; c <= last_cls; c++) begin
        reg_write(A_QLIMIT + 16'(4 * c), 32'd1024);
      end
      tx_all(TX_HIGH);
      wait_delivered(6000, "queue limit boundary");
    end
    note($sformatf("every queue took exactly %0d cells and refused the next packet", limit));
  endtask

  // Drop long packets on every lane and count the cells back
  // Every lane refuses or drops four long packets at once, among them
  // 2000 and 1999 bytes at the queue limit, one past 2000 bytes and one cut
  // by a damaged fragment, then sends two that fit.
  task automatic long_drops();
    ftm_packet p;
    rx_item item;
    int lengths[4];
    int free_count;
    lengths = '{2000, 1999, 2100, 1800};
    reg_write(A_QLIMIT + 16'(4 * 2), 32'd16);
    tx_all(TX_HIGH);
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 4; k++) begin
        p = build_packet(d, lengths[(k + d) % 4], route_header((d + 1) % 4, pcp_for_class(2)));
        item = packet_item(p);
        item.packet = null;
        if (lengths[(k + d) % 4] == 1800) begin
          item.fragment_break[400] = 1'b1;
          item.fragment_break[420] = 1'b1;
          for (int i = 400; i < 420; i++) begin
            item.error[i] = 1'b1;
          end
        end
        rx_items[d].push_back(item);
      end
      send(d, build_packet(d, 2000, route_header((d + 1) % 4, pcp_for_class(3))));
      send(d, build_packet(d, 64, route_header((d + 1) % 4, pcp_for_class(2))));
    end
    wait_delivered(12000, "long drops");
    wait_tx_quiet(100, 2000, "long drops");
    cycles(100);
    drops_expect(0, 8, 0, 4, 0, 4);
    free_cells(free_count);
    if (free_count != 1020) begin
      fail($sformatf("%0d free cells at idle after long drops, expected 1020", free_count));
    end
    reg_write(A_QLIMIT + 16'(4 * 2), 32'd1024);
    note("long packets refused, cut and damaged on every lane; every cell came back");
  endtask

  // Join a single-packet queue around the dequeue of its head
  // Two packets of another class keep the transmit lane's waiting place
  // taken for a while, and the joining packet follows the head on the same
  // lane after a gap of 0 to 40 cycles, so it joins before, during or after
  // the dequeue.
  task automatic join_sweep();
    ftm_packet head;
    ftm_packet joiner;
    int dir;
    tx_all(TX_RANDOM);
    for (int d = 0; d < 4; d++) begin
      tx_random_permille[d] = 500;
    end
    for (int gap = 0; gap <= 40; gap++) begin
      dir = gap % 4;
      send(1, build_packet(1, 64 + 16 * $urandom_range(12), route_header(dir, pcp_for_class(1))));
      send(1, build_packet(1, 64, route_header(dir, pcp_for_class(1))));
      head = build_packet(0, 64 + 4 * $urandom_range(4), route_header(dir, pcp_for_class(0)));
      send(0, head);
      while (rx_items[0].size() > 0) begin
        cycles(1);
      end
      cycles(gap);
      joiner = build_packet(0, 64 + 4 * (gap % 3), route_header(dir, pcp_for_class(0)));
      send(0, joiner);
      wait_delivered(3000, $sformatf("join after a gap of %0d cycles", gap));
    end
    drops_expect(0, 0, 0, 0, 0, 0);
    ecc_expect(0, 0, 0);
    note("packets joined single-packet queues 0 to 40 cycles after the head, kept in order, none lost or doubled");
  endtask

  // Send one length into backlogged queues
  // Every lane runs at line rate while the transmit lanes hold off, then
  // they are released and measured; diagnostic reads of bank 1 run all along.
  task automatic backlog(input int len, input int count);
    int perm[4];
    int reads;
    longint worst;
    longint release_at;
    int share;
    string what;
    what = $sformatf("%0d-byte backlog", len);
    perm = '{1, 3, 0, 2};
    lanes_stats_clear();
    counters_clear();
    tx_all(TX_LOW);
    for (int d = 0; d < 4; d++) begin
      traffic_lens[d].delete();
      traffic_len_min[d] = len;
      traffic_len_max[d] = len;
      traffic_dirs[d].delete();
      traffic_dirs[d].push_back(perm[d]);
      traffic_pcps[d] = '{7, 6};
      rx_rate[d] = 1000;
      rx_fragment_max[d] = 24;
      traffic_left[d] = count;
    end
    release_at = cycle + 800;
    reads = 0;
    worst = 0;
    while (window_end < 0 || cycle < window_end) begin
      if (window_end < 0 && cycle >= release_at) begin
        tx_all(TX_HIGH);
        window_start = cycle + 150;
        window_end = window_start + 1000;
      end
      diag_expect(1, SPARE_CELL + reads % 5, 64'd0, 8'd0, {"diagnostic read of bank 1 in the ", what});
      worst = (diag_cycles > worst) ? diag_cycles : worst;
      if (diag_cycles > DIAG_BOUND) begin
        fail($sformatf("%s: diagnostic read of bank 1 took %0d cycles, bound %0d", what, diag_cycles, DIAG_BOUND));
      end
      reads++;
    end
    for (int d = 0; d < 4; d++) begin
      if (traffic_left[d] == 0) begin
        fail($sformatf("%s: lane %0d ran out of packets before the window ended", what, d));
      end
      traffic_left[d] = 0;
    end
    wait_delivered(8000, what);
    note($sformatf("%s: %0d diagnostic reads of bank 1, the slowest %0d cycles", what, reads, worst));
    for (int d = 0; d < 4; d++) begin
      share = window_tx[d] * 1000 / 1000;
      note($sformatf("%s: tx %0d sent %0d words in 1000 cycles after the release (%0d permille), rx %0d took %0d", what, d,
                     window_tx[d], share, d, window_rx[d]));
      if (share < TX_SHARE_MIN) begin
        fail($sformatf("%s: tx %0d sent only %0d permille of the words, at least %0d required", what, d, share, TX_SHARE_MIN));
      end
    end
    drops_expect(0, 0, 0, 0, 0, 0);
    ecc_expect(0, 0, 0);
    diag_all_banks({"diagnostic read at idle after the ", what});
    window_start = -1;
    window_end = -1;
  endtask

  // Send 65-byte packets into one queue
  task automatic single_queue_65();
    int share;
    lanes_stats_clear();
    tx_all(TX_HIGH);
    traffic_lens[0].delete();
    traffic_len_min[0] = 65;
    traffic_len_max[0] = 65;
    traffic_dirs[0].delete();
    traffic_dirs[0].push_back(2);
    traffic_pcps[0] = '{7};
    rx_rate[0] = 1000;
    traffic_left[0] = 160;
    window_start = cycle + 400;
    window_end = window_start + 2000;
    while (cycle < window_end) begin
      cycles(1);
    end
    if (traffic_left[0] == 0) begin
      fail("lane 0 ran out of 65-byte packets before the window ended");
    end
    traffic_left[0] = 0;
    wait_delivered(4000, "65-byte packets into one queue");
    share = window_tx[2] * 1000 / 2000;
    note($sformatf("65-byte packets into one queue: tx 2 sent %0d words in 2000 cycles (%0d permille), rx 0 took %0d", window_tx[2],
                   share, window_rx[0]));
    if (share < TX_SHARE_MIN) begin
      fail($sformatf("tx 2 sent only %0d permille of the words from one queue of 65-byte packets, at least %0d required", share,
                     TX_SHARE_MIN));
    end
    window_start = -1;
    window_end = -1;
  endtask

  // Plant single errors ahead of the scrubber and read them back corrected
  // The scrubber starts at address 0 after a core reset and SCRUB_WORDS
  // counts its words from then, so the words ahead of it are known. While it
  // passes, diagnostic writes to a far word of bank 1 keep landing between
  // its reads and write-backs, and none of them may cancel a write-back to
  // another address. Every planted word must then read back clean.
  task automatic scrub_write_back();
    localparam int PLANTED = 32;
    logic [31:0] words;
    logic [63:0] data;
    logic [7:0] meta;
    int base;
    int bank;
    int planted;
    int noise;
    reg_write(A_CTRL, 32'd0);
    reg_read(A_SCRUB_WORDS, words);
    base = int'(words) / 8 + 2;
    data = 64'hC3A5_0F1E_5A3C_96E1;
    meta = 8'h9B;

    // Plant errors in data, meta and check bits
    reg_write(A_DIAG_DATA_LO, data[31:0]);
    reg_write(A_DIAG_DATA_HI, data[63:32]);
    reg_write(A_DIAG_META, {24'd0, meta});
    planted = 0;
    for (int k = 0; k < PLANTED; k++) begin
      bank = (k % 4 == 3) ? 3 : 1;
      inject(8'(1 << bank), 1'b0, 1'b0, (k * 29) % 80, 0);
      reg_write(A_DIAG_ADDR, 32'((bank << 12) | (base + k)));
      diag_run(32'd2, words);
      planted++;
    end
    inject_wait("planted scrub errors");
    note($sformatf("%0d single errors planted at addresses %0d to %0d, ahead of the scrubber", planted, base, base + PLANTED - 1));

    // Scrub at the highest rate while bank 1 takes diagnostic writes
    reg_write(A_DIAG_DATA_LO, 32'd0);
    reg_write(A_DIAG_DATA_HI, 32'd0);
    reg_write(A_DIAG_META, 32'd0);
    reg_write(A_DIAG_ADDR, 32'((1 << 12) | SPARE_CELL));
    reg_write(A_SCRUB_INTERVAL, 32'd0);
    reg_write(A_CTRL, 32'd1);
    noise = 0;
    words = '0;
    while (int'(words) < 8 * (base + PLANTED)) begin
      repeat (3) begin
        reg_write(A_DIAG_CTRL, 32'd2);
        noise++;
      end
      reg_read(A_SCRUB_WORDS, words);
      if (noise > 3000) begin
        fail($sformatf("the scrubber reached only word %0d of %0d", words, 8 * (base + PLANTED)));
      end
    end
    reg_write(A_CTRL, 32'd0);
    diag_run(32'd0, words);
    reg_write(A_SCRUB_INTERVAL, 32'd64);
    counter_expect(A_SCRUB_SBE, planted, "SCRUB_SBE after the planted errors");
    counter_expect(A_SCRUB_DBE, 0, "SCRUB_DBE after the planted errors");

    // Read every planted word back
    for (int k = 0; k < PLANTED; k++) begin
      bank = (k % 4 == 3) ? 3 : 1;
      diag_expect(bank, base + k, data, meta, "word after its single error was scrubbed");
    end
    diag_expect(1, SPARE_CELL, 64'd0, 8'd0, "word that took the diagnostic writes");
    counter_expect(A_ECC_SBE, 0, "ECC_SBE on reading back scrubbed words");
    reg_write(A_IRQ_STATUS, 32'hF);
    note($sformatf("%0d scrubbed words read back clean across %0d diagnostic writes to bank 1", planted, noise));
  endtask

  // Tell whether +case=NAME leaves a case of the run in
  function bit case_on(string name);
    return (only_case == "") || (only_case == name);
  endfunction

  // Open every shaper of every profile wide, so that only priority orders packets
  task automatic shapers_open();
    for (int d = 0; d < 4; d++) begin
      for (int q = 0; q < 8; q++) begin
        reg_write(A_CAPACITY + 16'(4 * (8 * d + q)), 32'd65535);
      end
    end
  endtask

  // Pulse the modulation strobe of one direction with a profile
  task automatic strobe(input int dir, input int profile);
    mod_profile[dir] = 3'(profile);
    mod_change[dir] = 1'b1;
    cycles(1);
    mod_change[dir] = 1'b0;
  endtask

  // Judge strict priority over a released backlog of one direction
  // Every packet in the log was queued before the release. The transmit lane
  // may have taken packets of the first class sent while tx_ready was low, so
  // a leading run of that class is not judged, but one packet of it at least
  // must have stayed in its queue. After that run, no packet may leave while a
  // packet of a lower-numbered class is still waiting.
  task automatic judge_order(input int dir, input int stalled_cls, input int stalled_sent, input string what);
    int left[8];
    int taken;
    int cls;
    string order;
    order = "";
    for (int c = 0; c < 8; c++) begin
      left[c] = 0;
    end
    foreach (sop_log_cls[dir][i]) begin
      order = {order, $sformatf("%0d", sop_log_cls[dir][i])};
      left[sop_log_cls[dir][i]]++;
    end
    note($sformatf("%s: classes in the order sent on tx %0d: %s", what, dir, order));
    taken = 0;
    while (taken < sop_log_cls[dir].size() && taken < stalled_sent - 1 && sop_log_cls[dir][taken] == stalled_cls) begin
      left[stalled_cls]--;
      taken++;
    end
    for (int k = taken; k < sop_log_cls[dir].size(); k++) begin
      cls = sop_log_cls[dir][k];
      for (int h = 0; h < cls; h++) begin
        if (left[h] > 0) begin
          fail($sformatf("%s: tx %0d sent packet %08h of class %0d as packet %0d while %0d packets of class %0d, queued before the release, were waiting (classes in the order sent: %s)",
                         what, dir, sop_log_id[dir][k], cls, k + 1, left[h], h, order));
        end
      end
      left[cls]--;
    end
  endtask

  // Release a backlog of every class on a stalled direction
  // Five packets of each class wait for the direction with tx_ready low, the
  // last class first, so that the transmit lane fills with that class.
  task automatic strict_backlog(input int dir, input string what);
    int last;
    int lane;
    longint start;
    ftm_packet p;
    last = model.num_classes - 1;
    lanes_stats_clear();
    tx_mode[dir] = TX_LOW;
    start = cycle;
    lane = 0;
    for (int c = last; c >= 0; c--) begin
      for (int k = 0; k < 5; k++) begin
        p = build_packet(lane, 64 + 48 * ((k + c) % 5), tagged_header(c, dir));
        send(lane, p);
        lane = (lane + 1) % 4;
      end
      if (c == last) begin
        wait_rx_idle(1000, what);
        cycles(100);
      end
    end
    wait_rx_idle(3000, what);
    while (cycle < start + 1500) begin
      cycles(1);
    end
    for (int c = 0; c <= last; c++) begin
      if (offered_packets[dir][c] != 5) begin
        fail($sformatf("%s: %0d packets of class %0d taken for tx %0d, 5 sent", what, offered_packets[dir][c], c, dir));
      end
    end
    tx_mode[dir] = TX_HIGH;
    wait_delivered(4000, what);
    judge_order(dir, last, 5, what);
    counter_expect(A_DROP_LIMIT, 0, "DROP_LIMIT after the backlog");
  endtask

  // Keep class 0 whole beside a lower class at line rate
  // Class 0 comes from lane 0 with 64-, 96- and 128-byte packets at 80% of
  // the words and class 1 from lane 1 at line rate with 64- and 100-byte
  // packets, both to one direction, with every queue limited to 48 cells.
  // Strict priority leaves class 1 only what class 0 does not use, so only
  // class-1 packets may be refused.
  task automatic strict_load(input int dir, input int span, input string what);
    int lens0[3];
    int lens1[2];
    int refused[2];
    logic [31:0] limit_drops;
    lens0 = '{64, 96, 128};
    lens1 = '{64, 100};
    for (int c = 0; c < model.num_classes; c++) begin
      reg_write(A_QLIMIT + 16'(4 * c), 32'd48);
    end
    counters_clear();
    lanes_stats_clear();
    tx_mode[dir] = TX_HIGH;
    for (int k = 0; k < 2 * span / 24; k++) begin
      traffic_lens[0].push_back(lens0[$urandom_range(2)]);
      traffic_lens[1].push_back(lens1[$urandom_range(1)]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      traffic_dirs[lane].delete();
      traffic_dirs[lane].push_back(dir);
      traffic_pcps[lane] = '{pcp_for_class(lane)};
      traffic_vids[lane].delete();
      traffic_optional[lane] = 1'b1;
      rx_fragment_max[lane] = 24;
      traffic_left[lane] = traffic_lens[lane].size();
    end
    rx_rate[0] = 800;
    rx_rate[1] = 1000;
    cycles(span);
    for (int lane = 0; lane < 2; lane++) begin
      if (traffic_left[lane] == 0) begin
        fail($sformatf("%s: lane %0d ran out of packets within %0d cycles", what, lane, span));
      end
      traffic_left[lane] = 0;
      traffic_lens[lane].delete();
    end
    wait_rx_idle(2000, what);
    wait_tx_quiet(200, 4000, what);
    void'(model.settle_optional());
    for (int c = 0; c < 2; c++) begin
      refused[c] = offered_packets[dir][c] - sent_packets[dir][c];
      note($sformatf("%s: class %0d offered %0d packets (%0d bytes) and sent %0d (%0d bytes)", what, c, offered_packets[dir][c],
                     offered_bytes[dir][c], sent_packets[dir][c], sent_bytes[dir][c]));
    end
    counter_take(A_DROP_LIMIT, limit_drops);
    if (refused[0] != 0) begin
      fail($sformatf("%s: class 0 sent %0d of %0d bytes offered, %0d packets lost (DROP_LIMIT %0d), while class 1 sent %0d bytes",
                     what, sent_bytes[dir][0], offered_bytes[dir][0], refused[0], limit_drops, sent_bytes[dir][1]));
    end
    if (refused[1] == 0) begin
      fail($sformatf("%s: class 1 lost no packet at line rate beside class 0, so the case did not load the direction", what));
    end
    if (int'(limit_drops) != refused[1]) begin
      fail($sformatf("%s: DROP_LIMIT is %0d, but %0d class-1 packets were not sent", what, limit_drops, refused[1]));
    end
    counter_expect(A_DROP_FULL, 0, "DROP_FULL beside the queue limits");
    for (int c = 0; c < model.num_classes; c++) begin
      reg_write(A_QLIMIT + 16'(4 * c), 32'd1024);
    end
    for (int lane = 0; lane < 2; lane++) begin
      traffic_optional[lane] = 1'b0;
      rx_rate[lane] = 1000;
    end
  endtask

  // Reset the core with profile 7 held and watch the credits after the pass
  // During the pass CAPACITY of profile 7 is written 0 on every direction.
  // With move set, CAPACITY of profile 3 is written to 1/16 byte a cycle and
  // a strobe moves every direction to profile 3. Five 64-byte class-0
  // packets per direction wait at the receive lanes and join as the pass
  // ends. Credits start at zero, so the first packet leaves at once and the
  // next only when the rate of the profile present at the end of the pass
  // has paid for it: never at rate 0, after about 1,000 cycles at 1/16.
  task automatic init_credit(input bit move, input string what);
    localparam int SLOW = 256;
    logic [31:0] data;
    longint release_cycle;
    longint pass_end;
    int early;
    int later;
    string rate;
    string steps;
    rate = move ? "1/16 byte a cycle from profile 3" : "0 from profile 7";
    steps = move ? "tables written and strobe sent" : "tables written";
    for (int d = 0; d < 4; d++) begin
      mod_profile[d] = 3'd7;
    end
    rst_n = 1'b0;
    lanes_clear();
    model.flush();
    model.reset_tables();
    cycles(8);
    rst_n = 1'b1;
    release_cycle = cycle;
    cycles(60);
    for (int d = 0; d < 4; d++) begin
      reg_write(A_CAPACITY + 16'(4 * (8 * d + 7)), 32'd0);
      if (move) begin
        reg_write(A_CAPACITY + 16'(4 * (8 * d + 3)), 32'(SLOW));
      end
      set_vlan(ROUTE_ENTRY + d, 1'b1, ROUTE_VID_HI, d);
    end
    if (move) begin
      for (int d = 0; d < 4; d++) begin
        mod_profile[d] = 3'd3;
      end
      mod_change = 4'b1111;
      cycles(1);
      mod_change = 4'b0000;
    end
    reg_read(A_STATUS, data);
    if (data[0]) begin
      fail($sformatf("%s: the table writes ended %0d cycles after the core reset, after the initialisation pass", what,
                     cycle - release_cycle));
    end
    note($sformatf("%s: %s by cycle %0d of the pass", what, steps, cycle - release_cycle));

    // Wait for the pass with the packets offered
    lanes_stats_clear();
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 5; k++) begin
        send(d, build_packet(d, 64, route_header(d, pcp_for_class(0))));
      end
    end
    while (rx_ready != 4'b1111) begin
      cycles(1);
      if (cycle - release_cycle > 3000) begin
        fail($sformatf("%s: receive lanes not ready within 3000 cycles of the core reset", what));
      end
    end
    pass_end = cycle;
    cycles(600);
    for (int d = 0; d < 4; d++) begin
      early = sent_packets[d][0] + (tx_in_packet[d] ? 1 : 0);
      if (early != 1) begin
        fail($sformatf("%s: tx %0d started %0d of 5 class-0 packets in the 600 cycles after the pass, expected 1 (credit 0 at the end of the pass, rate %s)",
                       what, d, early, rate));
      end
    end
    cycles(900);
    for (int d = 0; d < 4; d++) begin
      later = sent_packets[d][0] + (tx_in_packet[d] ? 1 : 0);
      if (move && later < 2) begin
        fail($sformatf("%s: tx %0d started no second packet within 1500 cycles of the pass at profile 3 (1/16 byte a cycle)", what, d));
      end
      if (!move && later != 1) begin
        fail($sformatf("%s: tx %0d started %0d packets within 1500 cycles of the pass at rate 0, expected 1", what, d, later));
      end
    end
    steps = move ? "before the slow rate paid for it" : "at rate 0";
    note($sformatf("%s: one packet per direction right after the pass, and no second one %s", what, steps));

    // Open the profiles again and drain
    for (int d = 0; d < 4; d++) begin
      reg_write(A_CAPACITY + 16'(4 * (8 * d + 7)), 32'd16384);
      reg_write(A_CAPACITY + 16'(4 * (8 * d + 3)), 32'd16384);
    end
    wait_delivered(2000, what);
  endtask

  // Pulse mod<d>_change every spacing cycles and count the top class
  // Profile 2 has CAPACITY 0 and stops the direction. The train then
  // alternates profiles 5 and 6, both wide open, so its first strobe must
  // reach every shaper within 16 cycles however close the strobes come.
  task automatic strobe_train(input int dir, input int spacing, input int span, input string what);
    int top;
    int count;
    int profile;
    longint first_strobe;
    longint train_end;
    longint first_sop;
    longint previous;
    longint worst_gap;
    top = model.num_classes - 1;
    strobe(dir, 2);
    cycles(200);
    lanes_stats_clear();
    cycles(200);
    if (sop_log_time[dir].size() > 0 || tx_in_packet[dir]) begin
      fail($sformatf("%s: tx %0d still sent 200 cycles after the strobe to profile 2, whose CAPACITY is 0", what, dir));
    end

    // Run the train
    first_strobe = cycle;
    profile = 5;
    while (cycle < first_strobe + span) begin
      strobe(dir, profile);
      cycles(spacing - 1);
      profile = (profile == 5) ? 6 : 5;
    end
    train_end = cycle;

    // Count the packets that started during the train
    count = 0;
    first_sop = -1;
    previous = first_strobe;
    worst_gap = 0;
    foreach (sop_log_time[dir][i]) begin
      if (sop_log_cls[dir][i] == top && sop_log_time[dir][i] < train_end) begin
        if (first_sop < 0) begin
          first_sop = sop_log_time[dir][i];
        end else if (sop_log_time[dir][i] - previous > worst_gap) begin
          worst_gap = sop_log_time[dir][i] - previous;
        end
        previous = sop_log_time[dir][i];
        count++;
      end
    end
    note($sformatf("%s: class %0d sent %0d packets in %0d cycles of strobes every %0d cycles", what, top, count,
                   train_end - first_strobe, spacing));
    if (first_sop >= 0) begin
      note($sformatf("%s: the first packet started %0d cycles after the first strobe, gaps up to %0d cycles", what,
                     first_sop - first_strobe, worst_gap));
    end
    if (first_sop < 0 || first_sop - first_strobe > 64) begin
      fail($sformatf("%s: class %0d sent no packet within 64 cycles of the first strobe to an open profile (%0d packets in %0d cycles of strobes every %0d cycles)",
                     what, top, count, train_end - first_strobe, spacing));
    end
    if (count < (train_end - first_strobe) / 20) begin
      fail($sformatf("%s: class %0d sent only %0d packets in %0d cycles at profiles of 16 bytes a cycle, at least one per 20 cycles expected",
                     what, top, count, train_end - first_strobe));
    end
    if (worst_gap > 40) begin
      fail($sformatf("%s: class %0d paused %0d cycles between packets at profiles of 16 bytes a cycle", what, top, worst_gap));
    end
  endtask

  // End strobes beside a rate-table write and judge the rate that stays
  // The strobes alternate profile 2 (CAPACITY 0) and profile 6 every other
  // cycle around a write to CAPACITY of profile 6 and end on profile 6, so
  // the rates must end on the written value. Then the strobes end on
  // profile 6 and the next write follows at once.
  task automatic strobe_write(input int dir, input string what);
    int top;
    int profile;
    int after;
    bit written;
    top = model.num_classes - 1;
    written = 1'b0;
    fork
      begin
        reg_write(A_CAPACITY + 16'(4 * (8 * dir + 6)), 32'd4096);
        written = 1'b1;
      end
      begin
        profile = 2;
        after = 0;
        while (after < 6) begin
          strobe(dir, profile);
          cycles(1);
          profile = (profile == 2) ? 6 : 2;
          after += written ? 1 : 0;
        end
        strobe(dir, 6);
      end
    join
    lanes_stats_clear();
    cycles(2000);
    check_rate(dir, top, 4096, 64, {what, ", write among the strobes"});

    // Strobes first, then the write
    for (int k = 0; k < 8; k++) begin
      strobe(dir, (k % 2 == 0) ? 2 : 6);
      cycles(1);
    end
    reg_write(A_CAPACITY + 16'(4 * (8 * dir + 6)), 32'd2048);
    lanes_stats_clear();
    cycles(3600);
    check_rate(dir, top, 2048, 64, {what, ", write after the strobes"});
  endtask

  // Shape each class in turn on every direction and measure its rate
  // Every share is odd, so each rate is an odd multiple of 1/64 byte a cycle
  // and uses the low credit bits, and the directions run at different rates.
  task automatic class_rates(input string what);
    int share;
    for (int c = 0; c < model.num_classes; c++) begin
      for (int d = 0; d < 4; d++) begin
        reg_write(A_SHARE + 16'(4 * (8 * d + c)), 32'(37 + 4 * d + 2 * c));
      end
      reg_write(A_BUCKET + 16'(4 * c), 32'd128);
      lanes_stats_clear();
      for (int d = 0; d < 4; d++) begin
        for (int k = 0; k < 28; k++) begin
          send(d, build_packet(d, 64, route_header(d, pcp_for_class(c))));
        end
      end
      wait_delivered(6000, what);
      for (int d = 0; d < 4; d++) begin
        share = 37 + 4 * d + 2 * c;
        check_rate(d, c, ftm_shaper_model::rate_of(16384, share), 128, $sformatf("%s, share %0d of 16384", what, share));
        reg_write(A_SHARE + 16'(4 * (8 * d + c)), 32'd256);
      end
      reg_write(A_BUCKET + 16'(4 * c), 32'd2047);
    end
  endtask
