// Test sequences

  // Reset both domains and bring the block up
  task automatic bench_start(input longint watchdog);
    watchdog_cycles = watchdog;
    armed = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    lanes_clear();
    cycles(4);

    // Outputs are judged only once the reset has acted
    armed = 1'b1;
    cycles(16);
    @(negedge hclk);
    hresetn = 1'b1;
    cycles(3);
    rst_n = 1'b1;
    wait_init();
    note($sformatf("initialisation done at cycle %0d", cycle));

    // Every idle receive lane takes words once the pass is over
    cycles(4);
    if (rx_ready != 4'b1111) begin
      fail($sformatf("rx_ready %04b with idle lanes after the initialisation pass", rx_ready));
    end
    discover_classes();
    for (int d = 0; d < 4; d++) begin
      set_vlan(ROUTE_ENTRY + d, 1'b1, ROUTE_VID_HI, d);
    end
    note($sformatf("%0d classes, route entries set", model.num_classes));
  endtask

  // Read the free cells from STATUS
  task automatic free_cells(output int count);
    logic [31:0] data;
    reg_read(A_STATUS, data);
    count = data[26:16];
  endtask

  // Find a PCP value that the model maps to a class
  function int pcp_for_class(int cls);
    for (int p = 7; p >= 0; p--) begin
      if (model.clamp(model.pcp_map[p]) == cls) begin
        return p;
      end
    end
    fail($sformatf("no PCP value maps to class %0d", cls));
    return 0;
  endfunction

  // Fill every transmit lane with four packets of one class
  // The specification lets a lane hold two packets. Four plugs also cover a
  // lane that holds more, and a plug left in its queue is of a class that the
  // following batch leaves out.
  task automatic plug_lanes(input int cls);
    ftm_packet p;
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 4; k++) begin
        p = build_packet(d, 64, route_header(d, pcp_for_class(cls)));
        p.prefetched = 1'b1;
        send(d, p);
      end
    end
    wait_rx_idle(2000, "plugs");
    cycles(150);
  endtask

  // Release held packets and check that each direction sends them in strict priority order
  task automatic release_strict(input string what);
    wait_rx_idle(6000, what);
    cycles(150);
    for (int d = 0; d < 4; d++) begin
      model.strict[d] = 1'b1;
    end
    tx_all(TX_HIGH);
    wait_delivered(6000, what);
    for (int d = 0; d < 4; d++) begin
      model.strict[d] = 1'b0;
    end
  endtask

  // Send headers in batches of distinct (direction, class) and judge their order
  task automatic classify_batches(input bit [31:0] given[$], input string what);
    bit [31:0] headers[$];
    bit [31:0] rest[$];
    bit used[4][8];
    int dir;
    int cls;
    int count;
    int plug_cls;
    ftm_packet p;
    headers = given;
    plug_cls = 0;
    while (headers.size() > 0) begin
      rest.delete();
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 8; c++) begin
          used[d][c] = (c == plug_cls);
        end
      end
      tx_all(TX_LOW);
      plug_lanes(plug_cls);
      count = 0;
      foreach (headers[i]) begin
        model.classify(headers[i], dir, cls);
        if (used[dir][cls]) begin
          rest.push_back(headers[i]);
        end else begin
          used[dir][cls] = 1'b1;
          p = build_packet(count % 4, 64 + 4 * $urandom_range(16), headers[i]);
          send(count % 4, p);
          count++;
        end
      end
      release_strict(what);
      note($sformatf("%s: batch of %0d headers delivered in class order", what, count));
      headers = rest;
      plug_cls = (plug_cls == 0) ? model.num_classes - 1 : 0;
    end
  endtask

  // Full load, 64-byte packets, a permutation of directions
  task automatic test_workload();
    int perm[4];
    logic [31:0] value;
    int least;
    int ratio;
    int reads;
    perm = '{1, 2, 3, 0};
    bench_start(40000);
    irq_settle(1'b0, "after initialisation");

    // Route three more VLAN entries of each lane to its direction
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 3; k++) begin
        set_vlan(4 * d + k, 1'b1, k + 1, perm[d]);
        traffic_vids[d].push_back(((k + 1) << 6) | (4 * d + k));
      end
      traffic_vids[d].push_back((ROUTE_VID_HI << 6) | (ROUTE_ENTRY + perm[d]));
    end
    counter_take(A_SCRUB_WORDS, value);

    // Start every lane at one word per cycle
    for (int d = 0; d < 4; d++) begin
      traffic_len_min[d] = 64;
      traffic_len_max[d] = 64;
      traffic_dirs[d].push_back(perm[d]);
      traffic_pcps[d] = '{7, 6, 5, 4};
      rx_rate[d] = 1000;
      traffic_left[d] = 100000;
    end
    window_start = cycle + 1500;
    window_end = window_start + 4000;
    note($sformatf("traffic on, window from cycle %0d to %0d", window_start, window_end));

    // Read the diagnostic port while the window runs
    while (cycle < window_start) begin
      cycles(1);
    end
    reads = 0;
    while (cycle < window_end) begin
      diag_expect(reads % 8, SPARE_CELL + reads % 5, 64'd0, 8'd0, "diagnostic read under full traffic");
      reads++;
    end
    note($sformatf("window over, %0d diagnostic reads", reads));

    // Stop and drain
    for (int d = 0; d < 4; d++) begin
      traffic_left[d] = 0;
    end
    wait_delivered(4000, "workload drain");

    // Report the least port throughput
    least = 1000;
    for (int d = 0; d < 4; d++) begin
      note($sformatf("lane %0d: rx %0d words, tx %0d words in the window", d, window_rx[d], window_tx[d]));
      ratio = window_rx[d] * 1000 / 4000;
      least = (ratio < least) ? ratio : least;
      ratio = window_tx[d] * 1000 / 4000;
      least = (ratio < least) ? ratio : least;
    end
    $display("FIGURE throughput_permille %0d", least);
    $display("FIGURE workload_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(window_end_ns));

    // Check the counters of the run
    counter_take(A_SCRUB_WORDS, value);
    if (value == 0) begin
      fail("SCRUB_WORDS did not advance under full traffic");
    end
    note($sformatf("%0d words scrubbed under traffic", value));
    drops_expect(0, 0, 0, 0, 0, 0);
    ecc_expect(0, 0, 0);
    for (int d = 0; d < 4; d++) begin
      counter_expect(A_RX_PACKETS + 16'(4 * d), rx_accepted[d], $sformatf("RX_PACKETS[%0d]", d));
      counter_expect(A_TX_PACKETS + 16'(4 * d), tx_delivered[d], $sformatf("TX_PACKETS[%0d]", d));
    end
    note($sformatf("%0d packets delivered and checked", model.delivered));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Lengths 64 to 2000 at 2.5 Gb/s per direction
  task automatic test_mixed();
    int perm[4];
    int lengths[$];
    logic [31:0] value;
    int reads;
    perm = '{2, 3, 1, 0};
    lengths = '{64, 65, 68, 73, 2000, 127, 128, 129, 1999, 1500, 191, 256, 1024, 97, 513, 66, 67, 70, 71, 72};
    bench_start(80000);
    irq_settle(1'b0, "after initialisation");

    // Mixed lengths, several classes, 78 percent of the words
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < lengths.size(); i++) begin
        traffic_lens[d].push_back(lengths[(i + 5 * d) % lengths.size()]);
      end
      traffic_len_min[d] = 64;
      traffic_len_max[d] = 2000;
      traffic_dirs[d].push_back(perm[d]);
      traffic_pcps[d] = '{7, 5, 3, 1, 0};
      rx_rate[d] = 781;
      rx_fragment_max[d] = 8 + 12 * d;
      traffic_left[d] = lengths.size() + 6;
    end
    note("mixed lengths at 78 percent of the words");
    wait_rx_idle(20000, "mixed lengths");

    // 68-byte packets at the same rate, with diagnostic reads
    counter_take(A_SCRUB_WORDS, value);
    for (int d = 0; d < 4; d++) begin
      traffic_len_min[d] = 68;
      traffic_len_max[d] = 68;
      traffic_left[d] = 80;
    end
    note("68-byte packets at 78 percent of the words");
    reads = 0;
    while (!rx_idle()) begin
      diag_expect(7 - reads % 8, SPARE_CELL + reads % 5, 64'd0, 8'd0, "diagnostic read under 68-byte traffic");
      reads++;
    end
    counter_take(A_SCRUB_WORDS, value);
    if (value == 0) begin
      fail("SCRUB_WORDS did not advance under 68-byte traffic");
    end
    note($sformatf("%0d diagnostic reads and %0d words scrubbed under 68-byte traffic", reads, value));
    wait_delivered(8000, "mixed drain");
    drops_expect(0, 0, 0, 0, 0, 0);
    ecc_expect(0, 0, 0);
    backlog(68, 140);
    backlog(73, 130);
    backlog(81, 120);
    single_queue_65();
    drops_expect(0, 0, 0, 0, 0, 0);
    ecc_expect(0, 0, 0);
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Classification through the tables, maps and defaults
  task automatic test_classify();
    bit [31:0] headers[$];
    int vids[$];
    int dscps[$];
    int ethertypes[$];
    bench_start(60000);
    irq_settle(1'b0, "after initialisation");

    // Classify with the reset tables, which send untagged frames and misses to direction 0
    for (int p = 0; p < 8; p++) begin
      headers.push_back(tagged_header(p, 4095));
    end
    for (int i = 0; i < 64; i += 9) begin
      headers.push_back(ipv4_header((i << 2) | (i & 3)));
    end
    headers.push_back({16'h86DD, 16'h6000});
    classify_batches(headers, "reset tables");

    // Fill the tables
    set_vlan(5, 1'b1, 3, 2);
    set_vlan(6, 1'b1, 0, 1);
    set_vlan(7, 1'b0, 2, 3);
    set_vlan(8, 1'b1, 63, 3);
    set_vlan(9, 1'b1, 1, 0);
    set_vlan(10, 1'b1, 5, 3);
    set_cls_default(2, 3, 1);
    for (int p = 0; p < 7; p++) begin
      set_pcp(p, (5 * p + 3) % 8);
    end
    set_dscp(46, 0);
    set_dscp(10, 5);
    set_dscp(0, 6);
    set_dscp(63, 1);
    set_dscp(32, 7);
    note("tables written");

    // Tag frames for hits, a wrong upper VID, an invalid entry and misses
    vids = '{3 * 64 + 5, 6, 2 * 64 + 7, 63 * 64 + 8, 64 + 9, 5 * 64 + 10, 10, 5, 0, 4095};
    headers.delete();
    foreach (vids[i]) begin
      headers.push_back(tagged_header(i % 8, vids[i]));
      headers.push_back(tagged_header((i + 3) % 8, vids[i]));
      headers.push_back({16'h8100, 3'((i + 5) % 8), 1'b1, 12'(vids[i])});
    end

    // Untagged IPv4 through the DSCP map
    dscps = '{0, 10, 46, 63, 32, 17, 8, 55, 1, 40};
    foreach (dscps[i]) begin
      headers.push_back(ipv4_header((dscps[i] << 2) | (i % 4)));
    end

    // Other ethertypes take the default class
    ethertypes = '{16'h86DD, 16'h0806, 16'h88A8, 16'h8847, 16'h0801, 16'h8101};
    foreach (ethertypes[i]) begin
      headers.push_back({16'(ethertypes[i]), 16'(i * 4097)});
    end
    classify_batches(headers, "written tables");

    // Change defaults and entries, then classify again
    set_cls_default(5, 0, 2);
    set_vlan(6, 1'b1, 0, 3);
    set_vlan(5, 1'b0, 3, 2);
    set_pcp(3, 6);
    set_dscp(17, 0);
    headers.delete();
    headers.push_back(tagged_header(3, 6));
    headers.push_back(tagged_header(1, 3 * 64 + 5));
    headers.push_back(tagged_header(4, 4000));
    headers.push_back(ipv4_header(17 << 2));
    headers.push_back({16'h0806, 16'h0001});
    headers.push_back({16'h0800, 16'h4500});
    classify_batches(headers, "changed tables");

    // Map classes above the configured count, which clamp to the last class
    if (model.num_classes < 8) begin
      note($sformatf("class values from %0d clamp to %0d", model.num_classes, model.num_classes - 1));
    end else begin
      note("eight classes, so no class value needs clamping; class 7 is still checked");
    end
    set_pcp(0, 7);
    set_pcp(1, 4);
    set_dscp(20, 6);
    set_cls_default(7, 2, 2);
    headers.delete();
    headers.push_back(tagged_header(0, 4000));
    headers.push_back(tagged_header(1, 4001));
    headers.push_back(ipv4_header(20 << 2));
    headers.push_back({16'h9000, 16'h0000});
    classify_batches(headers, "class clamp");
    drops_expect(0, 0, 0, 0, 0, 0);
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Shaper rate of one direction and class, measured at the port
  task automatic check_rate(input int dir, input int cls, input int rate, input int bucket, input string what);
    longint times[$];
    ftm_shaper_model shaper;
    longint grant_times[$];
    longint measured;
    longint expected;
    longint tolerance;
    foreach (sop_log_time[dir][i]) begin
      if (sop_log_cls[dir][i] == cls) begin
        times.push_back(sop_log_time[dir][i]);
      end
    end
    if (times.size() < 24) begin
      fail($sformatf("%s: only %0d packets of class %0d on tx %0d", what, times.size(), cls, dir));
    end

    // Compare 19 intervals after the first bucket burst with the cycle model
    shaper = new(rate, bucket);
    shaper.credit = shaper.ceiling;
    for (int cycle_index = 0; grant_times.size() < 24; cycle_index++) begin
      if (shaper.step(64, 1'b1)) begin
        grant_times.push_back(cycle_index);
      end
    end
    measured = times[23] - times[4];
    expected = grant_times[23] - grant_times[4];
    tolerance = expected / 50 + 8;
    note($sformatf("%s: tx %0d class %0d took %0d cycles for 19 packets, model %0d (tolerance %0d)", what, dir, cls, measured,
                   expected, tolerance));
    if (measured < expected - tolerance || measured > expected + tolerance) begin
      fail($sformatf("%s: shaped rate off, %0d cycles for 19 packets of 64 bytes, expected %0d within %0d", what, measured,
                     expected, tolerance));
    end
  endtask

  // Strict priority, shaper rates, modulation strobe, profile held through reset
  task automatic test_priority();
    int order[$];
    int swap;
    int pick;
    int last;
    int lane;
    ftm_packet p;
    longint strobe;
    longint first_sop;
    int first_count;
    int plug_cls;

    // Directions 2 and 3 sit at profile 5 from before the reset and never see a strobe
    mod_profile[0] = 3'd0;
    mod_profile[1] = 3'd0;
    mod_profile[2] = 3'd5;
    mod_profile[3] = 3'd5;
    bench_start(80000);
    irq_settle(1'b0, "after initialisation");
    last = model.num_classes - 1;

    // Open the shapers wide so that only priority orders packets
    for (int d = 0; d < 4; d++) begin
      for (int q = 0; q < 8; q++) begin
        reg_write(A_CAPACITY + 16'(4 * (8 * d + q)), 32'd65535);
      end
    end
    for (int round = 0; round < 4; round++) begin
      plug_cls = (round % 2 == 0) ? 0 : last;
      tx_all(TX_LOW);
      plug_lanes(plug_cls);
      lane = 0;
      for (int d = 0; d < 4; d++) begin
        order.delete();
        for (int c = 0; c < model.num_classes; c++) begin
          if ((round < 2 ? last - c : c) != plug_cls) begin
            order.push_back(round < 2 ? last - c : c);
          end
        end
        for (int i = order.size() - 1; i > 0 && round > 1; i--) begin
          pick = $urandom_range(i);
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        foreach (order[i]) begin
          p = build_packet(lane, 64 + 4 * $urandom_range(48), route_header(d, 7 - order[i]));
          send(lane, p);
          lane = (lane + 1) % 4;
        end
      end
      release_strict("strict priority");
      note($sformatf("round %0d: every class but the plugs' sent in priority order on every direction", round));
    end

    // Shape three directions, direction 2 by profile 5 without a strobe
    reg_write(A_BUCKET + 16'(4 * 0), 32'd128);
    reg_write(A_BUCKET + 16'(4 * 1), 32'd128);
    reg_write(A_BUCKET + 16'(4 * 2), 32'd128);
    reg_write(A_CAPACITY + 16'(4 * (8 * 0 + 0)), 32'd16384);
    reg_write(A_SHARE + 16'(4 * (8 * 0 + 1)), 32'd64);
    reg_write(A_CAPACITY + 16'(4 * (8 * 1 + 0)), 32'd16384);
    reg_write(A_SHARE + 16'(4 * (8 * 1 + 2)), 32'd32);
    reg_write(A_CAPACITY + 16'(4 * (8 * 2 + 5)), 32'd8192);
    lanes_stats_clear();
    traffic_dirs[0].push_back(0);
    traffic_pcps[0].push_back(6);
    traffic_dirs[1].push_back(1);
    traffic_pcps[1].push_back(5);
    traffic_dirs[2].push_back(2);
    traffic_pcps[2].push_back(7);
    traffic_dirs[3].push_back(1);
    traffic_pcps[3].push_back(0);
    for (int d = 0; d < 3; d++) begin
      traffic_left[d] = 24;
    end
    traffic_left[3] = 60;
    note("shaping 1 byte a cycle on tx 0, 0.5 on tx 1 beside a lower class, 2 on tx 2 by profile 5");
    wait_delivered(8000, "shaped traffic");
    check_rate(0, 1, ftm_shaper_model::rate_of(16384, 64), 128, "share 64 of 16384");
    check_rate(1, 2, ftm_shaper_model::rate_of(16384, 32), 128, "share 32 of 16384");
    check_rate(2, 0, ftm_shaper_model::rate_of(8192, 256), 128, "profile 5 held through reset");

    // Shape class 1 on every direction at rates that use the low credit bits
    // Each rate is an odd multiple of 64 (1/64 byte), so an error in a low
    // credit bit moves the rate by a few percent instead of hiding in it.
    reg_write(A_SHARE + 16'(4 * (8 * 0 + 1)), 32'd45);
    reg_write(A_SHARE + 16'(4 * (8 * 1 + 1)), 32'd31);
    reg_write(A_SHARE + 16'(4 * (8 * 2 + 1)), 32'd62);
    reg_write(A_SHARE + 16'(4 * (8 * 3 + 1)), 32'd27);
    reg_write(A_CAPACITY + 16'(4 * (8 * 3 + 5)), 32'd16384);
    lanes_stats_clear();
    for (int d = 0; d < 4; d++) begin
      traffic_dirs[d].delete();
      traffic_dirs[d].push_back(d);
      traffic_pcps[d].delete();
      traffic_pcps[d].push_back(pcp_for_class(1));
      traffic_left[d] = 24;
    end
    note("shaping class 1 on every direction at odd multiples of 1/64 byte a cycle");
    wait_delivered(8000, "odd shaper rates");
    check_rate(0, 1, ftm_shaper_model::rate_of(16384, 45), 128, "share 45 of 16384");
    check_rate(1, 1, ftm_shaper_model::rate_of(16384, 31), 128, "share 31 of 16384");
    check_rate(2, 1, ftm_shaper_model::rate_of(8192, 62), 128, "share 62 of profile 5 at 8192");
    check_rate(3, 1, ftm_shaper_model::rate_of(16384, 27), 128, "share 27 of profile 5");

    // Slow profile 5 on direction 3, then a strobe to the open profile 2
    reg_write(A_BUCKET + 16'(4 * last), 32'd0);
    reg_write(A_CAPACITY + 16'(4 * (8 * 3 + 5)), 32'd128);
    lanes_stats_clear();
    for (int k = 0; k < 4; k++) begin
      send(3, build_packet(3, 64, route_header(3, 0)));
    end
    first_count = 0;
    while (sop_log_time[3].size() == 0) begin
      cycles(1);
      first_count++;
      if (first_count > 1000) begin
        fail("first packet of the slow profile not sent within 1000 cycles");
      end
    end
    first_sop = sop_log_time[3][0];
    cycles(200);
    if (sop_log_time[3].size() > 1 || tx_in_packet[3]) begin
      fail("a second packet left within 200 cycles at profile 5, whose rate allows one per 2048 cycles");
    end
    mod_profile[3] = 3'd2;
    mod_change[3] = 1'b1;
    strobe = cycle;
    cycles(1);
    mod_change[3] = 1'b0;
    while (!tx_in_packet[3] && sop_log_time[3].size() < 2) begin
      cycles(1);
      if (cycle - strobe > 64) begin
        fail("no packet within 64 cycles of the strobe to profile 2 (16 to reach the shapers, 4 to refill, the rest to reach the port)");
      end
    end
    note($sformatf("next packet %0d cycles after the strobe (%0d after the first packet)", (tx_in_packet[3] ? tx_sop_cycle[3] : sop_log_time[3][1]) - strobe,
                   cycle - first_sop));
    wait_delivered(400, "after the strobe");
    drops_expect(0, 0, 0, 0, 0, 0);
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Send one packet on lane 0 and wait for it
  task automatic ecc_packet(input rx_item item, input logic [7:0] banks, input string what);
    rx_items[0].push_back(item);
    if (banks != 8'd0) begin
      inject_wait(what);
    end
    wait_delivered(2000, what);
  endtask

  // Queue three packets behind plugs and inject on the link write to the first
  // The plugs (class 1) fill transmit lane 2 while tx_ready is low, so the
  // three class-0 packets stay queued and the first one's next-packet field is
  // read back from its cell when it leaves.
  task automatic link_chain(input logic [7:0] banks, input bit side_double, input bit lose, input string what);
    ftm_packet q[3];
    rx_item item;
    tx_mode[2] = TX_LOW;
    for (int k = 0; k < 4; k++) begin
      send(1, build_packet(1, 64, route_header(2, pcp_for_class(1))));
    end
    wait_rx_idle(500, what);
    cycles(150);
    for (int k = 0; k < 3; k++) begin
      q[k] = build_packet(1, 64, route_header(2, pcp_for_class(0)));
    end
    send(1, q[0]);
    wait_rx_idle(500, what);
    cycles(100);
    inject(banks, 1'b1, side_double, 66, side_double ? 69 : 0);
    for (int k = 1; k < 3; k++) begin
      item = packet_item(q[k]);
      if (lose) begin
        item.packet = null;
      end
      rx_items[1].push_back(item);
      wait_rx_idle(500, what);
      cycles(50);
    end
    inject_wait(what);
    cycles(200);
    q[0].expect_error = side_double;
    tx_mode[2] = TX_HIGH;
    wait_delivered(2000, what);
    expect_quiet(300, what);
  endtask

  // Error injection on data and on both copies of both links
  task automatic test_ecc();
    logic [63:0] data;
    logic [7:0] meta;
    logic [7:0] check;
    bit sbe;
    bit dbe;
    ftm_packet p;
    rx_item item;
    int free_before;
    int free_after;
    bench_start(140000);
    irq_probe(1'b0, "after initialisation");
    block_cases();
    scrub_write_back();

    // Counts must be exact, so the scrubber stays off
    reg_write(A_CTRL, 32'd0);
    counters_clear();
    reg_write(A_IRQ_STATUS, 32'hF);

    // Single error through the diagnostic port
    inject(8'h40, 1'b0, 1'b0, 13, 0);
    diag_write(6, SPARE_CELL + 2, 64'h0123_4567_89AB_CDEF, 8'h5A);
    inject_wait("diagnostic write, single error");
    diag_read(6, SPARE_CELL + 2, data, meta, check, sbe, dbe);
    if (data !== 64'h0123_4567_89AB_CDEF || meta !== 8'h5A || !sbe || dbe || check !== hsiao_check(data, meta)) begin
      fail($sformatf("single error: read %016h meta %02h check %02h sbe %0b dbe %0b", data, meta, check, sbe, dbe));
    end
    ecc_expect(1, 0, 0);
    reg_expect(A_IRQ_STATUS, 32'h1, 32'hF, "corrected error status");
    irq_probe(1'b0, "corrected error, not enabled");
    reg_write(A_IRQ_ENABLE, 32'hF);
    irq_probe(1'b1, "corrected error enabled");
    reg_write(A_IRQ_STATUS, 32'h1);
    irq_probe(1'b0, "corrected error cleared");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hF, "status after clear");
    reg_write(A_IRQ_ENABLE, 32'hE);
    note("single error through the diagnostic port corrected, counted and signalled");

    // Double error through the diagnostic port
    inject(8'h40, 1'b0, 1'b1, 5, 40);
    diag_write(6, SPARE_CELL + 2, 64'hFEDC_BA98_7654_3210, 8'hA5);
    inject_wait("diagnostic write, double error");
    diag_read(6, SPARE_CELL + 2, data, meta, check, sbe, dbe);
    if (data !== (64'hFEDC_BA98_7654_3210 ^ (64'd1 << 5) ^ (64'd1 << 40)) || meta !== 8'hA5 || sbe || !dbe) begin
      fail($sformatf("double error: read %016h meta %02h sbe %0b dbe %0b", data, meta, sbe, dbe));
    end
    ecc_expect(0, 1, 0);
    reg_expect(A_IRQ_STATUS, 32'h2, 32'hF, "uncorrectable error status");
    irq_probe(1'b1, "uncorrectable error");
    reg_write(A_IRQ_STATUS, 32'h2);
    irq_probe(1'b0, "uncorrectable error cleared");
    diag_write(6, SPARE_CELL + 2, 64'd0, 8'd0);
    diag_expect(6, SPARE_CELL + 2, 64'd0, 8'd0, "rewritten word");
    counters_clear();
    note("double error through the diagnostic port flagged, counted and signalled");

    // Single error in packet data
    inject(8'h08, 1'b0, 1'b0, 20, 0);
    p = build_packet(0, 64, route_header(1, 7));
    ecc_packet(packet_item(p), 8'h08, "packet data, single error");
    ecc_expect(1, 0, 0);
    reg_expect(A_IRQ_STATUS, 32'h1, 32'hF, "packet single error status");
    reg_write(A_IRQ_STATUS, 32'hF);
    note("single error in packet data corrected");

    // Send a double error in packet data
    // Bits 63 and 0 of beat 5 are bit 31 of word 10 and bit 0 of word 11.
    inject(8'h20, 1'b0, 1'b1, 0, 63);
    p = build_packet(0, 64, route_header(1, 7));
    item = packet_item(p);
    p.words[10] = p.words[10] ^ 32'h8000_0000;
    p.words[11] = p.words[11] ^ 32'h0000_0001;
    p.expect_error = 1'b1;
    ecc_packet(item, 8'h20, "packet data, double error");
    ecc_expect(0, 1, 0);
    reg_expect(A_IRQ_STATUS, 32'h2, 32'hF, "packet double error status");
    irq_probe(1'b1, "packet double error");
    reg_write(A_IRQ_STATUS, 32'hF);
    irq_probe(1'b0, "packet double error cleared");
    note("double error in packet data sent with tx_error");

    // Single error on copy A of the next-cell link (meta of bank 0)
    inject(8'h01, 1'b0, 1'b0, 66, 0);
    p = build_packet(0, 256, route_header(1, 7));
    ecc_packet(packet_item(p), 8'h01, "next-cell link copy A, single error");
    ecc_expect(1, 0, 0);
    reg_write(A_IRQ_STATUS, 32'hF);
    note("single error on next-cell link copy A corrected");

    // Carry the packet on copy B after a double error on copy A
    inject(8'h01, 1'b0, 1'b1, 64, 65);
    p = build_packet(0, 256, route_header(1, 7));
    p.expect_error = 1'b1;
    ecc_packet(packet_item(p), 8'h01, "next-cell link copy A, double error");
    ecc_expect(0, 1, 0);
    reg_expect(A_IRQ_STATUS, 32'h2, 32'hF, "copy A double error status");
    irq_probe(1'b1, "copy A double error");
    reg_write(A_IRQ_STATUS, 32'hF);
    irq_probe(1'b0, "copy A double error cleared");
    note("double error on next-cell link copy A: copy B used, tx_error set");

    // End the packet after its first cell when both copies fail
    free_cells(free_before);
    inject(8'h03, 1'b0, 1'b1, 64, 67);
    p = build_packet(0, 256, route_header(1, 7));
    p.expect_words = 16;
    p.expect_error = 1'b1;
    ecc_packet(packet_item(p), 8'h03, "next-cell link, both copies");
    ecc_expect(0, 2, 1);
    reg_expect(A_IRQ_STATUS, 32'h6, 32'hF, "next-cell link lost status");
    irq_probe(1'b1, "next-cell link lost");
    reg_write(A_IRQ_STATUS, 32'hF);
    irq_probe(1'b0, "next-cell link lost cleared");
    free_cells(free_after);
    if (free_after != free_before - 3) begin
      fail($sformatf("free cells went from %0d to %0d after a lost next-cell link, expected the 3 cells behind it lost", free_before, free_after));
    end
    p = build_packet(0, 256, route_header(1, 7));
    ecc_packet(packet_item(p), 8'h00, "packet after a lost next-cell link");
    note("next-cell link lost: first cell sent with tx_eop and tx_error, 3 cells lost, lane goes on");

    // Double error on copy A of the next-packet field (bank 3)
    counters_clear();
    link_chain(8'h08, 1'b1, 1'b0, "next-packet copy A, double error");
    ecc_expect(0, 1, 0);
    reg_expect(A_IRQ_STATUS, 32'h2, 32'hF, "next-packet copy A status");
    irq_probe(1'b1, "next-packet copy A double error");
    reg_write(A_IRQ_STATUS, 32'hF);
    irq_probe(1'b0, "next-packet copy A cleared");
    note("double error on next-packet copy A: copy B used, queue intact");

    // End the queue when both copies (banks 3 and 6) fail
    free_cells(free_before);
    link_chain(8'h48, 1'b1, 1'b1, "next-packet both copies");
    ecc_expect(0, 2, 1);
    reg_expect(A_IRQ_STATUS, 32'h6, 32'hF, "next-packet link lost status");
    irq_probe(1'b1, "next-packet link lost");
    reg_write(A_IRQ_STATUS, 32'hF);
    irq_probe(1'b0, "next-packet link lost cleared");
    free_cells(free_after);
    if (free_after != free_before - 2) begin
      fail($sformatf("free cells went from %0d to %0d after a lost next-packet link, expected the 2 packets behind it lost", free_before,
                     free_after));
    end
    p = build_packet(1, 64, route_header(2, 7));
    send(1, p);
    wait_delivered(2000, "packet after a lost next-packet link");
    note("next-packet link lost: the two packets behind it lost, the queue takes new packets");

    // Single error on copy B of the next-packet field (bank 6)
    counters_clear();
    link_chain(8'h40, 1'b0, 1'b0, "next-packet copy B, single error");
    ecc_expect(1, 0, 0);
    reg_write(A_IRQ_STATUS, 32'hF);
    link_copy_cases();
    drops_expect(0, 0, 0, 0, 0, 0);
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Protocol drops, queue limit, buffer full, then all lanes to one direction
  task automatic test_drops();
    ftm_packet p;
    rx_item item;
    int free_count;
    logic [31:0] value;
    int dropped;
    int bad_lengths[4];
    bench_start(120000);
    irq_settle(1'b0, "after initialisation");

    // Sequence gap inside a packet
    p = build_packet(0, 200, route_header(1, 7));
    item = packet_item(p);
    item.packet = null;
    item.fragment_break[20] = 1'b1;
    item.seq_skip[20] = 1'b1;
    rx_items[0].push_back(item);
    send(0, build_packet(0, 64, route_header(1, 7)));

    // Damaged fragment inside a packet
    p = build_packet(0, 200, route_header(1, 7));
    item = packet_item(p);
    item.packet = null;
    item.fragment_break[10] = 1'b1;
    item.fragment_break[15] = 1'b1;
    for (int i = 10; i < 15; i++) begin
      item.error[i] = 1'b1;
    end
    rx_items[0].push_back(item);
    send(0, build_packet(0, 100, route_header(1, 7)));

    // Start of packet inside a packet
    p = build_packet(0, 200, route_header(1, 7));
    item = packet_item(p);
    item.packet = null;
    item.has_eop = 1'b0;
    item.words = item.words[0:9];
    rx_items[0].push_back(item);
    send(0, build_packet(0, 2000, route_header(1, 7)));

    // Lengths out of range, with both limits in range
    bad_lengths = '{60, 63, 2001, 2100};
    foreach (bad_lengths[i]) begin
      p = build_packet(0, bad_lengths[i], route_header(1, 7));
      item = packet_item(p);
      item.packet = null;
      rx_items[0].push_back(item);
      send(0, build_packet(0, 64, route_header(1, 7)));
    end

    // Words outside any packet
    p = build_packet(0, 20, route_header(1, 7));
    item = packet_item(p);
    item.packet = null;
    item.has_sop = 1'b0;
    item.has_eop = 1'b0;
    rx_items[0].push_back(item);
    send(0, build_packet(0, 65, route_header(1, 7)));
    wait_delivered(8000, "protocol drops");
    drops_expect(0, 0, 1, 1, 1, 4);
    note("sequence gap, damaged fragment, early sop and four bad lengths dropped and counted");

    // Queue limit of 4 cells on class 3, behind class-0 plugs that fill transmit lane 2
    reg_write(A_QLIMIT + 16'(4 * 3), 32'd4);
    tx_mode[2] = TX_LOW;
    for (int k = 0; k < 4; k++) begin
      send(1, build_packet(1, 64, route_header(2, 7)));
    end
    wait_rx_idle(500, "queue limit");
    cycles(150);
    for (int k = 0; k < 8; k++) begin
      p = build_packet(1, 64, route_header(2, 4));
      item = packet_item(p);
      if (k >= 4) begin
        item.packet = null;
      end
      rx_items[1].push_back(item);
    end
    send(2, build_packet(2, 64, route_header(2, 6)));
    send(2, build_packet(2, 128, route_header(2, 6)));
    wait_rx_idle(1000, "queue limit");
    cycles(200);
    drops_expect(0, 4, 0, 0, 0, 0);
    tx_mode[2] = TX_HIGH;
    wait_delivered(2000, "queue limit");

    // A packet of exactly the limit fits an empty queue, one cell more never does
    send(1, build_packet(1, 256, route_header(2, 4)));
    wait_delivered(1000, "packet of the queue limit");
    p = build_packet(1, 257, route_header(2, 4));
    item = packet_item(p);
    item.packet = null;
    rx_items[1].push_back(item);
    wait_rx_idle(500, "packet over the queue limit");
    cycles(100);
    drops_expect(0, 1, 0, 0, 0, 0);
    reg_write(A_QLIMIT + 16'(4 * 3), 32'd1024);
    for (int k = 0; k < 6; k++) begin
      send(1, build_packet(1, 64, route_header(2, 4)));
    end
    wait_delivered(2000, "after the queue limit");
    note("queue limit refused exactly the packets over 4 cells, another class went on");

    // Fill the buffer with 2000-byte packets while nothing is sent
    tx_all(TX_LOW);
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 7; k++) begin
        send(d, build_packet(d, 2000, route_header(d, 6)));
      end
    end
    wait_rx_idle(8000, "buffer fill");
    cycles(200);
    for (int k = 0; k < 6; k++) begin
      p = build_packet(0, 2000, route_header((k + 1) % 4, 6));
      p.optional = 1'b1;
      send(0, p);
    end
    wait_rx_idle(8000, "buffer full");
    cycles(200);
    free_cells(free_count);
    reg_read(A_DROP_FULL, value);
    note($sformatf("buffer full: %0d free cells, DROP_FULL %0d", free_count, value));
    if (value == 0) begin
      fail("no packet was dropped with the buffer full");
    end
    if (free_count >= 32) begin
      fail($sformatf("packets were dropped for a full buffer while %0d cells were free, enough for a 2000-byte packet", free_count));
    end
    tx_all(TX_HIGH);
    wait_delivered(8000, "drain after full");
    wait_tx_quiet(200, 2000, "drain after full");
    dropped = model.settle_optional();
    drops_expect(dropped, 0, 0, 0, 0, 0);
    note($sformatf("buffer full: %0d packets dropped, the rest delivered", dropped));

    // After the drain all four lanes send to direction 0
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 40; k++) begin
        traffic_lens[d].push_back(k < 24 ? 64 : 68);
      end
      traffic_dirs[d].push_back(0);
      traffic_pcps[d].push_back(7 - d);
      rx_rate[d] = 1000;
      traffic_left[d] = 40;
    end
    wait_delivered(8000, "all lanes to direction 0");
    drops_expect(0, 0, 0, 0, 0, 0);
    limit_boundary();
    long_drops();
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Single-packet queues with tx_ready toggling, then the scrubber at full rate
  task automatic test_races();
    logic [31:0] ecc_sbe;
    logic [31:0] scrub_sbe;
    logic [31:0] value;
    int injected;
    int bank;
    int bit_a;
    bench_start(100000);
    irq_settle(1'b0, "after initialisation");

    // Short packets to every direction in two classes
    tx_all(TX_RANDOM);
    for (int d = 0; d < 4; d++) begin
      traffic_len_min[d] = 64;
      traffic_len_max[d] = 192;
      traffic_dirs[d] = '{0, 1, 2, 3};
      traffic_pcps[d] = '{7, 6};
      rx_rate[d] = 350;
      traffic_left[d] = 30;
    end
    note("single-packet queues with tx_ready toggling");
    wait_delivered(10000, "tx_ready toggling");
    join_sweep();

    // Scrub at the highest rate and inject single errors under traffic
    reg_write(A_SCRUB_INTERVAL, 32'd0);
    counters_clear();
    for (int d = 0; d < 4; d++) begin
      tx_random_permille[d] = 700;
      traffic_left[d] = 40;
    end
    injected = 0;
    note("scrubber at interval 0 with single errors injected");
    while (traffic_left[0] > 4 && traffic_left[1] > 4 && traffic_left[2] > 4 && traffic_left[3] > 4) begin
      bank = $urandom_range(7);

      // Keep to data bits in banks 2 to 7
      // The side write of a next-packet field rewrites the meta and check
      // bytes of a first cell there, so an error in them may never be read.
      bit_a = bank < 2 ? $urandom_range(79) : $urandom_range(63);
      inject(8'(1 << bank), 1'b0, 1'b0, bit_a, 0);
      inject_wait("injection under traffic");
      injected++;
      hclk_cycles($urandom_range(60, 20));
    end
    wait_delivered(10000, "scrubbed traffic");
    counter_take(A_ECC_SBE, ecc_sbe);
    counter_take(A_SCRUB_SBE, scrub_sbe);
    counter_expect(A_ECC_DBE, 0, "ECC_DBE");
    counter_expect(A_SCRUB_DBE, 0, "SCRUB_DBE");
    counter_take(A_SCRUB_WORDS, value);
    note($sformatf("%0d single errors injected: ECC_SBE %0d, SCRUB_SBE %0d, %0d words scrubbed", injected, ecc_sbe, scrub_sbe, value));
    if (ecc_sbe + scrub_sbe < injected) begin
      fail($sformatf("%0d single errors injected but only %0d found", injected, ecc_sbe + scrub_sbe));
    end
    if (value == 0) begin
      fail("SCRUB_WORDS did not advance at interval 0");
    end
    drops_expect(0, 0, 0, 0, 0, 0);
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Start steady traffic on every lane
  function void resets_traffic();
    int perm[4];
    perm = '{3, 0, 1, 2};
    for (int d = 0; d < 4; d++) begin
      traffic_len_min[d] = 64;
      traffic_len_max[d] = 300;
      traffic_dirs[d].delete();
      traffic_dirs[d].push_back(perm[d]);
      traffic_pcps[d] = '{7, 5, 3};
      rx_rate[d] = 600;
      traffic_left[d] = 100000;
    end
  endfunction

  // Each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    bit open_error;
    longint release_cycle;
    int tries;
    bench_start(60000);
    irq_settle(1'b0, "after initialisation");
    reg_write(A_SCRUB_INTERVAL, 32'd100);
    reg_write(A_DIAG_DATA_LO, 32'h1234_5678);
    resets_traffic();
    cycles(1500);

    // Reset hclk alone with a read open
    hreset_countdown = 1;
    ahb_transfer(1'b0, A_ID, '0, 3'd2, 1'b1, data, error, aborted);
    wait (hreset_countdown < 0);
    if (aborted) begin
      note("hclk reset with a read open");
    end else begin
      note("hclk reset after a read that had already ended");
    end
    hclk_cycles(10);
    hresetn = 1'b1;
    ahb_transfer(1'b0, A_SCRUB_INTERVAL, '0, 3'd2, 1'b0, data, error, aborted);
    if (!error && data != 32'd100) begin
      fail($sformatf("first access after the hclk reset returned %08h with OKAY, expected 100 or an ERROR response", data));
    end
    note($sformatf("first access after the hclk reset: %s", error ? "ERROR" : "OKAY with the right data"));
    tries = 0;
    forever begin
      ahb_transfer(1'b0, A_SCRUB_INTERVAL, '0, 3'd2, 1'b1, data, error, aborted);
      if (!error) begin
        break;
      end
      tries++;
      if (tries > 50) begin
        fail("registers still refused 50 accesses after the hclk reset");
      end
    end
    if (data != 32'd100) begin
      fail($sformatf("SCRUB_INTERVAL reads %0d after an hclk reset, the core kept 100", data));
    end
    reg_expect(A_DIAG_DATA_LO, 32'h1234_5678, '1, "core register across an hclk reset");
    reg_write(A_DIAG_DATA_HI, 32'hCAFE_0001);
    reg_expect(A_DIAG_DATA_HI, 32'hCAFE_0001, '1, "write after an hclk reset");
    cycles(500);
    note("traffic ran on through the hclk reset");

    // Reset the core alone with a read open
    open_error = 1'b0;
    core_reset_countdown = 0;
    ahb_transfer(1'b0, A_SCRUB_INTERVAL, '0, 3'd2, 1'b1, data, error, aborted);
    open_error = error;
    wait (core_reset_countdown < 0);
    lanes_clear();
    model.flush();
    model.reset_tables();
    if (!open_error) begin
      fail($sformatf("a read open when the core reset ended OKAY with %08h, expected an ERROR response", data));
    end

    // Accesses while the core is in reset get ERROR
    ahb_transfer(1'b0, A_ID, '0, 3'd2, 1'b1, data, error, aborted);
    if (!error) begin
      fail($sformatf("a read during the core reset ended OKAY with %08h", data));
    end
    ahb_transfer(1'b1, A_SCRUB_INTERVAL, 32'd5, 3'd2, 1'b1, data, error, aborted);
    if (!error) begin
      fail("a write during the core reset ended OKAY");
    end
    cycles(20);

    // The first access after the release still meets the reset
    @(negedge hclk);
    rst_n = 1'b1;
    release_cycle = cycle;
    ahb_transfer(1'b0, A_ID, '0, 3'd2, 1'b0, data, error, aborted);
    if (!error) begin
      fail($sformatf("the access in the first cycle after the core reset ended OKAY with %08h, expected ERROR", data));
    end
    note("accesses during and right after the core reset got ERROR");

    // Registers answer during the initialisation pass
    tries = 0;
    forever begin
      ahb_transfer(1'b0, A_ID, '0, 3'd2, 1'b1, data, error, aborted);
      if (!error) begin
        break;
      end
      tries++;
      if (cycle - release_cycle > 100) begin
        fail($sformatf("registers still refused %0d cycles after the core reset (the specification allows 16 core cycles)",
                       cycle - release_cycle));
      end
    end
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %08h during the initialisation pass", data));
    end
    note($sformatf("registers answer %0d cycles after the core reset", cycle - release_cycle));
    reg_read(A_STATUS, data);
    if (data[0] && cycle - release_cycle < INIT_CYCLES_MIN) begin
      fail($sformatf("STATUS init done after only %0d cycles", cycle - release_cycle));
    end
    reg_expect(A_SCRUB_INTERVAL, 32'd64, '1, "SCRUB_INTERVAL after the core reset");
    reg_write(A_SCRUB_INTERVAL, 32'd80);
    reg_expect(A_SCRUB_INTERVAL, 32'd80, '1, "write during the initialisation pass");
    reg_write(A_DIAG_ADDR, 32'((2 << 12) | (SPARE_CELL + 3)));
    reg_write(A_DIAG_CTRL, 32'd1);
    reg_read(A_DIAG_CTRL, data);
    if (!data[0]) begin
      fail("a diagnostic read started during the initialisation pass was not busy");
    end
    if (cycle - release_cycle >= INIT_CYCLES_MIN) begin
      fail("the bench reached the diagnostic start only after the initialisation pass");
    end
    diag_run(32'd0, data);
    if (cycle - release_cycle < INIT_CYCLES_MIN) begin
      fail($sformatf("a diagnostic read ended %0d cycles after the core reset, inside the initialisation pass", cycle - release_cycle));
    end
    if (data[2:1] != 2'd0 || data[15:8] != 8'd0) begin
      fail($sformatf("diagnostic read after the initialisation pass: DIAG_CTRL %08h", data));
    end
    reg_expect(A_DIAG_DATA_LO, 32'd0, '1, "diagnostic data after the initialisation pass");
    reg_expect(A_DIAG_DATA_HI, 32'd0, '1, "diagnostic data after the initialisation pass");
    note("register writes and a waiting diagnostic read during the initialisation pass");
    wait_init();
    cycles(4);
    if (rx_ready != 4'b1111) begin
      fail($sformatf("rx_ready %04b with idle lanes after the initialisation pass", rx_ready));
    end

    // Counters start from zero after the pass
    for (int a = 'h40; a < 'h90; a += 4) begin
      reg_expect(16'(a), 32'd0, '1, "counter after the core reset");
    end
    reg_expect(A_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after the core reset");
    for (int d = 0; d < 4; d++) begin
      set_vlan(ROUTE_ENTRY + d, 1'b1, ROUTE_VID_HI, d);
    end
    irq_settle(1'b0, "after the core reset");

    // Traffic after the core reset
    lanes_stats_clear();
    resets_traffic();
    cycles(1500);
    for (int d = 0; d < 4; d++) begin
      traffic_left[d] = 0;
    end
    wait_delivered(4000, "after the core reset");
    drops_expect(0, 0, 0, 0, 0, 0);
    for (int d = 0; d < 4; d++) begin
      counter_expect(A_RX_PACKETS + 16'(4 * d), rx_accepted[d], $sformatf("RX_PACKETS[%0d]", d));
    end
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Scan shift with random data on the test clock
  task automatic test_shift_power();
    logic [15:0] seen_in[$];
    logic [15:0] seen_out[$];
    realtime start_ns;
    int found_length;
    int compared;
    bit match;
    int total;
    longint release_cycle;
    int core_count;
    int test_count;
    bit ready_in_shift;
    bit stitched;
    watchdog_cycles = 60000;
    stitched = 1'b0;
    armed = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    cycles(4);
    armed = 1'b1;
    cycles(16);
    hresetn = 1'b1;
    rst_n = 1'b1;

    // Time the initialisation pass on the core clock
    release_cycle = cycle;
    while (rx_ready != 4'b1111) begin
      cycles(1);
      if (cycle - release_cycle > 4000) begin
        fail("receive lanes not ready within 4000 cycles of the core reset");
      end
    end
    core_count = int'(cycle - release_cycle);
    note($sformatf("receive lanes ready %0d core cycles after the reset", core_count));
    for (int t = 0; t < 20; t++) begin
      @(negedge test_clk);
      scan_in = 16'($urandom());
      #1.0;
      if (scan_out !== 16'd0) begin
        fail($sformatf("scan_out %04h outside scan mode", scan_out));
      end
    end

    // Hold the raw reset low in shift
    // The reset synchroniser is bypassed in scan mode, so rst_n acts at once
    // and the lanes must drop rx_ready and tx_valid while it is low.
    @(negedge test_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (8) @(negedge test_clk);
    rst_n = 1'b0;
    for (int t = 0; t < 12; t++) begin
      scan_in = 16'($urandom());
      #(test_half - 1.0);
      if (rx_ready !== 4'd0 || tx_valid !== 4'd0) begin
        fail($sformatf("rx_ready %04b, tx_valid %04b with rst_n low in scan mode", rx_ready, tx_valid));
      end
      @(negedge test_clk);
    end

    // Time the initialisation pass on the test clock in shift
    // Each group of registers is clocked once every four test-clock cycles,
    // so the pass takes four test-clock cycles for each core cycle. Only a
    // design without stitched chains keeps loading its registers in shift, so
    // the count is judged after the chains have been measured below.
    rst_n = 1'b1;
    test_count = 0;
    ready_in_shift = 1'b0;
    while (test_count <= 8 * core_count) begin
      scan_in = 16'($urandom());
      #(test_half - 1.0);
      if (rx_ready === 4'b1111) begin
        ready_in_shift = 1'b1;
        break;
      end
      test_count++;
      @(negedge test_clk);
    end
    @(negedge test_clk);

    // Shift random data for 8000 test clock cycles
    // That is 2000 shifts of each group, enough to pass a pattern through the longest chain.
    start_ns = $realtime;
    total = 8000;
    for (int t = 0; t < total; t++) begin
      scan_in = 16'($urandom());
      #(test_half - 1.0);
      seen_in.push_back(scan_in);
      seen_out.push_back(scan_out);
      @(negedge test_clk);
    end
    $display("FIGURE shift_start_ns %0d", longint'(start_ns));
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #1.0;
    if (scan_out !== 16'd0) begin
      fail($sformatf("scan_out %04h after leaving scan mode", scan_out));
    end

    // Each scan_out must repeat its scan_in after a fixed number of shifts of one group
    for (int i = 0; i < 16; i++) begin
      found_length = -1;
      for (int length = 0; length <= 1600 && found_length < 0; length++) begin
        for (int group = 0; group < 4 && found_length < 0; group++) begin
          match = 1'b1;
          compared = 0;
          for (int t = group + 4 * length + 40; t < total && match; t += 4) begin
            match = (seen_out[t][i] === seen_in[t - 4 * length][i]);
            compared++;
          end
          if (match && compared >= 150) begin
            found_length = length;
          end
        end
      end
      if (found_length < 0) begin
        fail($sformatf("scan_out[%0d] does not repeat scan_in[%0d] at any chain length up to 1600", i, i));
      end
      if (i == 0 || found_length != 0) begin
        note($sformatf("scan_out[%0d] repeats scan_in[%0d] after %0d shifts", i, i, found_length));
      end
      if (found_length > 0) begin
        stitched = 1'b1;
      end
    end
    note("every scan_out followed its scan_in in shift, and was 0 outside scan mode");

    // Judge the pass in shift where no chain is stitched
    // With chains, shift moves every chain register's data along its chain, so
    // the pass cannot run; tests/scan judges the group pulses of the netlist.
    if (stitched) begin
      note($sformatf("initialisation pass in shift not judged, since the chains are stitched (lanes ready: %0d, after %0d test-clock cycles)",
                     ready_in_shift, test_count));
    end else if (!ready_in_shift) begin
      fail($sformatf("receive lanes not ready within %0d test-clock cycles of the reset in shift", 8 * core_count));
    end else begin
      note($sformatf("receive lanes ready %0d test-clock cycles after the reset in shift, %0d core cycles in function", test_count,
                     core_count));
      if (test_count < 4 * INIT_CYCLES_MIN - 4 || test_count < 4 * core_count - core_count / 8 || test_count > 4 * core_count + core_count / 8) begin
        fail($sformatf("the pass took %0d test-clock cycles in shift, expected four per core cycle, %0d within %0d", test_count,
                       4 * core_count, core_count / 8));
      end
    end
  endtask

  // Write a pattern and read it back through a mask
  task automatic rw_check(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] restore, input string what);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, 32'hFFFF_FFFF, {what, " after writing ones"});
    reg_write(addr, 32'h0);
    reg_expect(addr, 32'h0, 32'hFFFF_FFFF, {what, " after writing zeros"});
    reg_write(addr, 32'hA5C3_5A3C);
    reg_expect(addr, 32'hA5C3_5A3C & mask, 32'hFFFF_FFFF, {what, " after writing a pattern"});
    reg_write(addr, restore);
  endtask

  // Reset values, access types, word-only access and unmapped addresses
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit aborted;
    int classes;
    int unmapped[$];
    logic [63:0] word;
    logic [7:0] meta;
    logic [7:0] check;
    bit sbe;
    bit dbe;
    bench_start(80000);
    irq_settle(1'b0, "after initialisation");
    classes = model.num_classes;

    // Reset values of the single registers
    reg_expect(A_ID, ID_VALUE, '1, "ID");
    reg_expect(A_CTRL, 32'h1, '1, "CTRL reset");
    reg_expect(A_STATUS, 32'((1020 << 16) | 1), '1, "STATUS after the initialisation pass (1024 cells less one held by each receive lane)");
    reg_expect(A_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS reset");
    reg_expect(A_IRQ_ENABLE, 32'hE, '1, "IRQ_ENABLE reset");
    reg_expect(A_SCRUB_INTERVAL, 32'd64, '1, "SCRUB_INTERVAL reset");
    reg_expect(A_CLS_DEFAULT, 32'h7, '1, "CLS_DEFAULT reset");
    reg_expect(A_INJ_CTRL, 32'h0, 32'hFF, "INJ_CTRL reset");
    reg_expect(A_DIAG_ADDR, 32'h0, '1, "DIAG_ADDR reset");
    reg_expect(A_DIAG_CTRL, 32'h0, 32'hFF07, "DIAG_CTRL reset");
    reg_expect(A_DIAG_DATA_LO, 32'h0, '1, "DIAG_DATA_LO reset");
    reg_expect(A_DIAG_DATA_HI, 32'h0, '1, "DIAG_DATA_HI reset");
    reg_expect(A_DIAG_META, 32'h0, '1, "DIAG_META reset");
    for (int a = 'h40; a < 'h90; a += 4) begin
      reg_expect(16'(a), 32'd0, '1, "counter after the initialisation pass");
    end
    reg_read(A_SCRUB_WORDS, data);
    if (data == 0) begin
      fail("SCRUB_WORDS did not count after the initialisation pass");
    end
    note("single registers and counters hold their reset values");

    // Reset values of the tables
    for (int i = 0; i < 64; i++) begin
      expected = (i >= ROUTE_ENTRY) ? {1'b1, 17'd0, 6'(ROUTE_VID_HI), 6'd0, 2'(i - ROUTE_ENTRY)} : 32'd0;
      reg_expect(A_VLAN + 16'(4 * i), expected, '1, $sformatf("VLAN[%0d]", i));
      reg_expect(A_DSCP + 16'(4 * i), 32'(7 - (i >> 3)), '1, $sformatf("DSCP_MAP[%0d] reset", i));
    end
    for (int p = 0; p < 8; p++) begin
      reg_expect(A_PCP + 16'(4 * p), 32'(7 - p), '1, $sformatf("PCP_MAP[%0d] reset", p));
    end
    for (int d = 0; d < 4; d++) begin
      for (int q = 0; q < 8; q++) begin
        reg_expect(A_CAPACITY + 16'(4 * (8 * d + q)), 32'd16384, '1, $sformatf("CAPACITY[%0d][%0d] reset", d, q));
        reg_expect(A_SHARE + 16'(4 * (8 * d + q)), q < classes ? 32'd256 : 32'd0, '1, $sformatf("SHARE[%0d][%0d] reset", d, q));
      end
    end
    for (int c = 0; c < 8; c++) begin
      reg_expect(A_QLIMIT + 16'(4 * c), c < classes ? 32'd1024 : 32'd0, '1, $sformatf("QLIMIT[%0d] reset", c));
      reg_expect(A_BUCKET + 16'(4 * c), c < classes ? 32'd2047 : 32'd0, '1, $sformatf("BUCKET[%0d] reset", c));
    end
    note("tables hold their reset values");

    // The scrubber stops with CTRL and its counter clears on a write
    reg_write(A_CTRL, 32'h0);
    cycles(300);
    reg_write(A_SCRUB_WORDS, 32'd0);
    reg_expect(A_SCRUB_WORDS, 32'd0, '1, "SCRUB_WORDS cleared with the scrubber off");
    reg_write(A_CTRL, 32'h1);
    cycles(300);
    reg_read(A_SCRUB_WORDS, data);
    if (data == 0) begin
      fail("SCRUB_WORDS did not count after the scrubber was enabled again");
    end

    // Scrub at its programmed rate and read every bank at idle after link writes
    queue_behind(1, "diagnostic read at idle after a link write");
    counters_clear();
    scrub_rate_check();
    diag_all_banks("diagnostic read at idle after link writes");

    // Read-write registers through their field masks
    rw_check(A_CTRL, 32'h1, 32'h1, "CTRL");
    rw_check(A_IRQ_ENABLE, 32'hF, 32'hE, "IRQ_ENABLE");
    rw_check(A_SCRUB_INTERVAL, 32'hFFFF, 32'd64, "SCRUB_INTERVAL");
    rw_check(A_CLS_DEFAULT, 32'h337, 32'h7, "CLS_DEFAULT");
    rw_check(A_DIAG_ADDR, 32'h73FF, 32'h0, "DIAG_ADDR");
    rw_check(A_DIAG_DATA_LO, 32'hFFFF_FFFF, 32'h0, "DIAG_DATA_LO");
    rw_check(A_DIAG_DATA_HI, 32'hFFFF_FFFF, 32'h0, "DIAG_DATA_HI");
    rw_check(A_DIAG_META, 32'hFF, 32'h0, "DIAG_META");
    for (int i = 0; i < 60; i++) begin
      reg_write(A_VLAN + 16'(4 * i), {i[0], 17'h1FFFF, 6'(i), 6'h3F, 2'(i)});
      reg_write(A_DSCP + 16'(4 * i), 32'hFFFF_FFF8 | 32'(i % 8));
    end
    for (int i = 0; i < 60; i++) begin
      reg_expect(A_VLAN + 16'(4 * i), {i[0], 17'd0, 6'(i), 6'd0, 2'(i)}, '1, $sformatf("VLAN[%0d] written", i));
      reg_expect(A_DSCP + 16'(4 * i), 32'(i % 8), '1, $sformatf("DSCP_MAP[%0d] written", i));
    end
    for (int p = 0; p < 8; p++) begin
      reg_write(A_PCP + 16'(4 * p), 32'hFFFF_FFF8 | 32'(p));
      reg_expect(A_PCP + 16'(4 * p), 32'(p), '1, $sformatf("PCP_MAP[%0d] written", p));
    end
    for (int d = 0; d < 4; d++) begin
      for (int q = 0; q < 8; q++) begin
        reg_write(A_CAPACITY + 16'(4 * (8 * d + q)), 32'hFFFF_0000 | 32'(1000 * d + 37 * q + 1));
        reg_write(A_SHARE + 16'(4 * (8 * d + q)), 32'hFFFF_FE00 | 32'(16 * d + 3 * q + 1));
      end
    end
    for (int d = 0; d < 4; d++) begin
      for (int q = 0; q < 8; q++) begin
        reg_expect(A_CAPACITY + 16'(4 * (8 * d + q)), 32'(1000 * d + 37 * q + 1), '1, $sformatf("CAPACITY[%0d][%0d] written", d, q));
        reg_expect(A_SHARE + 16'(4 * (8 * d + q)), q < classes ? 32'(16 * d + 3 * q + 1) : 32'd0, '1,
                   $sformatf("SHARE[%0d][%0d] written", d, q));
      end
    end
    for (int c = 0; c < 8; c++) begin
      reg_write(A_QLIMIT + 16'(4 * c), 32'hFFFF_F800 | 32'(100 + c));
      reg_write(A_BUCKET + 16'(4 * c), 32'hFFFF_F800 | 32'(200 + c));
      reg_expect(A_QLIMIT + 16'(4 * c), c < classes ? 32'(100 + c) : 32'd0, '1, $sformatf("QLIMIT[%0d] written", c));
      reg_expect(A_BUCKET + 16'(4 * c), c < classes ? 32'(200 + c) : 32'd0, '1, $sformatf("BUCKET[%0d] written", c));
      reg_write(A_QLIMIT + 16'(4 * c), 32'd1024);
      reg_write(A_BUCKET + 16'(4 * c), 32'd2047);
    end
    for (int d = 0; d < 4; d++) begin
      for (int q = 0; q < 8; q++) begin
        reg_write(A_CAPACITY + 16'(4 * (8 * d + q)), 32'd16384);
        reg_write(A_SHARE + 16'(4 * (8 * d + q)), 32'd256);
      end
    end
    for (int p = 0; p < 8; p++) begin
      reg_write(A_PCP + 16'(4 * p), 32'(7 - p));
    end
    note("read-write registers and tables keep their fields and drop the other bits");

    // Read-only registers ignore writes
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, '1, "ID after a write");
    reg_write(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'((1020 << 16) | 1), '1, "STATUS after a write");

    // Arm a bank until its next write, then clear the status by writing one
    reg_write(A_INJ_CTRL, {1'b0, 7'd0, 1'b0, 7'd3, 6'd0, 1'b0, 1'b0, 8'h80});
    reg_expect(A_INJ_CTRL, 32'h80, 32'hFF, "INJ_CTRL while armed");
    diag_write(7, SPARE_CELL + 4, 64'h1111_2222_3333_4444, 8'h77);
    reg_expect(A_INJ_CTRL, 32'h0, 32'hFF, "INJ_CTRL after the write took the injection");
    diag_read(7, SPARE_CELL + 4, word, meta, check, sbe, dbe);
    if (word !== 64'h1111_2222_3333_4444 || meta !== 8'h77 || !sbe || dbe || check !== hsiao_check(word, meta)) begin
      fail($sformatf("injected word reads %016h meta %02h check %02h sbe %0b dbe %0b", word, meta, check, sbe, dbe));
    end
    diag_write(7, SPARE_CELL + 4, 64'd0, 8'd0);
    reg_write(A_IRQ_STATUS, 32'h0);
    reg_expect(A_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS after writing zero");
    reg_write(A_IRQ_STATUS, 32'h1);
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after writing one");

    // Counters clear on a write
    reg_read(A_ECC_SBE, data);
    if (data != 32'd1) begin
      fail($sformatf("ECC_SBE is %0d after one corrected diagnostic read", data));
    end
    reg_write(A_ECC_SBE, 32'h1234);
    reg_expect(A_ECC_SBE, 32'd0, '1, "ECC_SBE after a write");
    send(0, build_packet(0, 64, route_header(1, 7)));
    wait_delivered(2000, "packet counters");
    reg_expect(A_RX_PACKETS, 32'd1, '1, "RX_PACKETS[0] after one packet");
    reg_expect(A_TX_PACKETS + 16'd4, 32'd1, '1, "TX_PACKETS[1] after one packet");
    reg_write(A_RX_PACKETS, 32'd7);
    reg_write(A_TX_PACKETS + 16'd4, 32'd7);
    reg_expect(A_RX_PACKETS, 32'd0, '1, "RX_PACKETS[0] after a write");
    reg_expect(A_TX_PACKETS + 16'd4, 32'd0, '1, "TX_PACKETS[1] after a write");
    note("read-only, write-one-to-clear and counter registers behave");

    // Accesses other than words get ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_transfer(1'b0, A_ID, '0, 3'(size), 1'b1, data, error, aborted);
      if (!error) begin
        fail($sformatf("a read with hsize %0d ended OKAY", size));
      end
      ahb_transfer(1'b1, A_SCRUB_INTERVAL, 32'd9, 3'(size), 1'b1, data, error, aborted);
      if (!error) begin
        fail($sformatf("a write with hsize %0d ended OKAY", size));
      end
    end
    reg_expect(A_SCRUB_INTERVAL, 32'd64, '1, "SCRUB_INTERVAL after refused writes");
    note("byte, halfword and wider accesses got ERROR");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{'h034, 'h038, 'h03C, 'h094, 'h0FC, 'h320, 'h3FC, 'h540, 'h5FC, 'h600, 'h1000, 'h8000, 'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(16'(unmapped[i]), 32'hFFFF_FFFF);
      reg_expect(16'(unmapped[i]), 32'd0, '1, $sformatf("unmapped address %04h", unmapped[i]));
    end
    reg_expect(A_ID, ID_VALUE, '1, "ID after unmapped writes");
    reg_expect(A_CTRL, 32'h1, '1, "CTRL after unmapped writes");
    reg_expect(A_SCRUB_INTERVAL, 32'd64, '1, "SCRUB_INTERVAL after unmapped writes");
    reg_expect(A_CLS_DEFAULT, 32'h7, '1, "CLS_DEFAULT after unmapped writes");
    note("unmapped addresses read 0 and ignore writes");
  endtask

  // Strict priority while higher classes are backlogged
  task automatic test_strict();
    bench_start(60000);
    irq_settle(1'b0, "after initialisation");
    shapers_open();
    for (int d = 0; d < 4; d++) begin
      set_vlan(d, 1'b1, 0, d);
    end
    for (int p = 0; p < 8; p++) begin
      set_pcp(p, p);
    end
    if (case_on("backlog")) begin
      strict_backlog(0, "backlog of every class");
      note("backlog of every class released in class order after the packets the lane took while stalled");
    end
    if (case_on("load")) begin
      strict_load(1, 6000, "class 0 beside class 1 at line rate");
      note("class 0 sent everything it was offered while class 1 was refused at its queue limit");
    end
    drops_expect(0, 0, 0, 0, 0, 0);
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask

  // Shaper credits through the initialisation pass and trains of modulation strobes
  task automatic test_shapers();
    int top;
    for (int d = 0; d < 4; d++) begin
      mod_profile[d] = 3'd7;
    end
    bench_start(90000);
    irq_settle(1'b0, "after initialisation");
    if (case_on("init_rate")) begin
      init_credit(1'b0, "CAPACITY of the held profile written 0 during the pass");
    end
    if (case_on("init_strobe")) begin
      init_credit(1'b1, "strobe to a slow profile during the pass");
    end
    if (case_on("rates")) begin
      class_rates("every class shaped on every direction");
    end

    // Backlog the top class on direction 2 with every profile but 2 open
    top = model.num_classes - 1;
    for (int q = 0; q < 8; q++) begin
      reg_write(A_CAPACITY + 16'(4 * (8 * 2 + q)), q == 2 ? 32'd0 : 32'd65535);
    end
    reg_write(A_BUCKET + 16'(4 * top), 32'd64);
    strobe(2, 5);
    traffic_len_min[2] = 64;
    traffic_len_max[2] = 64;
    traffic_dirs[2].delete();
    traffic_dirs[2].push_back(2);
    traffic_pcps[2] = '{pcp_for_class(top)};
    rx_rate[2] = 1000;
    traffic_left[2] = 100000;
    cycles(300);
    for (int spacing = 2; spacing < model.num_classes; spacing++) begin
      if (case_on("train") || case_on($sformatf("train%0d", spacing))) begin
        strobe_train(2, spacing, 3000, $sformatf("strobes every %0d cycles", spacing));
      end
    end
    if (case_on("write")) begin
      strobe_write(2, "strobes and a CAPACITY write close together");
    end

    // Drain at an open profile
    traffic_left[2] = 0;
    strobe(2, 5);
    wait_delivered(8000, "drain after the strobes");
    drops_expect(0, 0, 0, 0, 0, 0);
    note($sformatf("%0d packets delivered and checked", model.delivered));
  endtask
