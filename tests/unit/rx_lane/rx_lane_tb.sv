// Receive lane unit testbench

module rx_lane_tb;
  import ftm_pkg::*;

  localparam int LANES = NUM_DIRS;
  localparam int CLASSES = 8;
  localparam int SMALL_CLASSES = 5;
  localparam int WATCHDOG = 30000;

  // Packet outcomes the generator expects
  typedef enum int {
    ACCEPT,
    DROP_LENGTH,
    DROP_ERROR,
    DROP_SEQ,
    DROP_SOP,
    MAYBE_FULL
  } outcome_t;

  // Faults the generator can put in a packet
  typedef enum int {
    CLEAN,
    ERROR_AT,
    GAP_AT,
    CUT_AT,
    GAP_AT_START
  } fault_t;

  typedef struct {
    int id;
    int len;
    logic [31:0] header;
    outcome_t outcome;
  } expect_t;

  typedef struct packed {
    logic [31:0] data;
    logic first;
    logic last;
    logic sop;
    logic eop;
    logic [1:0] bytes;
    logic [3:0] seq;
    logic error;
  } word_t;

  typedef struct packed {
    logic valid;
    logic [5:0] vid_hi;
    logic [1:0] dir;
  } vlan_model_t;

  // Cell owners in the queue-manager model
  localparam int OWNER_FREE = -1;
  localparam int OWNER_OFFERED = -2;
  localparam int OWNER_QUEUED = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init_done = 1'b0;
  logic [2:0] frame;
  longint cycle = 0;
  string test_name;
  int errors = 0;

  // Lane ports
  logic [LANES-1:0] rx_valid = '0;
  logic [LANES-1:0] rx_ready;
  logic [LANES-1:0][31:0] rx_data = '0;
  logic [LANES-1:0] rx_first = '0;
  logic [LANES-1:0] rx_last = '0;
  logic [LANES-1:0] rx_sop = '0;
  logic [LANES-1:0] rx_eop = '0;
  logic [LANES-1:0][1:0] rx_bytes = '0;
  logic [LANES-1:0][3:0] rx_seq = '0;
  logic [LANES-1:0] rx_error = '0;
  logic [LANES-1:0] cls_req;
  logic [LANES-1:0][31:0] cls_header;
  logic [LANES-1:0] cls_done;
  logic [1:0] cls_dir;
  logic [2:0] cls_class;
  bank_req_t [LANES-1:0] bank_req;
  bank_echo_t [NUM_BANKS-1:0] echo = '0;
  logic [LANES-1:0] alloc_req;
  logic [LANES-1:0] alloc_gnt;
  logic [LANES-1:0][CELL_W-1:0] alloc_cell;
  logic buffer_empty = 1'b0;
  logic [LANES-1:0] free_valid;
  logic [LANES-1:0][CELL_W-1:0] free_cell;
  logic [LANES-1:0] free_ready = '0;
  logic [LANES-1:0] enq_valid;
  enq_t [LANES-1:0] enq;
  logic [LANES-1:0] enq_ready = '0;
  logic [LANES-1:0] enq_ok = '0;
  logic [LANES-1:0] ev_packet;
  logic [LANES-1:0] ev_drop_full;
  logic [LANES-1:0] ev_drop_limit;
  logic [LANES-1:0] ev_drop_seq;
  logic [LANES-1:0] ev_drop_error;
  logic [LANES-1:0] ev_drop_sop;
  logic [LANES-1:0] ev_drop_length;

  // Classifier table ports
  logic tbl_write = 1'b0;
  logic [1:0] tbl_select = 2'd0;
  logic [5:0] tbl_index = 6'd0;
  logic [31:0] tbl_wdata = '0;
  logic [31:0] tbl_rdata;
  logic [2:0] default_class = 3'd7;
  logic [1:0] untagged_dir = 2'd0;
  logic [1:0] miss_dir = 2'd0;

  // Second classifier, driven directly, with fewer classes
  logic [LANES-1:0] small_req = '0;
  logic [LANES-1:0][31:0] small_header = '0;
  logic [LANES-1:0] small_done;
  logic [1:0] small_dir;
  logic [2:0] small_cls;
  logic small_write = 1'b0;
  logic [1:0] small_select = 2'd0;
  logic [5:0] small_index = 6'd0;
  logic [31:0] small_wdata = '0;
  logic [31:0] small_rdata;

  // Reference tables
  vlan_model_t vlan_model [64];
  logic [2:0] dscp_model [64];
  logic [2:0] pcp_model [8];

  // Generated streams and expectations
  word_t stream [LANES][$];
  expect_t expected [LANES][$];
  int seq_next [LANES];
  int fragment_left [LANES];
  int next_id [LANES];
  int drop_expect [LANES][6];

  // Queue-manager model state
  int owner [NUM_CELLS];
  longint grant_time [NUM_CELLS];
  int pool [$];
  int pool_total;
  logic [LANES-1:0] offer_valid = '0;
  logic [LANES-1:0][CELL_W-1:0] offer_cell = '0;
  longint release_time [$];
  int release_cell [$];
  int release_delay = 0;
  int grant_percent = 100;
  int enq_ready_percent = 100;
  int free_ready_percent = 100;
  int refuse_percent = 0;
  int echo_noise_percent = 20;
  int valid_percent = 100;
  int last_grant [LANES];
  logic enq_one_per_cycle = 1'b0;
  int enq_turn = 0;

  // Bank model
  logic [63:0] memory_data [NUM_BANKS][NUM_CELLS];
  logic [7:0] memory_meta [NUM_BANKS][NUM_CELLS];
  longint write_time [NUM_BANKS][NUM_CELLS];
  int write_count [NUM_BANKS][NUM_CELLS];

  // Counters
  int accepted_words [LANES];
  longint first_accept [LANES];
  longint last_accept [LANES];
  int ready_low [LANES];
  int enqueued [LANES];
  int refused [LANES];
  int skipped_full [LANES];
  int event_count [LANES][7];
  longint last_progress = 0;

  // Devices under test
  for (genvar d = 0; d < LANES; d++) begin : g_lane
    ftm_rx_lane #(
      .PORT(d)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .init_done(init_done),
      .frame(frame),
      .rx_valid(rx_valid[d]),
      .rx_ready(rx_ready[d]),
      .rx_data(rx_data[d]),
      .rx_first(rx_first[d]),
      .rx_last(rx_last[d]),
      .rx_sop(rx_sop[d]),
      .rx_eop(rx_eop[d]),
      .rx_bytes(rx_bytes[d]),
      .rx_seq(rx_seq[d]),
      .rx_error(rx_error[d]),
      .cls_req(cls_req[d]),
      .cls_header(cls_header[d]),
      .cls_done(cls_done[d]),
      .cls_dir(cls_dir),
      .cls_class(cls_class),
      .bank_req(bank_req[d]),
      .echo(echo),
      .alloc_req(alloc_req[d]),
      .alloc_gnt(alloc_gnt[d]),
      .alloc_cell(alloc_cell[d]),
      .buffer_empty(buffer_empty),
      .free_valid(free_valid[d]),
      .free_cell(free_cell[d]),
      .free_ready(free_ready[d]),
      .enq_valid(enq_valid[d]),
      .enq(enq[d]),
      .enq_ready(enq_ready[d]),
      .enq_ok(enq_ok[d]),
      .ev_packet(ev_packet[d]),
      .ev_drop_full(ev_drop_full[d]),
      .ev_drop_limit(ev_drop_limit[d]),
      .ev_drop_seq(ev_drop_seq[d]),
      .ev_drop_error(ev_drop_error[d]),
      .ev_drop_sop(ev_drop_sop[d]),
      .ev_drop_length(ev_drop_length[d])
    );
  end

  ftm_classifier #(
    .NUM_CLASSES(CLASSES)
  ) u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .req(cls_req),
    .header(cls_header),
    .done(cls_done),
    .dir(cls_dir),
    .cls(cls_class),
    .tbl_write(tbl_write),
    .tbl_select(tbl_select),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .default_class(default_class),
    .untagged_dir(untagged_dir),
    .miss_dir(miss_dir)
  );

  ftm_classifier #(
    .NUM_CLASSES(SMALL_CLASSES)
  ) u_small_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .req(small_req),
    .header(small_header),
    .done(small_done),
    .dir(small_dir),
    .cls(small_cls),
    .tbl_write(small_write),
    .tbl_select(small_select),
    .tbl_index(small_index),
    .tbl_wdata(small_wdata),
    .tbl_rdata(small_rdata),
    .default_class(default_class),
    .untagged_dir(untagged_dir),
    .miss_dir(miss_dir)
  );

  ftm_slot_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .frame(frame)
  );

  // Run the clock
  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a failure
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Make a payload byte
  function automatic logic [7:0] payload_byte(int lane, int id, int index);
    logic [31:0] x;
    x = (32'(lane) * 32'h9E3779B1) ^ (32'(id) * 32'h85EBCA77) ^ (32'(index) * 32'hC2B2AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // Give the byte of a packet: stamp in word 0, header in word 3
  function automatic logic [7:0] packet_byte(int lane, int id, logic [31:0] header, int index);
    logic [31:0] stamp;
    stamp = {4'hA, 4'(lane), 24'(id)};
    if (index < 4) begin
      return stamp[31 - 8*index -: 8];
    end
    if (index >= 12 && index < 16) begin
      return header[31 - 8*(index - 12) -: 8];
    end
    return payload_byte(lane, id, index);
  endfunction

  // Classify a header word, the reference for both classifiers
  function automatic void classify_model(input logic [31:0] header, input int classes, output logic [1:0] dir, output logic [2:0] cls);
    logic [11:0] vid;
    vlan_model_t entry;
    int value;
    if (header[31:16] == 16'h8100) begin
      vid = header[11:0];
      entry = vlan_model[vid[5:0]];
      if (entry.valid && (entry.vid_hi == vid[11:6])) begin
        dir = entry.dir;
      end else begin
        dir = miss_dir;
      end
      value = int'(pcp_model[header[15:13]]);
    end else begin
      dir = untagged_dir;
      if (header[31:16] == 16'h0800) begin
        value = int'(dscp_model[header[7:2]]);
      end else begin
        value = int'(default_class);
      end
    end
    if (value >= classes) begin
      value = classes - 1;
    end
    cls = 3'(value);
  endfunction

  // Pick a header word of each kind
  function automatic logic [31:0] random_header();
    int kind;
    logic [11:0] vid;
    kind = int'($urandom_range(0, 4));
    vid = 12'($urandom);
    case (kind)
      0: begin
        vid[5:0] = 6'($urandom_range(0, 7));
        vid[11:6] = vlan_model[vid[5:0]].vid_hi;
        return {16'h8100, 3'($urandom), 1'b0, vid};
      end
      1: return {16'h8100, 3'($urandom), 1'($urandom), vid};
      2: return {16'h0800, 8'h45, 8'($urandom)};
      3: return {16'h86DD, 16'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  // Append a word, cutting the stream into fragments
  function automatic void push_word(int d, logic [31:0] data, logic sop, logic eop, logic [1:0] bytes, logic error, logic force_start, int gap);
    word_t w;
    w = '0;
    w.data = data;
    w.sop = sop;
    w.eop = eop;
    w.bytes = bytes;
    w.error = error;
    if ((fragment_left[d] == 0) || force_start) begin
      if ((fragment_left[d] != 0) && (stream[d].size() != 0)) begin
        stream[d][stream[d].size() - 1].last = 1'b1;
      end
      w.first = 1'b1;
      w.seq = 4'(seq_next[d] + gap);
      seq_next[d] = (seq_next[d] + gap + 1) % 16;
      fragment_left[d] = int'($urandom_range(1, 60));
    end else begin
      w.seq = 4'($urandom);
    end
    fragment_left[d]--;
    w.last = fragment_left[d] == 0;
    stream[d].push_back(w);
  endfunction

  // Append a packet and what should become of it
  function automatic void add_packet(int d, int len, outcome_t outcome, fault_t fault, int where);
    expect_t e;
    int words;
    int count;
    logic [31:0] data;
    e.id = next_id[d];
    next_id[d]++;
    e.len = len;
    e.header = random_header();
    e.outcome = outcome;
    words = (len + 3) / 4;
    count = (fault == CUT_AT) ? where : words;
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < 4; k++) begin
        data[31 - 8*k -: 8] = packet_byte(d, e.id, e.header, 4*i + k);
      end
      push_word(d, data, i == 0, (i == words - 1) && (fault != CUT_AT), 2'(len % 4), (fault == ERROR_AT) && (i == where), ((fault == GAP_AT) && (i == where)) || ((fault == GAP_AT_START) && (i == 0)), (((fault == GAP_AT) && (i == where)) || ((fault == GAP_AT_START) && (i == 0))) ? 1 : 0);
    end
    expected[d].push_back(e);
    case (outcome)
      DROP_LENGTH: drop_expect[d][0]++;
      DROP_ERROR: drop_expect[d][1]++;
      DROP_SEQ: drop_expect[d][2]++;
      DROP_SOP: drop_expect[d][3]++;
      default: begin
      end
    endcase
  endfunction

  // Append words that belong to no packet
  function automatic void add_garbage(int d, int count);
    for (int i = 0; i < count; i++) begin
      push_word(d, $urandom, 1'b0, 1'($urandom_range(0, 1)), 2'($urandom), 1'b0, 1'b0, 0);
    end
  endfunction

  // Drive each lane's words
  always @(posedge clk) begin
    for (int d = 0; d < LANES; d++) begin
      logic accepted;
      accepted = rx_valid[d] && rx_ready[d];
      if (accepted) begin
        void'(stream[d].pop_front());
        accepted_words[d]++;
        if (first_accept[d] < 0) begin
          first_accept[d] = cycle;
        end
        last_accept[d] = cycle;
        last_progress = cycle;
      end
      if (rx_valid[d] && !rx_ready[d] && init_done) begin
        ready_low[d]++;
      end
      if (!rx_valid[d] || accepted) begin
        if ((stream[d].size() != 0) && init_done && (int'($urandom_range(1, 100)) <= valid_percent)) begin
          rx_valid[d] <= 1'b1;
          rx_data[d] <= stream[d][0].data;
          rx_first[d] <= stream[d][0].first;
          rx_last[d] <= stream[d][0].last;
          rx_sop[d] <= stream[d][0].sop;
          rx_eop[d] <= stream[d][0].eop;
          rx_bytes[d] <= stream[d][0].bytes;
          rx_seq[d] <= stream[d][0].seq;
          rx_error[d] <= stream[d][0].error;
        end else begin
          rx_valid[d] <= 1'b0;
          rx_data[d] <= $urandom;
          rx_sop[d] <= 1'($urandom);
          rx_eop[d] <= 1'($urandom);
          rx_first[d] <= 1'($urandom);
          rx_error[d] <= 1'($urandom);
        end
      end
    end
  end

  // Check that ready stays low until the initialisation pass ends
  always @(posedge clk) begin
    if (rst_n && !init_done && (rx_ready != '0)) begin
      fail("rx_ready high before init_done");
    end
  end

  // Store lane writes, echo them, take frees and add echoes of other requesters
  always @(posedge clk) begin
    bank_echo_t [NUM_BANKS-1:0] next_echo;
    logic [NUM_BANKS-1:0] used;
    next_echo = '0;
    used = '0;
    for (int p = 0; p < LANES; p++) begin
      if (bank_req[p].valid) begin
        int b;
        int c;
        b = (p + int'(frame)) % NUM_BANKS;
        c = int'(bank_req[p].addr);
        if (!init_done) begin
          fail($sformatf("lane %0d requests before init_done", p));
        end
        if (bank_req[p].op != OP_WRITE) begin
          fail($sformatf("lane %0d sends op %0d", p, bank_req[p].op));
        end
        if (owner[c] != p) begin
          fail($sformatf("lane %0d writes bank %0d cell %0d owned by %0d", p, b, c, owner[c]));
        end
        memory_data[b][c] = bank_req[p].data;
        memory_meta[b][c] = bank_req[p].meta;
        write_time[b][c] = cycle;
        write_count[b][c]++;
        used[b] = 1'b1;
        next_echo[b].valid = 1'b1;
        next_echo[b].tag = 4'(p);
        next_echo[b].addr = bank_req[p].addr;
        next_echo[b].check = hsiao_check(bank_req[p].data, bank_req[p].meta);
      end
    end
    // Apply frees after the writes selected in the same cycle
    for (int d = 0; d < LANES; d++) begin
      if (free_valid[d] && free_ready[d]) begin
        int c;
        c = int'(free_cell[d]);
        if (owner[c] != d) begin
          fail($sformatf("lane %0d frees cell %0d owned by %0d", d, c, owner[c]));
        end
        owner[c] = OWNER_FREE;
        pool.push_back(c);
        last_progress = cycle;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!used[b] && init_done && (int'($urandom_range(1, 100)) <= echo_noise_percent)) begin
        int pick;
        pick = int'($urandom_range(0, 3));
        next_echo[b].valid = 1'b1;
        next_echo[b].tag = (pick == 0) ? TAG_QM : (pick == 1) ? TAG_SCRUB : (pick == 2) ? TAG_AHB : 4'($urandom_range(4, 7));
        next_echo[b].side = (pick == 0);
        next_echo[b].cancelled = (pick == 1) && 1'($urandom);
        next_echo[b].addr = 10'($urandom);
        if (1'($urandom)) begin
          int d;
          d = int'($urandom_range(0, LANES - 1));
          next_echo[b].addr = enq_valid[d] ? enq[d].first : 10'(last_grant[d]);
        end
        next_echo[b].check = 8'($urandom);
      end
    end
    echo <= next_echo;
  end

  // Grant offered cells while the lane asks
  for (genvar d = 0; d < LANES; d++) begin : g_grant
    assign alloc_gnt[d] = alloc_req[d] && offer_valid[d];
    assign alloc_cell[d] = offer_cell[d];
  end

  // Run the queue manager model: grants and releases
  always @(posedge clk) begin
    int free_total;
    for (int d = 0; d < LANES; d++) begin
      if (alloc_gnt[d]) begin
        owner[int'(offer_cell[d])] = d;
        grant_time[int'(offer_cell[d])] = cycle;
        last_grant[d] = int'(offer_cell[d]);
        for (int b = 0; b < NUM_BANKS; b++) begin
          write_count[b][int'(offer_cell[d])] = 0;
        end
        offer_valid[d] <= 1'b0;
      end
    end
    while ((release_time.size() != 0) && (release_time[0] <= cycle)) begin
      void'(release_time.pop_front());
      owner[release_cell[0]] = OWNER_FREE;
      pool.push_back(release_cell.pop_front());
    end
    for (int d = 0; d < LANES; d++) begin
      logic offer_now;
      offer_now = offer_valid[d] && !alloc_gnt[d];
      if (!offer_now && (pool.size() != 0) && (int'($urandom_range(1, 100)) <= grant_percent) && rst_n && init_done) begin
        int c;
        c = pool.pop_front();
        owner[c] = OWNER_OFFERED;
        offer_valid[d] <= 1'b1;
        offer_cell[d] <= 10'(c);
        offer_now = 1'b1;
      end
    end
    free_total = pool.size();
    for (int d = 0; d < LANES; d++) begin
      if (offer_valid[d] && !alloc_gnt[d]) begin
        free_total++;
      end
    end
    buffer_empty <= (free_total == 0);
    for (int d = 0; d < LANES; d++) begin
      free_ready[d] <= int'($urandom_range(1, 100)) <= free_ready_percent;
      enq_ready[d] <= int'($urandom_range(1, 100)) <= enq_ready_percent;
      enq_ok[d] <= int'($urandom_range(1, 100)) > refuse_percent;
    end

    // Take one enqueue a cycle, in turn, as the queue manager does
    if (enq_one_per_cycle) begin
      logic [LANES-1:0] wanting;
      logic [LANES-1:0] pick;
      wanting = enq_valid & ~(enq_valid & enq_ready);
      pick = '0;
      for (int k = 1; k <= LANES; k++) begin
        int d;
        d = (enq_turn + k) % LANES;
        if ((pick == '0) && wanting[d]) begin
          pick[d] = 1'b1;
          enq_turn = d;
        end
      end
      enq_ready <= pick;
    end
  end

  // Check an offered packet against the bank model and the generator
  task automatic check_packet(int d, enq_t e, logic ok);
    int id;
    int cell_id;
    int cells;
    int cell_list [$];
    expect_t x;
    logic found;
    logic [1:0] dir;
    logic [2:0] cls;
    id = int'(memory_data[0][int'(e.first)][55:32]);
    found = 1'b0;
    while (!found && (expected[d].size() != 0)) begin
      x = expected[d].pop_front();
      if (x.id == id) begin
        found = 1'b1;
      end else if (x.outcome == MAYBE_FULL) begin
        skipped_full[d]++;
      end else if (x.outcome == ACCEPT) begin
        fail($sformatf("lane %0d lost packet %0d (len %0d)", d, x.id, x.len));
      end
    end
    if (!found) begin
      fail($sformatf("lane %0d offers unknown packet %0d", d, id));
      return;
    end
    if ((x.outcome != ACCEPT) && (x.outcome != MAYBE_FULL)) begin
      fail($sformatf("lane %0d offers packet %0d that should be dropped (%s)", d, id, x.outcome.name()));
    end
    if (int'(e.len) != x.len) begin
      fail($sformatf("lane %0d packet %0d length %0d, expected %0d", d, id, e.len, x.len));
      return;
    end
    cells = (x.len + 63) / 64;
    if (int'(e.cells) != cells) begin
      fail($sformatf("lane %0d packet %0d cells %0d, expected %0d", d, id, e.cells, cells));
    end
    classify_model(x.header, CLASSES, dir, cls);
    if ((e.dir != dir) || (e.cls != cls)) begin
      fail($sformatf("lane %0d packet %0d header %h class %0d dir %0d, expected %0d %0d", d, id, x.header, e.cls, e.dir, cls, dir));
    end
    cell_id = int'(e.first);
    for (int k = 0; k < cells; k++) begin
      int bytes_here;
      int beats;
      logic last;
      logic [9:0] link_a;
      logic [9:0] link_b;
      last = k == cells - 1;
      bytes_here = last ? x.len - 64*k : 64;
      beats = (bytes_here + 7) / 8;
      if (owner[cell_id] != d) begin
        fail($sformatf("lane %0d packet %0d cell_id %0d owned by %0d", d, id, cell_id, owner[cell_id]));
      end
      foreach (cell_list[j]) begin
        if (cell_list[j] == cell_id) begin
          fail($sformatf("lane %0d packet %0d uses cell_id %0d twice", d, id, cell_id));
          return;
        end
      end
      cell_list.push_back(cell_id);
      link_a = {memory_meta[2][cell_id][1:0], memory_meta[0][cell_id]};
      link_b = {memory_meta[7][cell_id][1:0], memory_meta[1][cell_id]};
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (b < beats) begin
          logic [63:0] meta_all;
          if ((write_time[b][cell_id] <= grant_time[cell_id]) || (write_count[b][cell_id] != 1)) begin
            fail($sformatf("lane %0d packet %0d cell_id %0d beat %0d written %0d times", d, id, k, b, write_count[b][cell_id]));
          end
          for (int i = 0; i < 8; i++) begin
            int index;
            index = 64*k + 8*b + i;
            if ((index < x.len) && (memory_data[b][cell_id][63 - 8*i -: 8] != packet_byte(d, id, x.header, index))) begin
              fail($sformatf("lane %0d packet %0d byte %0d is %h, expected %h", d, id, index, memory_data[b][cell_id][63 - 8*i -: 8], packet_byte(d, id, x.header, index)));
            end
          end
          meta_all = last ? 64'd0 : next_cell_meta(link_a);
          if (memory_meta[b][cell_id] != meta_all[8*b +: 8]) begin
            fail($sformatf("lane %0d packet %0d cell_id %0d bank %0d meta %h, expected %h", d, id, k, b, memory_meta[b][cell_id], meta_all[8*b +: 8]));
          end
        end else if (write_time[b][cell_id] > grant_time[cell_id]) begin
          fail($sformatf("lane %0d packet %0d last cell_id writes empty beat %0d", d, id, b));
        end
      end
      if (!last && (link_a != link_b)) begin
        fail($sformatf("lane %0d packet %0d link copies differ", d, id));
      end
      if (k == 1) begin
        if (e.next_cell_hi != 2'(cell_id >> 8)) begin
          fail($sformatf("lane %0d packet %0d next_cell_hi %0d", d, id, e.next_cell_hi));
        end
      end
      if (!last) begin
        cell_id = int'(link_a);
      end
    end
    if ((cells == 1) && (e.next_cell_hi != 2'd0)) begin
      fail($sformatf("lane %0d packet %0d one cell_id but next_cell_hi %0d", d, id, e.next_cell_hi));
    end
    for (int i = 0; i < 6; i++) begin
      logic [7:0] check;
      check = hsiao_check(memory_data[2 + i][int'(e.first)], memory_meta[2 + i][int'(e.first)]);
      if (e.check[8*i +: 8] != check) begin
        fail($sformatf("lane %0d packet %0d check byte of bank %0d is %h, expected %h", d, id, 2 + i, e.check[8*i +: 8], check));
      end
    end
    if (ok) begin
      enqueued[d]++;
      foreach (cell_list[j]) begin
        owner[cell_list[j]] = OWNER_QUEUED;
        release_time.push_back(cycle + longint'(release_delay));
        release_cell.push_back(cell_list[j]);
      end
    end else begin
      refused[d]++;
    end
  endtask

  // Take enqueues and count events
  always @(posedge clk) begin
    for (int d = 0; d < LANES; d++) begin
      if (enq_valid[d] && enq_ready[d]) begin
        check_packet(d, enq[d], enq_ok[d]);
        last_progress = cycle;
      end
      event_count[d][0] += int'(ev_drop_length[d]);
      event_count[d][1] += int'(ev_drop_error[d]);
      event_count[d][2] += int'(ev_drop_seq[d]);
      event_count[d][3] += int'(ev_drop_sop[d]);
      event_count[d][4] += int'(ev_drop_full[d]);
      event_count[d][5] += int'(ev_drop_limit[d]);
      event_count[d][6] += int'(ev_packet[d]);
    end
  end

  // Check that the classifier answers one requesting lane at a time
  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(cls_done) > 1) begin
        fail("classifier answers two lanes at once");
      end
      for (int d = 0; d < LANES; d++) begin
        if (cls_done[d] && !cls_req[d]) begin
          fail($sformatf("classifier answers lane %0d without a request", d));
        end
      end
    end
  end

  // Reset and initialise
  task automatic start();
    for (int d = 0; d < LANES; d++) begin
      stream[d].delete();
      expected[d].delete();
      seq_next[d] = int'($urandom_range(0, 15));
      fragment_left[d] = 0;
      next_id[d] = 1;
      accepted_words[d] = 0;
      first_accept[d] = -1;
      last_accept[d] = -1;
      ready_low[d] = 0;
      enqueued[d] = 0;
      refused[d] = 0;
      skipped_full[d] = 0;
      for (int k = 0; k < 6; k++) begin
        drop_expect[d][k] = 0;
      end
      for (int k = 0; k < 7; k++) begin
        event_count[d][k] = 0;
      end
    end
    for (int c = 0; c < NUM_CELLS; c++) begin
      owner[c] = OWNER_FREE;
      grant_time[c] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        memory_data[b][c] = '0;
        memory_meta[b][c] = '0;
        write_time[b][c] = 0;
        write_count[b][c] = 0;
      end
    end
    pool.delete();
    for (int c = 0; c < pool_total; c++) begin
      pool.push_back(c);
    end
    pool.shuffle();
    for (int c = pool_total; c < NUM_CELLS; c++) begin
      owner[c] = OWNER_QUEUED;
    end
    release_time.delete();
    release_cell.delete();
    rst_n = 1'b0;
    init_done = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    program_tables();
    init_done <= 1'b1;
    @(posedge clk);
  endtask

  // Write one table entry of the lane classifier and the model
  task automatic write_table(logic [1:0] select, int index, logic [31:0] data);
    @(negedge clk);
    tbl_write <= 1'b1;
    tbl_select <= select;
    tbl_index <= 6'(index);
    tbl_wdata <= data;
    @(negedge clk);
    tbl_write <= 1'b0;
    case (select)
      2'd0: vlan_model[index] = '{valid: data[31], vid_hi: data[13:8], dir: data[1:0]};
      2'd1: dscp_model[index] = data[2:0];
      2'd2: pcp_model[index % 8] = data[2:0];
      default: begin
      end
    endcase
  endtask

  // Load the reset tables into the model, then program some entries
  task automatic program_tables();
    for (int i = 0; i < 64; i++) begin
      vlan_model[i] = '0;
      dscp_model[i] = 3'(7 - i / 8);
    end
    for (int p = 0; p < 8; p++) begin
      pcp_model[p] = 3'(7 - p);
    end
    default_class = 3'($urandom_range(0, 7));
    untagged_dir = 2'($urandom);
    miss_dir = 2'($urandom);
    for (int i = 0; i < 8; i++) begin
      write_table(2'd0, i, {1'b1, 16'd0, 1'b0, 6'($urandom), 6'd0, 2'($urandom)});
    end
    for (int i = 0; i < 8; i++) begin
      write_table(2'd1, int'($urandom_range(0, 63)), $urandom);
    end
    write_table(2'd2, int'($urandom_range(0, 7)), $urandom);
  endtask

  // Wait until every lane has sent its words and the buffers drained
  task automatic drain(int idle);
    longint limit;
    last_progress = cycle;
    forever begin
      logic busy;
      busy = 1'b0;
      for (int d = 0; d < LANES; d++) begin
        if (stream[d].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy && (cycle - last_progress > longint'(idle))) begin
        break;
      end
      if (cycle - last_progress > WATCHDOG) begin
        fail("no progress: watchdog");
        break;
      end
      @(posedge clk);
    end
  endtask

  // Release held cells and check the outcome of every packet and event
  task automatic finish_checks(logic exact);
    int held;
    release_delay = 0;
    repeat (200) @(posedge clk);
    while (release_time.size() != 0) begin
      void'(release_time.pop_front());
      owner[release_cell[0]] = OWNER_FREE;
      pool.push_back(release_cell.pop_front());
    end
    repeat (100) @(posedge clk);
    for (int d = 0; d < LANES; d++) begin
      foreach (expected[d][i]) begin
        if (expected[d][i].outcome == ACCEPT) begin
          fail($sformatf("lane %0d never offered packet %0d", d, expected[d][i].id));
        end else if (expected[d][i].outcome == MAYBE_FULL) begin
          skipped_full[d]++;
        end
      end
      held = 0;
      for (int c = 0; c < NUM_CELLS; c++) begin
        if (owner[c] == d) begin
          held++;
        end
      end
      if (held != 1) begin
        fail($sformatf("lane %0d holds %0d cells at the end, expected its one preallocated cell_id", d, held));
      end
      if (event_count[d][6] != enqueued[d]) begin
        fail($sformatf("lane %0d ev_packet %0d, queued %0d", d, event_count[d][6], enqueued[d]));
      end
      if (event_count[d][5] != refused[d]) begin
        fail($sformatf("lane %0d ev_drop_limit %0d, refused %0d", d, event_count[d][5], refused[d]));
      end
      if (event_count[d][4] != skipped_full[d]) begin
        fail($sformatf("lane %0d ev_drop_full %0d, missing packets %0d", d, event_count[d][4], skipped_full[d]));
      end
      if (exact) begin
        for (int k = 0; k < 4; k++) begin
          if (event_count[d][k] != drop_expect[d][k]) begin
            fail($sformatf("lane %0d drop event %0d counted %0d, expected %0d", d, k, event_count[d][k], drop_expect[d][k]));
          end
        end
      end
      $display("lane %0d: %0d words, %0d queued, %0d refused, drops length %0d error %0d seq %0d sop %0d full %0d",
               d, accepted_words[d], enqueued[d], refused[d], event_count[d][0], event_count[d][1], event_count[d][2], event_count[d][3], event_count[d][4]);
    end
  endtask

  // Send back-to-back packets of one length and measure the input rate
  task automatic measure_rate(int len, int words_per_lane, output real worst);
    int count;
    count = (len == 0) ? words_per_lane / 40 : (words_per_lane * 4 + len - 1) / len;
    for (int d = 0; d < LANES; d++) begin
      accepted_words[d] = 0;
      first_accept[d] = -1;
      ready_low[d] = 0;
      for (int i = 0; i < count; i++) begin
        add_packet(d, (len == 0) ? int'($urandom_range(64, 260)) : len, ACCEPT, CLEAN, 0);
      end
    end
    drain(50);
    worst = 100.0;
    for (int d = 0; d < LANES; d++) begin
      real rate;
      rate = 100.0 * real'(accepted_words[d]) / real'(last_accept[d] - first_accept[d] + 1);
      if (rate < worst) begin
        worst = rate;
      end
    end
  endtask

  // Sustain 64-byte packets at one word a cycle
  task automatic run_line64();
    real worst;
    pool_total = NUM_CELLS;
    start();
    measure_rate(64, 8000, worst);
    for (int d = 0; d < LANES; d++) begin
      if (ready_low[d] != 0) begin
        fail($sformatf("lane %0d dropped rx_ready %0d times at 64 bytes", d, ready_low[d]));
      end
    end
    $display("64-byte packets, 4 lanes: %.1f %% of line rate", worst);
    if (worst < 100.0) begin
      fail("64-byte packets below line rate");
    end
    finish_checks(1'b1);
  endtask

  // Measure the rate over lengths
  task automatic run_rates();
    int lengths [$] = '{64, 65, 66, 67, 68, 69, 72, 73, 76, 80, 96, 100, 127, 128, 129, 130, 136, 192, 193, 256, 257, 500, 1000, 1500, 1999, 2000, 0};
    pool_total = NUM_CELLS;
    enq_one_per_cycle = 1'b1;
    start();
    foreach (lengths[i]) begin
      real worst;
      measure_rate(lengths[i], (lengths[i] == 0) ? 16000 : 4000, worst);
      if (lengths[i] == 0) begin
        $display("lengths 64 to 260 mixed: %6.2f %% of line rate", worst);
      end else begin
        $display("length %4d: %6.2f %% of line rate", lengths[i], worst);
      end
      if (worst < 80.0) begin
        fail($sformatf("length %0d below 80 %%", lengths[i]));
      end
    end
    finish_checks(1'b1);
  endtask

  // Hold back enqueues and frees for long stretches
  task automatic run_backpressure();
    pool_total = NUM_CELLS;
    refuse_percent = 30;
    start();
    for (int d = 0; d < LANES; d++) begin
      for (int i = 0; i < 12; i++) begin
        add_packet(d, (i % 3 == 0) ? 2000 : int'($urandom_range(64, 300)), ACCEPT, CLEAN, 0);
        if (i % 4 == 1) begin
          add_packet(d, 1500, DROP_ERROR, ERROR_AT, int'($urandom_range(100, 370)));
        end
      end
      for (int i = 0; i < 10; i++) begin
        add_packet(d, 64, ACCEPT, CLEAN, 0);
        add_packet(d, 100, DROP_ERROR, ERROR_AT, 20);
      end
      add_packet(d, 64, ACCEPT, CLEAN, 0);
    end
    for (int round = 0; round < 6; round++) begin
      enq_ready_percent = 0;
      free_ready_percent = 0;
      repeat (1500) @(posedge clk);
      enq_ready_percent = 100;
      free_ready_percent = 100;
      repeat (300) @(posedge clk);
    end
    drain(1000);
    finish_checks(1'b1);
  endtask

  // Mix lengths, faults, gaps and a slow queue manager
  task automatic run_mixed(int packets);
    pool_total = NUM_CELLS;
    valid_percent = 85;
    grant_percent = 60;
    enq_ready_percent = 70;
    free_ready_percent = 60;
    refuse_percent = 10;
    release_delay = 300;
    start();
    for (int d = 0; d < LANES; d++) begin
      for (int i = 0; i < packets; i++) begin
        int pick;
        int len;
        pick = int'($urandom_range(0, 99));
        len = int'($urandom_range(64, 2000));
        if (pick < 50) begin
          add_packet(d, int'($urandom_range(64, 200)), ACCEPT, CLEAN, 0);
        end else if (pick < 70) begin
          add_packet(d, len, ACCEPT, CLEAN, 0);
        end else if (pick < 73) begin
          add_packet(d, int'($urandom_range(1, 63)), DROP_LENGTH, CLEAN, 0);
        end else if (pick < 75) begin
          add_packet(d, int'($urandom_range(2001, 2100)), DROP_LENGTH, CLEAN, 0);
        end else if (pick < 80) begin
          add_packet(d, len, DROP_ERROR, ERROR_AT, int'($urandom_range(0, (len + 3) / 4 - 1)));
        end else if (pick < 85) begin
          add_packet(d, len, DROP_SEQ, GAP_AT, int'($urandom_range(1, (len + 3) / 4 - 1)));
        end else if (pick < 90) begin
          add_packet(d, len, DROP_SOP, CUT_AT, int'($urandom_range(1, (len + 3) / 4 - 1)));
          add_packet(d, int'($urandom_range(64, 300)), ACCEPT, CLEAN, 0);
        end else if (pick < 95) begin
          add_packet(d, len, ACCEPT, GAP_AT_START, 0);
        end else begin
          add_garbage(d, int'($urandom_range(1, 20)));
          add_packet(d, int'($urandom_range(64, 130)), ACCEPT, CLEAN, 0);
        end
      end
      add_packet(d, 64, ACCEPT, CLEAN, 0);
    end
    drain(2000);
    finish_checks(1'b1);
  endtask

  // Run each kind of drop on its own
  task automatic run_drops();
    pool_total = NUM_CELLS;
    valid_percent = 100;
    refuse_percent = 0;
    start();
    for (int d = 0; d < LANES; d++) begin
      add_packet(d, 64, ACCEPT, CLEAN, 0);
      add_packet(d, 63, DROP_LENGTH, CLEAN, 0);
      add_packet(d, 4, DROP_LENGTH, CLEAN, 0);
      add_packet(d, 2000, ACCEPT, CLEAN, 0);
      add_packet(d, 2001, DROP_LENGTH, CLEAN, 0);
      add_packet(d, 2048, DROP_LENGTH, CLEAN, 0);
      add_packet(d, 100, DROP_ERROR, ERROR_AT, 0);
      add_packet(d, 100, DROP_ERROR, ERROR_AT, 3);
      add_packet(d, 100, DROP_ERROR, ERROR_AT, 24);
      add_packet(d, 65, ACCEPT, CLEAN, 0);
      add_packet(d, 200, DROP_SEQ, GAP_AT, 1);
      add_packet(d, 200, DROP_SEQ, GAP_AT, 17);
      add_packet(d, 68, ACCEPT, GAP_AT_START, 0);
      add_packet(d, 500, DROP_SOP, CUT_AT, 130);
      add_packet(d, 64, ACCEPT, CLEAN, 0);
      add_packet(d, 64, DROP_SOP, CUT_AT, 2);
      add_packet(d, 1999, ACCEPT, CLEAN, 0);
      add_garbage(d, 7);
      add_packet(d, 129, ACCEPT, CLEAN, 0);
      add_packet(d, 64, DROP_SOP, CUT_AT, 15);
      add_packet(d, 2000, DROP_ERROR, ERROR_AT, 499);
      add_packet(d, 73, ACCEPT, CLEAN, 0);
      add_packet(d, 300, DROP_SEQ, CUT_AT, 40);
      add_packet(d, 100, ACCEPT, GAP_AT_START, 0);
      add_packet(d, 200, DROP_SOP, CUT_AT, 20);
      add_packet(d, 100, DROP_ERROR, ERROR_AT, 0);
      for (int cut = 4; cut < 8; cut++) begin
        add_packet(d, 200, DROP_SOP, CUT_AT, cut);
      end
      add_packet(d, 100, DROP_ERROR, ERROR_AT, 4);
      add_packet(d, 100, DROP_SEQ, GAP_AT, 5);
      add_packet(d, 64, ACCEPT, CLEAN, 0);
      add_packet(d, 66, ACCEPT, CLEAN, 0);
    end
    drain(500);
    finish_checks(1'b1);
  endtask

  // Let the queue limit refuse packets
  task automatic run_limit();
    pool_total = NUM_CELLS;
    refuse_percent = 50;
    enq_ready_percent = 50;
    free_ready_percent = 50;
    start();
    for (int d = 0; d < LANES; d++) begin
      for (int i = 0; i < 150; i++) begin
        add_packet(d, (i % 5 == 0) ? int'($urandom_range(64, 2000)) : int'($urandom_range(64, 140)), ACCEPT, CLEAN, 0);
      end
    end
    drain(1000);
    finish_checks(1'b1);
  endtask

  // Run the buffer dry so that packets are dropped for want of a cell_id
  task automatic run_full();
    pool_total = 40;
    release_delay = 400;
    valid_percent = 100;
    start();
    for (int d = 0; d < LANES; d++) begin
      for (int i = 0; i < 150; i++) begin
        add_packet(d, int'($urandom_range(64, 400)), MAYBE_FULL, CLEAN, 0);
      end
    end
    drain(1000);
    finish_checks(1'b1);
    for (int d = 0; d < LANES; d++) begin
      if (event_count[d][4] == 0) begin
        fail($sformatf("lane %0d saw no full drop", d));
      end
    end
  endtask

  // Write a small-classifier entry and the model
  task automatic small_table(logic [1:0] select, int index, logic [31:0] data);
    @(negedge clk);
    small_write <= 1'b1;
    small_select <= select;
    small_index <= 6'(index);
    small_wdata <= data;
    @(negedge clk);
    small_write <= 1'b0;
    case (select)
      2'd0: vlan_model[index] = '{valid: data[31], vid_hi: data[13:8], dir: data[1:0]};
      2'd1: dscp_model[index] = data[2:0];
      2'd2: pcp_model[index % 8] = data[2:0];
      default: begin
      end
    endcase
  endtask

  // Check the classifier tables, answers, latency and turns
  task automatic run_classify();
    longint asked [LANES];
    longint slowest;
    logic [31:0] expect_read;
    pool_total = NUM_CELLS;
    start();
    for (int i = 0; i < 64; i++) begin
      vlan_model[i] = '0;
      dscp_model[i] = 3'(7 - i / 8);
    end
    for (int p = 0; p < 8; p++) begin
      pcp_model[p] = 3'(7 - p);
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 64; i++) begin
        @(negedge clk);
        small_select <= 2'(s);
        small_index <= 6'(i);
        @(posedge clk);
        case (s)
          0: expect_read = {vlan_model[i].valid, 16'd0, 1'b0, vlan_model[i].vid_hi, 6'd0, vlan_model[i].dir};
          1: expect_read = {29'd0, dscp_model[i]};
          2: expect_read = {29'd0, pcp_model[i % 8]};
          default: expect_read = '0;
        endcase
        if (small_rdata != expect_read) begin
          fail($sformatf("reset table %0d entry %0d reads %h, expected %h", s, i, small_rdata, expect_read));
        end
      end
    end
    for (int i = 0; i < 200; i++) begin
      small_table(2'($urandom_range(0, 3)), int'($urandom_range(0, 63)), $urandom);
    end
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 64; i++) begin
        @(negedge clk);
        small_select <= 2'(s);
        small_index <= 6'(i);
        @(posedge clk);
        case (s)
          0: expect_read = {vlan_model[i].valid, 16'd0, 1'b0, vlan_model[i].vid_hi, 6'd0, vlan_model[i].dir};
          1: expect_read = {29'd0, dscp_model[i]};
          default: expect_read = {29'd0, pcp_model[i % 8]};
        endcase
        if (small_rdata != expect_read) begin
          fail($sformatf("table %0d entry %0d reads %h, expected %h", s, i, small_rdata, expect_read));
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      small_table(2'd0, i, {1'b1, 16'd0, 1'b0, 6'($urandom), 6'd0, 2'($urandom)});
    end
    slowest = 0;
    for (int trial = 0; trial < 2000; trial++) begin
      logic [LANES-1:0] pending;
      logic [LANES-1:0] start_mask;
      int rounds;
      start_mask = (trial < 200) ? LANES'(1) << (trial % LANES) : LANES'($urandom_range(1, 15));
      default_class = 3'($urandom);
      untagged_dir = 2'($urandom);
      miss_dir = 2'($urandom);
      @(negedge clk);
      for (int d = 0; d < LANES; d++) begin
        if (start_mask[d]) begin
          small_header[d] <= random_header();
          small_req[d] <= 1'b1;
          asked[d] = cycle;
        end
      end
      pending = start_mask;
      rounds = 0;
      while ((pending != '0) && (rounds < 20)) begin
        @(negedge clk);
        rounds++;
        for (int d = 0; d < LANES; d++) begin
          if (small_done[d]) begin
            logic [1:0] dir;
            logic [2:0] cls;
            if (!pending[d]) begin
              fail($sformatf("small classifier answers idle lane %0d", d));
            end
            classify_model(small_header[d], SMALL_CLASSES, dir, cls);
            if ((small_dir != dir) || (small_cls != cls)) begin
              fail($sformatf("header %h gives dir %0d class %0d, expected %0d %0d)", small_header[d], small_dir, small_cls, dir, cls));
            end
            if (cycle - asked[d] > slowest) begin
              slowest = cycle - asked[d];
            end
            if ((trial < 200) && (cycle - asked[d] > 4)) begin
              fail($sformatf("idle classifier answers in %0d cycles", cycle - asked[d]));
            end
            if (cycle - asked[d] > 4 + 2 * LANES) begin
              fail($sformatf("lane %0d waits %0d cycles for its class", d, cycle - asked[d]));
            end
            pending[d] = 1'b0;
            small_req[d] <= 1'b0;
          end
        end
      end
      if (pending != '0) begin
        fail("small classifier never answers");
      end
    end
    @(negedge clk);
    small_req <= '0;
    $display("classifier: slowest answer %0d cycles after the request", slowest);
  endtask

  // Choose the test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "line64";
    end
    $display("rx_lane_tb: test %s", test_name);
    case (test_name)
      "line64": run_line64();
      "rates": run_rates();
      "mixed": run_mixed(120);
      "drops": run_drops();
      "limit": run_limit();
      "full": run_full();
      "backpressure": run_backpressure();
      "classify": run_classify();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
