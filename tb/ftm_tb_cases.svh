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
