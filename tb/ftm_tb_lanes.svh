// Receive drivers, transmit monitors and the scoreboard

  // Words for a receive lane: a packet, part of one, or words outside packets
  class rx_item;
    bit [31:0] words[$];
    bit has_sop;
    bit has_eop;
    bit [1:0] bytes;
    bit error[$];
    bit fragment_break[$];
    bit seq_skip[$];
    ftm_packet packet;

    function new();
      has_sop = 1'b1;
      has_eop = 1'b1;
      bytes = 2'd0;
      packet = null;
    endfunction

    // Give every word its flags
    function void fill_flags();
      while (error.size() < words.size()) begin
        error.push_back(1'b0);
        fragment_break.push_back(1'b0);
        seq_skip.push_back(1'b0);
      end
    endfunction
  endclass

  // Receive lane state
  rx_item rx_items[4][$];
  int rx_index[4];
  bit rx_presented[4];
  bit rx_taken[4];
  int rx_fragment_left[4];
  logic [3:0] rx_seq_next[4];
  int rx_fragment_max[4];
  int rx_rate[4];
  int rx_credit[4];
  int rx_accepted[4];

  // Packet generators
  int traffic_left[4];
  int traffic_len_min[4];
  int traffic_len_max[4];
  int traffic_lens[4][$];
  int traffic_dirs[4][$];
  int traffic_pcps[4][$];
  int traffic_vids[4][$];
  bit traffic_optional[4];
  int unsigned next_id = 1;

  // Transmit lane state
  int tx_mode[4];
  int tx_random_permille[4];
  bit tx_in_packet[4];
  bit [31:0] tx_words[4][$];
  longint tx_sop_cycle[4];
  bit tx_hold[4];
  logic [31:0] tx_hold_data[4];
  logic [4:0] tx_hold_flags[4];
  longint sop_log_time[4][$];
  int sop_log_cls[4][$];
  bit [31:0] sop_log_id[4][$];
  int tx_delivered[4];

  // Packets and bytes per direction and class, taken in and sent
  int offered_packets[4][8];
  longint offered_bytes[4][8];
  int sent_packets[4][8];
  longint sent_bytes[4][8];

  // Core reset tracking
  int reset_samples = 0;
  longint since_release = 0;

  // Throughput window
  longint window_start = -1;
  longint window_end = -1;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;
  int window_rx[4];
  int window_tx[4];

  // Set every lane to idle
  function void lanes_clear();
    for (int d = 0; d < 4; d++) begin
      rx_items[d].delete();
      rx_index[d] = 0;
      rx_presented[d] = 1'b0;
      rx_taken[d] = 1'b0;
      rx_fragment_left[d] = 0;
      rx_seq_next[d] = 4'($urandom_range(15));
      rx_fragment_max[d] = 24;
      rx_rate[d] = 1000;
      rx_credit[d] = 0;
      traffic_left[d] = 0;
      traffic_lens[d].delete();
      traffic_dirs[d].delete();
      traffic_pcps[d].delete();
      traffic_vids[d].delete();
      traffic_len_min[d] = 64;
      traffic_len_max[d] = 64;
      traffic_optional[d] = 1'b0;
      tx_in_packet[d] = 1'b0;
      tx_words[d].delete();
      tx_hold[d] = 1'b0;
      rx_valid[d] = 1'b0;
      rx_sop[d] = 1'b0;
      rx_eop[d] = 1'b0;
      rx_first[d] = 1'b0;
      rx_last[d] = 1'b0;
      rx_error[d] = 1'b0;
    end
  endfunction

  // Zero the statistics
  function void lanes_stats_clear();
    for (int d = 0; d < 4; d++) begin
      rx_accepted[d] = 0;
      tx_delivered[d] = 0;
      sop_log_time[d].delete();
      sop_log_cls[d].delete();
      sop_log_id[d].delete();
      for (int c = 0; c < 8; c++) begin
        offered_packets[d][c] = 0;
        offered_bytes[d][c] = 0;
        sent_packets[d][c] = 0;
        sent_bytes[d][c] = 0;
      end
      window_rx[d] = 0;
      window_tx[d] = 0;
      tx_mode[d] = TX_HIGH;
      tx_random_permille[d] = 500;
    end
  endfunction

  initial begin
    lanes_clear();
    lanes_stats_clear();
  end

  // Header of a tagged frame that a route entry sends to a direction
  function bit [31:0] route_header(int dir, int pcp);
    return {16'h8100, 3'(pcp), 1'b0, 6'(ROUTE_VID_HI), 6'(ROUTE_ENTRY + dir)};
  endfunction

  function bit [31:0] tagged_header(int pcp, int vid);
    return {16'h8100, 3'(pcp), 1'b0, 12'(vid)};
  endfunction

  function bit [31:0] ipv4_header(int tos);
    return {16'h0800, 8'h45, 8'(tos)};
  endfunction

  // Build a packet with a unique id in word 0 and the header in word 3
  function ftm_packet build_packet(int lane, int len, bit [31:0] header);
    ftm_packet p;
    int count;
    bit [31:0] word;
    p = new();
    p.id = next_id;
    next_id++;
    p.lane = lane;
    p.len = len;
    p.optional = 1'b0;
    p.prefetched = 1'b0;
    p.expect_error = 1'b0;
    p.expect_words = 0;
    p.eop_time = 0;
    count = (len + 3) / 4;
    for (int i = 0; i < count; i++) begin
      case (i)
        0: word = {4'hA, 2'(lane), 2'd0, 24'(p.id)};
        3: word = header;
        default: word = $urandom();
      endcase
      p.words.push_back(word);
    end
    if (len % 4 != 0) begin
      p.words[count - 1] = p.words[count - 1] & ~(32'hFFFF_FFFF >> (8 * (len % 4)));
    end
    model.classify(header, p.dir, p.cls);
    return p;
  endfunction

  // Wrap a packet as receive words
  function rx_item packet_item(ftm_packet p);
    rx_item item;
    item = new();
    item.words = p.words;
    item.bytes = p.last_bytes();
    item.packet = p;
    item.fill_flags();
    return item;
  endfunction

  // Queue a whole packet on a lane
  function void send(int lane, ftm_packet p);
    rx_items[lane].push_back(packet_item(p));
  endfunction

  // Make the next generated packet of a lane
  function void traffic_packet(int d);
    int len;
    int dir;
    int pcp;
    bit [31:0] header;
    ftm_packet p;
    if (traffic_lens[d].size() > 0) begin
      len = traffic_lens[d].pop_front();
    end else begin
      len = $urandom_range(traffic_len_max[d], traffic_len_min[d]);
    end
    dir = traffic_dirs[d][$urandom_range(traffic_dirs[d].size() - 1)];
    pcp = traffic_pcps[d][$urandom_range(traffic_pcps[d].size() - 1)];
    if (traffic_vids[d].size() > 0) begin
      header = tagged_header(pcp, traffic_vids[d][$urandom_range(traffic_vids[d].size() - 1)]);
    end else begin
      header = route_header(dir, pcp);
    end
    p = build_packet(d, len, header);
    p.optional = traffic_optional[d];
    send(d, p);
  endfunction

  // Tell whether the word after the presented one starts a fragment
  function bit next_breaks(int d);
    rx_item item;
    item = rx_items[d][0];
    if (rx_index[d] + 1 < item.words.size()) begin
      return item.fragment_break[rx_index[d] + 1];
    end
    if (rx_items[d].size() > 1) begin
      return rx_items[d][1].fragment_break[0];
    end
    return 1'b1;
  endfunction

  // Advance one receive lane, just after the falling edge
  function void drive_rx(int d);
    rx_item item;
    bit first;
    bit last;
    int index;

    // Retire the word taken at the last rising edge
    if (rx_presented[d] && rx_taken[d]) begin
      item = rx_items[d][0];
      if (rx_index[d] == item.words.size() - 1 && item.has_eop && item.packet != null) begin
        item.packet.eop_time = cycle;
        model.push(item.packet);
        rx_accepted[d]++;
        offered_packets[item.packet.dir][item.packet.cls]++;
        offered_bytes[item.packet.dir][item.packet.cls] += item.packet.len;
      end
      rx_index[d]++;
      rx_fragment_left[d]--;
      if (rx_index[d] >= item.words.size()) begin
        void'(rx_items[d].pop_front());
        rx_index[d] = 0;
      end
      rx_presented[d] = 1'b0;
    end
    rx_taken[d] = 1'b0;

    // Keep the generator ahead of the lane
    if (traffic_left[d] > 0 && rx_items[d].size() < 2) begin
      traffic_packet(d);
      traffic_left[d]--;
    end

    // Pace the offered words
    rx_credit[d] += rx_rate[d];
    if (rx_credit[d] > 2000) begin
      rx_credit[d] = 2000;
    end

    // Present the next word with its fragment sideband
    if (!rx_presented[d] && rx_items[d].size() > 0 && rx_credit[d] >= 1000 && rst_n) begin
      rx_credit[d] -= 1000;
      item = rx_items[d][0];
      index = rx_index[d];
      first = (rx_fragment_left[d] <= 0) || item.fragment_break[index];
      if (first) begin
        rx_seq[d] = rx_seq_next[d] + (item.seq_skip[index] ? 4'd1 : 4'd0);
        rx_seq_next[d] = rx_seq[d] + 4'd1;
        rx_fragment_left[d] = 1 + $urandom_range(rx_fragment_max[d] - 1);
      end
      last = (rx_fragment_left[d] == 1) || next_breaks(d);
      if (last) begin
        rx_fragment_left[d] = 1;
      end
      rx_data[d] = item.words[index];
      rx_sop[d] = item.has_sop && index == 0;
      rx_eop[d] = item.has_eop && index == item.words.size() - 1;
      rx_bytes[d] = rx_eop[d] ? item.bytes : 2'd0;
      rx_error[d] = item.error[index];
      rx_first[d] = first;
      rx_last[d] = last;
      rx_presented[d] = 1'b1;
    end
    rx_valid[d] = rx_presented[d];
  endfunction

  // Drive transmit ready
  function void drive_tx_ready(int d);
    case (tx_mode[d])
      TX_LOW: tx_ready[d] = 1'b0;
      TX_HIGH: tx_ready[d] = 1'b1;
      default: tx_ready[d] = ($urandom_range(999) < tx_random_permille[d]);
    endcase
  endfunction

  always @(negedge clk) begin
    if (!scan_mode) begin
      for (int d = 0; d < 4; d++) begin
        drive_rx(d);
        drive_tx_ready(d);
      end
    end
  end

  // Take one transmit word
  function void tx_take(int d);
    string fault;
    ftm_packet got;
    if (!tx_in_packet[d]) begin
      if (!tx_sop[d]) begin
        fail($sformatf("tx %0d sent word %08h without tx_sop outside a packet", d, tx_data[d]));
      end
      tx_in_packet[d] = 1'b1;
      tx_words[d].delete();
      tx_sop_cycle[d] = cycle;
    end else if (tx_sop[d]) begin
      fail($sformatf("tx %0d raised tx_sop inside packet %08h", d, tx_words[d][0]));
    end
    tx_words[d].push_back(tx_data[d]);
    if (tx_eop[d]) begin
      fault = model.receive(d, tx_words[d], tx_bytes[d], tx_error[d], got);
      if (fault != "") begin
        fail(fault);
      end
      sop_log_time[d].push_back(tx_sop_cycle[d]);
      sop_log_cls[d].push_back(got.cls);
      sop_log_id[d].push_back(got.words[0]);
      sent_packets[d][got.cls]++;
      sent_bytes[d][got.cls] += got.len;
      tx_delivered[d]++;
      tx_in_packet[d] = 1'b0;
    end else if (tx_words[d].size() > 520) begin
      fail($sformatf("tx %0d packet %08h runs past 520 words without tx_eop", d, tx_words[d][0]));
    end
  endfunction

  // Sample every lane port just before the rising edge
  function void core_sample();
    bit in_window;
    if (!rst_n) begin
      reset_samples++;
      since_release = 0;
    end else begin
      reset_samples = 0;
      since_release++;
    end
    if (!armed || scan_mode) begin
      return;
    end

    // No port may move while the core is in reset or initialising
    if (!rst_n && reset_samples >= 2) begin
      if (rx_ready != 4'd0) begin
        fail($sformatf("rx_ready %04b during the core reset", rx_ready));
      end
      if (tx_valid != 4'd0) begin
        fail($sformatf("tx_valid %04b during the core reset", tx_valid));
      end
    end
    if (rst_n && since_release < INIT_CYCLES_MIN && rx_ready != 4'd0) begin
      fail($sformatf("rx_ready %04b only %0d cycles after the core reset, before the initialisation pass can end", rx_ready,
                     since_release));
    end
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        tx_in_packet[d] = 1'b0;
        tx_hold[d] = 1'b0;
        rx_taken[d] = 1'b0;
      end
      return;
    end

    in_window = (cycle >= window_start) && (cycle < window_end);
    if (cycle == window_start) begin
      window_start_ns = $realtime;
    end
    if (cycle == window_end) begin
      window_end_ns = $realtime;
    end
    for (int d = 0; d < 4; d++) begin
      rx_taken[d] = rx_valid[d] && rx_ready[d];
      if (in_window && rx_taken[d]) begin
        window_rx[d]++;
      end

      // A word offered on tx must stay until it is taken
      if (tx_hold[d] && (!tx_valid[d] || tx_data[d] !== tx_hold_data[d] ||
                         {tx_sop[d], tx_eop[d], tx_bytes[d], tx_error[d]} !== tx_hold_flags[d])) begin
        fail($sformatf("tx %0d withdrew or changed word %08h before tx_ready", d, tx_hold_data[d]));
      end
      tx_hold[d] = tx_valid[d] && !tx_ready[d];
      tx_hold_data[d] = tx_data[d];
      tx_hold_flags[d] = {tx_sop[d], tx_eop[d], tx_bytes[d], tx_error[d]};
      if (tx_valid[d] && tx_ready[d]) begin
        if (in_window) begin
          window_tx[d]++;
        end
        tx_take(d);
      end
    end
  endfunction

  always @(negedge clk) begin
    #(clk_half - 1.0);
    core_sample();
  end

  // Set every transmit lane to one ready mode
  function void tx_all(int mode);
    for (int d = 0; d < 4; d++) begin
      tx_mode[d] = mode;
    end
  endfunction

  // Tell whether the receive lanes have sent everything
  function bit rx_idle();
    for (int d = 0; d < 4; d++) begin
      if (rx_items[d].size() > 0 || traffic_left[d] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until the receive lanes have sent everything
  task automatic wait_rx_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (!rx_idle()) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: receive lanes still hold words after %0d cycles (rx_ready %04b)", what, limit, rx_ready));
      end
    end
  endtask

  // Wait until every expected packet has been delivered
  task automatic wait_delivered(input int limit, input string what);
    longint start;
    bit busy;
    start = cycle;
    forever begin
      busy = !rx_idle() || model.pending(1'b0) > 0;
      for (int d = 0; d < 4; d++) begin
        busy = busy || tx_in_packet[d];
      end
      if (!busy) begin
        break;
      end
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d packets not delivered within %0d cycles, first %s", what, model.pending(1'b0), limit,
                       model.first_pending()));
      end
    end
  endtask

  // Wait until no transmit lane has sent a word for a number of cycles
  task automatic wait_tx_quiet(input int quiet, input int limit, input string what);
    longint start;
    int still;
    start = cycle;
    still = 0;
    while (still < quiet) begin
      cycles(1);
      still = (tx_valid != 4'd0) ? 0 : still + 1;
      if (cycle - start > limit) begin
        fail($sformatf("%s: transmit lanes still busy after %0d cycles", what, limit));
      end
    end
  endtask

  // Wait a while and expect that no packet appears
  task automatic expect_quiet(input int count, input string what);
    repeat (count) begin
      cycles(1);
      for (int d = 0; d < 4; d++) begin
        if (tx_in_packet[d]) begin
          fail($sformatf("%s: tx %0d started packet %08h, which was not expected", what, d, tx_words[d][0]));
        end
      end
    end
  endtask
