// Receive rate and enqueue delay figures

`timescale 1ns / 1ps

module rates_tb;

  localparam real CLK_HALF = 5.0;
  localparam real HCLK_HALF = 10.0;

  // VLAN entries 60 to 63 send to directions 0 to 3
  localparam int ROUTE_ENTRY = 60;
  localparam int ROUTE_VID_HI = 62;
  localparam logic [15:0] A_VLAN = 16'h100;

  // Highest priority class
  localparam int PCP = 7;

  // Cells that a burst into one queue may leave in the buffer
  localparam int BURST_CELLS = 768;
  localparam int BURST_PACKETS = 100;

  // Delay groups
  localparam int ONE_LANE = 0;
  localparam int FOUR_OWN = 1;
  localparam int TWO_SHARED = 2;
  localparam int FOUR_SHARED = 3;
  localparam int EVERY = 4;
  localparam int RUN = 5;
  localparam int GROUPS = 6;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  // Lane ports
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
  wire [3:0] tx_valid;
  logic [3:0] tx_ready = 4'b1111;
  wire [3:0][31:0] tx_data;
  wire [3:0] tx_sop;
  wire [3:0] tx_eop;
  wire [3:0][1:0] tx_bytes;
  wire [3:0] tx_error;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire [15:0] scan_out;

  freesia_tm dut (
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
    .mod0_profile(3'd0),
    .mod0_change(1'b0),
    .mod1_profile(3'd0),
    .mod1_change(1'b0),
    .mod2_profile(3'd0),
    .mod2_change(1'b0),
    .mod3_profile(3'd0),
    .mod3_change(1'b0),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .test_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(HCLK_HALF);
      hclk = ~hclk;
    end
  end

  // Stop with a reason
  function automatic void stop(input string message);
    $display("RATES FAIL: %s (cycle %0d)", message, cycle);
    $fatal(1, "rates run stopped");
  endfunction

  // Fixed-seed generator for lengths and fragment sizes
  int unsigned random_state[4];

  function automatic int unsigned random_next(int d);
    int unsigned x;
    x = random_state[d];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[d] = x;
    return x;
  endfunction

  function automatic int random_range(int d, int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_next(d) % span);
  endfunction

  // Lane driver state
  bit lane_on[4];
  int lane_dir[4];
  int lane_len[4];
  bit lane_burst[4];
  int burst_left[4];
  bit have_packet[4];
  int packet_len[4];
  int packet_words[4];
  int word_index[4];
  int packet_id[4];
  bit presented[4];
  bit taken[4];
  int fragment_left[4];
  logic [3:0] seq_next[4];
  longint sent_packets[4];
  longint sent_words[4];

  // Transmit counts
  longint tx_packets[4];
  longint tx_words[4];
  longint drops = 0;

  // Rate windows: 0 idle, 1 waiting for an eop to start, 2 counting
  int window_state[4];
  longint window_open_at[4];
  longint window_close_at[4];
  longint window_start[4];
  longint window_words[4];
  longint window_cycles[4];
  bit window_done[4];

  // Enqueue delays
  longint table_full_cycles = 0;
  longint eop_cycle[4][$];
  longint eop_full[4][$];
  bit offer_pending[4];
  longint offer_cycle[4];
  bit enq_valid_before[4];
  int delay_group = ONE_LANE;
  int offer_min[GROUPS];
  int offer_max[GROUPS];
  int accept_min[GROUPS];
  int accept_max[GROUPS];
  int enq_count[GROUPS];
  int full_count[GROUPS];
  int full_offer_max[GROUPS];
  int full_accept_max[GROUPS];

  // Empty a delay group
  function automatic void group_clear(int g);
    offer_min[g] = 1 << 30;
    offer_max[g] = -1;
    accept_min[g] = 1 << 30;
    accept_max[g] = -1;
    enq_count[g] = 0;
    full_count[g] = 0;
    full_offer_max[g] = -1;
    full_accept_max[g] = -1;
  endfunction

  initial begin
    for (int d = 0; d < 4; d++) begin
      random_state[d] = 32'h1234_5678 + 32'(d) * 32'h9E37_79B9;
      lane_on[d] = 1'b0;
      have_packet[d] = 1'b0;
      presented[d] = 1'b0;
      taken[d] = 1'b0;
      fragment_left[d] = 0;
      seq_next[d] = 4'(d * 3);
      packet_id[d] = 0;
      sent_packets[d] = 0;
      sent_words[d] = 0;
      tx_packets[d] = 0;
      tx_words[d] = 0;
      window_state[d] = 0;
      window_done[d] = 1'b0;
      offer_pending[d] = 1'b0;
      enq_valid_before[d] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_clear(g);
    end
  end

  // Tagged header that a route entry sends to a direction
  function automatic logic [31:0] route_header(int dir);
    return {16'h8100, 3'(PCP), 1'b0, 6'(ROUTE_VID_HI), 6'(ROUTE_ENTRY + dir)};
  endfunction

  // Advance one lane just after the falling edge
  function automatic void drive(int d);
    bit first;

    // Retire the word taken at the last rising edge
    if (presented[d] && taken[d]) begin
      word_index[d]++;
      fragment_left[d]--;
      if (word_index[d] == packet_words[d]) begin
        have_packet[d] = 1'b0;
        sent_packets[d]++;
        sent_words[d] += packet_words[d];
        if (lane_burst[d]) begin
          burst_left[d]--;
        end
      end
      presented[d] = 1'b0;
    end
    taken[d] = 1'b0;

    // Start the next packet
    if (!have_packet[d] && lane_on[d] && (!lane_burst[d] || burst_left[d] > 0)) begin
      have_packet[d] = 1'b1;
      packet_len[d] = (lane_len[d] == 0) ? random_range(d, 64, 260) : lane_len[d];
      packet_words[d] = (packet_len[d] + 3) / 4;
      word_index[d] = 0;
      packet_id[d]++;
    end

    // Present the word with its fragment sideband
    if (have_packet[d] && !presented[d]) begin
      first = fragment_left[d] <= 0;
      if (first) begin
        fragment_left[d] = random_range(d, 1, 24);
        rx_seq[d] = seq_next[d];
        seq_next[d] = seq_next[d] + 4'd1;
      end
      rx_first[d] = first;
      rx_last[d] = fragment_left[d] == 1;
      case (word_index[d])
        0: rx_data[d] = {4'hA, 2'(d), 2'd0, 24'(packet_id[d])};
        3: rx_data[d] = route_header(lane_dir[d]);
        default: rx_data[d] = {8'(d), 8'(packet_id[d]), 16'(word_index[d])};
      endcase
      rx_sop[d] = word_index[d] == 0;
      rx_eop[d] = word_index[d] == packet_words[d] - 1;
      rx_bytes[d] = rx_eop[d] ? 2'(packet_len[d] % 4) : 2'd0;
      presented[d] = 1'b1;
    end
    rx_valid[d] = presented[d];
  endfunction

  always @(negedge clk) begin
    for (int d = 0; d < 4; d++) begin
      drive(d);
    end
  end

  // Follow one lane's rate window
  function automatic void window_step(int d, bit eop);
    case (window_state[d])
      1: begin
        if (eop && cycle >= window_open_at[d]) begin
          window_state[d] = 2;
          window_start[d] = cycle;
          window_words[d] = 0;
        end
      end
      2: begin
        window_words[d]++;
        if (eop && cycle >= window_close_at[d]) begin
          window_state[d] = 0;
          window_cycles[d] = cycle - window_start[d];
          window_done[d] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Add one enqueue to a group
  function automatic void delay_record(int g, int offer, int accept, bit full);
    enq_count[g]++;
    if (full) begin
      full_count[g]++;
      full_offer_max[g] = (offer > full_offer_max[g]) ? offer : full_offer_max[g];
      full_accept_max[g] = (accept > full_accept_max[g]) ? accept : full_accept_max[g];
    end else begin
      offer_min[g] = (offer < offer_min[g]) ? offer : offer_min[g];
      offer_max[g] = (offer > offer_max[g]) ? offer : offer_max[g];
      accept_min[g] = (accept < accept_min[g]) ? accept : accept_min[g];
      accept_max[g] = (accept > accept_max[g]) ? accept : accept_max[g];
    end
  endfunction

  // Record the delays of one enqueue
  function automatic void enqueue_step(int d, bit enq_valid, bit enq_ready);
    int offer;
    int accept;
    bit full;
    if (enq_valid && !enq_valid_before[d]) begin
      if (eop_cycle[d].size() == 0) begin
        stop($sformatf("lane %0d offered an enqueue with no eop taken", d));
      end
      offer_cycle[d] = cycle;
      offer_pending[d] = 1'b1;
    end
    if (enq_valid && enq_ready) begin
      offer = int'(offer_cycle[d] - eop_cycle[d][0]);
      accept = int'(cycle - offer_cycle[d]);
      full = table_full_cycles != eop_full[d][0];
      void'(eop_cycle[d].pop_front());
      void'(eop_full[d].pop_front());
      offer_pending[d] = 1'b0;
      delay_record(delay_group, offer, accept, full);
      delay_record(EVERY, offer, accept, full);
      delay_record(RUN, offer, accept, full);
    end
    enq_valid_before[d] = enq_valid;
  endfunction

  // Sample the ports and the probes just before the rising edge
  always @(negedge clk) begin
    #(CLK_HALF - 1.0);
    if (rst_n) begin
      cycle++;
      if (dut.u_queue_mgr.table_full) begin
        table_full_cycles++;
      end
      drops += longint'($countones({dut.ev_drop_full, dut.ev_drop_limit, dut.ev_drop_seq, dut.ev_drop_error,
                                    dut.ev_drop_sop, dut.ev_drop_length}));
      for (int d = 0; d < 4; d++) begin
        taken[d] = rx_valid[d] && rx_ready[d];
        if (taken[d]) begin
          window_step(d, rx_eop[d]);
          if (rx_eop[d]) begin
            eop_cycle[d].push_back(cycle);
            eop_full[d].push_back(table_full_cycles);
          end
        end
        enqueue_step(d, dut.enq_valid[d], dut.enq_ready[d]);
        if (tx_valid[d] && tx_ready[d]) begin
          tx_words[d]++;
          if (tx_eop[d]) begin
            tx_packets[d]++;
          end
        end
      end
    end
  end

  // Wait a number of core cycles
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Write one register over AHB-Lite
  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    waits = 0;
    forever begin
      #(HCLK_HALF - 1.0);
      if (hreadyout) begin
        break;
      end
      waits++;
      if (waits > 1000) begin
        stop("AHB address phase not taken");
      end
      @(negedge hclk);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    forever begin
      #(HCLK_HALF - 1.0);
      if (hreadyout) begin
        break;
      end
      waits++;
      if (waits > 1000) begin
        stop("AHB data phase not done");
      end
      @(negedge hclk);
    end
    if (hresp) begin
      stop($sformatf("AHB write of %03h got an ERROR response", addr));
    end
    @(negedge hclk);
  endtask

  // Stop every lane after its packet and wait until everything has left
  task automatic drain(input string what);
    longint start;
    bit busy;
    longint sent;
    longint received;
    for (int d = 0; d < 4; d++) begin
      lane_on[d] = 1'b0;
    end
    start = cycle;
    forever begin
      cycles(1);
      busy = 1'b0;
      sent = 0;
      received = 0;
      for (int d = 0; d < 4; d++) begin
        busy = busy || have_packet[d] || offer_pending[d] || eop_cycle[d].size() > 0 || tx_valid[d];
        sent += sent_words[d];
        received += tx_words[d];
      end
      if (drops != 0) begin
        stop($sformatf("%s: %0d packets dropped", what, drops));
      end
      if (!busy && sent == received) begin
        break;
      end
      if (cycle - start > 20000) begin
        stop($sformatf("%s: not drained within 20000 cycles", what));
      end
    end
  endtask

  // Print a length the way the figures name it
  function automatic string length_name(int len);
    return (len == 0) ? "mixed 64 to 260" : $sformatf("%0d bytes", len);
  endfunction

  // Start a delay record for one run
  function automatic void run_begin(int group);
    delay_group = group;
    group_clear(RUN);
  endfunction

  function automatic string run_delays();
    return $sformatf("enqueue offered %0d to %0d cycles after eop, accepted %0d to %0d cycles later, %0d packets, %0d saw the link table full",
                     offer_min[RUN], offer_max[RUN], accept_min[RUN], accept_max[RUN], enq_count[RUN], full_count[RUN]);
  endfunction

  // Send one length at line rate on a set of lanes, each to its own direction, and measure the input rate
  task automatic rate_run(input int len, input bit [3:0] lanes, input int group, output real lowest);
    int warm;
    int span;
    longint sent_before[4];
    longint tx_before[4];
    bit waiting;
    real rate;
    string line;
    warm = (len >= 1000) ? 3000 : 1000;
    span = (len == 0) ? 100000 : ((len >= 1000) ? 51200 : 36000);
    run_begin(group);
    for (int d = 0; d < 4; d++) begin
      sent_before[d] = sent_packets[d];
      tx_before[d] = tx_packets[d];
      window_done[d] = 1'b0;
      if (lanes[d]) begin
        lane_dir[d] = d;
        lane_len[d] = len;
        lane_burst[d] = 1'b0;
        window_open_at[d] = cycle + warm;
        window_close_at[d] = cycle + warm + span;
        window_state[d] = 1;
        lane_on[d] = 1'b1;
      end
    end
    do begin
      cycles(1);
      waiting = 1'b0;
      for (int d = 0; d < 4; d++) begin
        waiting = waiting || (lanes[d] && !window_done[d]);
      end
    end while (waiting);
    drain(length_name(len));

    // Report each lane and the lowest
    lowest = 100.0;
    line = "";
    for (int d = 0; d < 4; d++) begin
      if (lanes[d]) begin
        if (tx_packets[d] - tx_before[d] != sent_packets[d] - sent_before[d]) begin
          stop($sformatf("lane %0d sent %0d packets but tx %0d sent %0d", d, sent_packets[d] - sent_before[d], d,
                         tx_packets[d] - tx_before[d]));
        end
        rate = 100.0 * real'(window_words[d]) / real'(window_cycles[d]);
        lowest = (rate < lowest) ? rate : lowest;
        line = {line, $sformatf("  lane %0d %5.1f%% (%0d words in %0d cycles)", d, rate, window_words[d], window_cycles[d])};
      end
    end
    $display("rate %-16s %5.1f%%%s", length_name(len), lowest, line);
    $display("     %-16s %s", "", run_delays());
  endtask

  // Send a burst of one length from several lanes into one queue and record the enqueue delays
  task automatic shared_run(input int len, input bit [3:0] lanes, input int group);
    int count;
    int cells;
    longint sent_before;
    longint sent;
    longint tx_before;
    bit waiting;

    // Size the burst so that the queue stays within the buffer
    cells = ((len == 0) ? 260 : len) / 64 + 1;
    count = BURST_CELLS / ($countones(lanes) * cells);
    count = (count > BURST_PACKETS) ? BURST_PACKETS : count;

    // Send every lane's burst to the highest class of direction 0
    run_begin(group);
    sent_before = 0;
    tx_before = tx_packets[0];
    for (int d = 0; d < 4; d++) begin
      sent_before += sent_packets[d];
      if (lanes[d]) begin
        lane_dir[d] = 0;
        lane_len[d] = len;
        lane_burst[d] = 1'b1;
        burst_left[d] = count;
        lane_on[d] = 1'b1;
      end
    end
    do begin
      cycles(1);
      waiting = 1'b0;
      for (int d = 0; d < 4; d++) begin
        waiting = waiting || (lanes[d] && burst_left[d] > 0);
      end
    end while (waiting);
    drain(length_name(len));

    // Expect every packet on tx 0
    sent = -sent_before;
    for (int d = 0; d < 4; d++) begin
      sent += sent_packets[d];
    end
    if (tx_packets[0] - tx_before != sent) begin
      stop($sformatf("lanes sent %0d packets to one queue but tx 0 sent %0d", sent, tx_packets[0] - tx_before));
    end
    $display("one queue %-16s %0d packets a lane, %s", length_name(len), count, run_delays());
  endtask

  // Print the delays of a group
  function automatic void group_report(int g, string what);
    $display("%-32s offered %0d to %0d cycles after eop, accepted %0d to %0d cycles after the offer (%0d enqueues)", what,
             offer_min[g], offer_max[g], accept_min[g], accept_max[g], enq_count[g] - full_count[g]);
    if (full_count[g] != 0) begin
      $display("%-32s with the link table full: %0d enqueues, offered at most %0d cycles after eop, accepted at most %0d later",
               "", full_count[g], full_offer_max[g], full_accept_max[g]);
    end
  endfunction

  // Print the lowest rate to one decimal and every length that has it
  function automatic void lowest_report(string what, int lengths[$], real rates[$]);
    int tenths[$];
    int least;
    string names;
    least = 1000;
    foreach (rates[i]) begin
      tenths.push_back(int'(rates[i] * 10.0));
      least = (tenths[i] < least) ? tenths[i] : least;
    end
    names = "";
    foreach (lengths[i]) begin
      if (tenths[i] == least) begin
        names = {names, (names == "") ? "" : ", ", length_name(lengths[i])};
      end
    end
    $display("SUMMARY lowest input rate, %s: %0d.%0d%% at %s", what, least / 10, least % 10, names);
  endfunction

  // Run every measurement
  initial begin
    int lengths[$];
    real lowest;
    real one_lane[$];
    real four_lanes[$];
    lengths = '{64, 65, 66, 67, 68, 69, 72, 73, 76, 80, 1999, 2000, 0};

    // Reset and wait for the initialisation pass
    rst_n = 1'b0;
    hresetn = 1'b0;
    cycles(8);
    hresetn = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    while (rx_ready != 4'b1111) begin
      cycles(1);
      if (cycle > 5000) begin
        stop("rx_ready not high after the initialisation pass");
      end
    end
    $display("rates: initialisation pass over at cycle %0d", cycle);

    // Route one VLAN entry to each direction
    for (int d = 0; d < 4; d++) begin
      ahb_write(A_VLAN + 16'(4 * (ROUTE_ENTRY + d)), {1'b1, 17'd0, 6'(ROUTE_VID_HI), 6'd0, 2'(d)});
    end
    $display("rates: route entries written at cycle %0d", cycle);

    // Measure lane 0 alone
    $display("rates: lane 0 alone, rx0_valid always high, tx0_ready high");
    foreach (lengths[i]) begin
      rate_run(lengths[i], 4'b0001, ONE_LANE, lowest);
      one_lane.push_back(lowest);
    end

    // Measure four lanes at once, each to its own direction
    $display("rates: four lanes at once, lane d to direction d, rx_valid always high, tx_ready high");
    foreach (lengths[i]) begin
      rate_run(lengths[i], 4'b1111, FOUR_OWN, lowest);
      four_lanes.push_back(lowest);
    end

    // Send bursts from two and four lanes into one queue
    $display("rates: lanes 0 and 1 into one queue, %0d cells at most in the buffer", BURST_CELLS);
    foreach (lengths[i]) begin
      shared_run(lengths[i], 4'b0011, TWO_SHARED);
    end
    $display("rates: four lanes into one queue, %0d cells at most in the buffer", BURST_CELLS);
    foreach (lengths[i]) begin
      shared_run(lengths[i], 4'b1111, FOUR_SHARED);
    end

    // Summarise
    $display("");
    lowest_report("lane 0 alone", lengths, one_lane);
    lowest_report("four lanes, lowest lane", lengths, four_lanes);
    group_report(ONE_LANE, "SUMMARY lane 0 alone:");
    group_report(FOUR_OWN, "SUMMARY four lanes, own queues:");
    group_report(TWO_SHARED, "SUMMARY two lanes, one queue:");
    group_report(FOUR_SHARED, "SUMMARY four lanes, one queue:");
    group_report(EVERY, "SUMMARY every run:");
    $display("SUMMARY link table full in %0d of %0d cycles", table_full_cycles, cycle);
    $display("RATES DONE after %0d cycles", cycle);
    $finish;
  end

endmodule
