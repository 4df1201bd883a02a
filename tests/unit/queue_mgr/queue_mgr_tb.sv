// Queue manager unit testbench

module queue_mgr_tb;
  import ftm_pkg::*;

  parameter int NUM_CLASSES = 8;

  localparam int MAX_CELLS = 32;
  localparam int SIDE_BANKS = NUM_BANKS - NP_FIRST_BANK;

  typedef enum logic [2:0] {
    OWN_FREE,
    OWN_RX,
    OWN_QUEUED,
    OWN_TX,
    OWN_LOST
  } owner_t;

  typedef struct packed {
    logic [CELL_W-1:0] first;
    logic [LEN_W-1:0] len;
    logic [CELLS_W-1:0] count;
    logic [47:0] check;
    logic [1:0] next_cell_hi;
    logic [MAX_CELLS-1:0][CELL_W-1:0] cells;
  } packet_t;

  // Track a packet from its dequeue to its link answer
  typedef struct packed {
    packet_t packet;
    logic [2:0] cls;
    logic successor;
    logic pending;
    logic decided;
    logic waiting;
    logic read;
    logic [CELL_W-1:0] read_cell;
    logic [LEN_W-1:0] read_len;
    int read_cycle;
    int answer_cycle;
  } sent_t;

  // Free a cell from a given cycle on
  typedef struct packed {
    logic [CELL_W-1:0] cell_id;
    int ready_cycle;
  } release_t;

  // Design under test
  logic clk;
  logic rst_n;
  logic init_done;
  logic [NUM_DIRS-1:0] alloc_req;
  logic [NUM_DIRS-1:0] alloc_gnt;
  logic [NUM_DIRS-1:0][CELL_W-1:0] alloc_cell;
  logic buffer_empty;
  logic [CELL_W:0] free_count;
  logic [2*NUM_DIRS-1:0] free_valid;
  logic [2*NUM_DIRS-1:0][CELL_W-1:0] free_cell;
  logic [2*NUM_DIRS-1:0] free_ready;
  logic [NUM_DIRS-1:0] enq_valid;
  enq_t [NUM_DIRS-1:0] enq;
  logic [NUM_DIRS-1:0] enq_ready;
  logic [NUM_DIRS-1:0] enq_ok;
  logic [NUM_DIRS-1:0] deq_valid;
  logic [NUM_DIRS-1:0][2:0] deq_class;
  logic [NUM_DIRS-1:0] pkt_valid;
  logic [NUM_DIRS-1:0][CELL_W-1:0] pkt_first;
  logic [NUM_DIRS-1:0][LEN_W-1:0] pkt_len;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] q_ready;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][LEN_W-1:0] q_head_len;
  logic [NUM_DIRS-1:0] link_valid;
  logic [NUM_DIRS-1:0][CELL_W-1:0] link_cell;
  logic [NUM_DIRS-1:0][LEN_W-1:0] link_len;
  logic [NUM_DIRS-1:0] link_ok;
  bank_req_t [NUM_BANKS-1:0] bank_req;
  logic [NUM_BANKS-1:0] bank_gnt;
  bank_rsp_t [NUM_BANKS-1:0] rsp;
  logic [NUM_CLASSES-1:0][CELL_W:0] qlimit;
  logic ev_packet_link_lost;
  logic ev_block_lost;

  ftm_queue_mgr #(
    .NUM_CLASSES(NUM_CLASSES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .alloc_req(alloc_req),
    .alloc_gnt(alloc_gnt),
    .alloc_cell(alloc_cell),
    .buffer_empty(buffer_empty),
    .free_count(free_count),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .free_ready(free_ready),
    .enq_valid(enq_valid),
    .enq(enq),
    .enq_ready(enq_ready),
    .enq_ok(enq_ok),
    .deq_valid(deq_valid),
    .deq_class(deq_class),
    .pkt_valid(pkt_valid),
    .pkt_first(pkt_first),
    .pkt_len(pkt_len),
    .q_ready(q_ready),
    .q_head_len(q_head_len),
    .link_valid(link_valid),
    .link_cell(link_cell),
    .link_len(link_len),
    .link_ok(link_ok),
    .bank_req(bank_req),
    .bank_gnt(bank_gnt),
    .rsp(rsp),
    .qlimit(qlimit),
    .ev_packet_link_lost(ev_packet_link_lost),
    .ev_block_lost(ev_block_lost)
  );

  // Test settings
  string test_name;
  int seed;
  int grant_override;
  int grant_percent [NUM_BANKS];
  int dequeue_percent;
  int drop_permille;
  int link_loss_percent;
  int block_flag_percent;
  int short_percent;
  int lose_block_at;
  int schedule_length;
  logic scheduled;
  logic generate_packets;
  logic dequeue_enable;
  logic draining;
  logic spare_wanted;

  // Model state
  int cycle;
  int errors;
  owner_t owner [NUM_CELLS];
  logic [SIDE_BANKS-1:0] link_mask [NUM_CELLS];
  logic [63:0] link_meta [NUM_CELLS];
  logic [63:0] link_old_meta [NUM_CELLS];
  logic [47:0] link_old_check [NUM_CELLS];
  logic [63:0] side_meta [NUM_CELLS];
  logic [63:0] block_memory [2][NUM_CELLS];
  packet_t queue_model [NUM_DIRS][NUM_CLASSES][$];
  int queue_cells [NUM_DIRS][NUM_CLASSES];
  sent_t sent [NUM_DIRS][$];
  release_t tx_release [NUM_DIRS][$];
  logic [CELL_W-1:0] rx_release [NUM_DIRS][$];
  logic [CELL_W-1:0] rx_pool [NUM_DIRS][$];
  int cells_before [NUM_DIRS][NUM_CLASSES];
  logic [2*NUM_DIRS-1:0] free_presented;
  bank_rsp_t response_pipe [NUM_BANKS][4];
  logic [NUM_BANKS-1:0] grant_bit;
  logic [NUM_DIRS-1:0] answer_sent;
  logic loss_seen;
  logic block_flag_next;
  int deq_cycle [NUM_DIRS];
  logic [NUM_DIRS-1:0] deq_pending;
  int deq_pending_class [NUM_DIRS];
  logic [NUM_DIRS-1:0] deq_taken;
  int deq_taken_class [NUM_DIRS];
  packet_t deq_taken_packet [NUM_DIRS];
  int tx_busy_until [NUM_DIRS];
  int tx_start;

  // Receive lane models
  int rx_state [NUM_DIRS];
  packet_t rx_packet [NUM_DIRS];
  int rx_need [NUM_DIRS];
  int rx_wait [NUM_DIRS];
  int rx_hold [NUM_DIRS];
  int rx_gap;
  logic [1:0] rx_dir [NUM_DIRS];
  logic [2:0] rx_cls [NUM_DIRS];
  logic [NUM_DIRS-1:0] rx_spare_valid;
  logic [CELL_W-1:0] rx_spare [NUM_DIRS];
  int rx_offset [NUM_DIRS];
  logic [CELL_W-1:0] collected [$];

  // Counters
  int count_packets;
  int count_refused;
  int count_dropped_full;
  int count_dropped;
  int count_sent;
  int count_answered_by_table;
  int count_waited;
  int count_held;
  int count_link_writes;
  int count_block_reads;
  int count_block_flagged;
  int count_blocks_lost;
  int count_block_lost_events;
  int count_spills;
  int count_link_losses;
  int count_stalls;
  int count_needs;
  int count_same_cycle;

  localparam int RX_IDLE = 0;
  localparam int RX_GATHER = 1;
  localparam int RX_ENQUEUE = 2;

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic int cells_of(input int len);
    return (len + 63) / 64;
  endfunction

  // Count cells by owner
  function automatic int owned(input owner_t kind);
    int total;
    total = 0;
    for (int c = 0; c < NUM_CELLS; c++) begin
      if (owner[c] == kind) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic logic links_quiet();
    for (int c = 0; c < NUM_CELLS; c++) begin
      if (link_mask[c] != '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Move a cell from one owner to the next
  function automatic void hand_over(input logic [CELL_W-1:0] cell_id, input owner_t from, input owner_t to, input string what);
    if (owner[cell_id] != from) begin
      fail($sformatf("%s: cell %0d owned by %s, expected %s", what, cell_id, owner[cell_id].name(), from.name()));
    end
    owner[cell_id] = to;
  endfunction

  // Take a granted cell into a lane
  function automatic void take_grant(input int lane, input logic [CELL_W-1:0] cell_id);
    hand_over(cell_id, OWN_FREE, OWN_RX, "allocation");
    if (link_mask[cell_id] != '0) begin
      fail($sformatf("cell %0d allocated while its link write is out", cell_id));
    end
    block_memory[0][cell_id] = {$urandom, $urandom};
    block_memory[1][cell_id] = {$urandom, $urandom};
  endfunction

  // Start a packet in a receive lane
  function automatic void start_packet(input int lane);
    int len;
    if (scheduled) begin
      len = schedule_length;
    end else if (chance(short_percent)) begin
      len = int'($urandom_range(128, 64));
    end else begin
      len = int'($urandom_range(MAX_LEN, 64));
    end
    rx_packet[lane] = '0;
    rx_packet[lane].len = LEN_W'(len);
    rx_packet[lane].check = 48'({$urandom, $urandom});
    rx_need[lane] = cells_of(len);
    rx_dir[lane] = 2'($urandom);
    rx_cls[lane] = 3'($urandom_range(NUM_CLASSES - 1, 0));
    rx_state[lane] = RX_GATHER;
  endfunction

  // Return a lane's cells through its free port
  function automatic void drop_packet(input int lane);
    for (int i = 0; i < int'(rx_packet[lane].count); i++) begin
      rx_release[lane].push_back(rx_packet[lane].cells[i]);
    end
    rx_packet[lane].count = '0;
    rx_state[lane] = RX_IDLE;
    count_dropped++;
  endfunction

  // Add a cell to the packet in a lane and finish it when complete
  function automatic void add_cell(input int lane, input logic [CELL_W-1:0] cell_id);
    rx_packet[lane].cells[rx_packet[lane].count] = cell_id;
    rx_packet[lane].count = rx_packet[lane].count + 1'b1;
    if (int'(rx_packet[lane].count) == rx_need[lane]) begin
      rx_packet[lane].first = rx_packet[lane].cells[0];
      rx_packet[lane].next_cell_hi = (rx_need[lane] > 1) ? rx_packet[lane].cells[1][9:8] : 2'd0;
      side_meta[rx_packet[lane].first] = next_cell_meta({rx_packet[lane].next_cell_hi, 8'd0});
      rx_state[lane] = RX_ENQUEUE;
    end
  endfunction

  // Queue a packet as the design should
  function automatic void model_enqueue(input int d, input int c, input packet_t packet);
    packet_t tail;
    logic [63:0] old_meta;
    if (queue_model[d][c].size() != 0) begin
      tail = queue_model[d][c][$];
      if (link_mask[tail.first] != '0) begin
        fail($sformatf("second link write expected for cell %0d", tail.first));
      end
      old_meta = next_cell_meta({tail.next_cell_hi, 8'd0});
      link_mask[tail.first] = '1;
      link_meta[tail.first] = next_packet_meta(packet.first, packet.len) | old_meta;
      link_old_meta[tail.first] = old_meta;
      link_old_check[tail.first] = tail.check;
    end
    queue_model[d][c].push_back(packet);
    queue_cells[d][c] += int'(packet.count);
    for (int i = 0; i < int'(packet.count); i++) begin
      hand_over(packet.cells[i], OWN_RX, OWN_QUEUED, "enqueue");
    end
    count_packets++;
  endfunction

  // Lose a queue whose link came back flagged
  function automatic void model_lose_queue(input int d, input int c);
    while (queue_model[d][c].size() != 0) begin
      packet_t packet;
      packet = queue_model[d][c].pop_front();
      for (int i = 0; i < int'(packet.count); i++) begin
        hand_over(packet.cells[i], OWN_QUEUED, OWN_LOST, "lost queue");
      end
    end
    queue_cells[d][c] = 0;
    count_link_losses++;
  endfunction

  // Check a write granted to the queue manager
  function automatic void serve_write(input int b, input bank_req_t request);
    logic [CELL_W-1:0] cell_id;
    logic [5*CELL_W-1:0] listed;
    logic [CELL_W-1:0] members [BLOCK_CELLS];
    cell_id = request.addr;
    if (request.op == OP_SIDE) begin
      if (b < NP_FIRST_BANK) begin
        fail($sformatf("side write to bank %0d", b));
      end else if (!link_mask[cell_id][b - NP_FIRST_BANK]) begin
        fail($sformatf("unexpected side write to cell %0d bank %0d", cell_id, b));
      end else begin
        if (request.meta != link_meta[cell_id][8*b +: 8]) begin
          fail($sformatf("link meta %h for cell %0d bank %0d, expected %h", request.meta, cell_id, b, link_meta[cell_id][8*b +: 8]));
        end
        if (request.old_meta != link_old_meta[cell_id][8*b +: 8]) begin
          fail($sformatf("old meta %h for cell %0d bank %0d", request.old_meta, cell_id, b));
        end
        if (request.old_check != link_old_check[cell_id][8*(b - NP_FIRST_BANK) +: 8]) begin
          fail($sformatf("old check %h for cell %0d bank %0d", request.old_check, cell_id, b));
        end
        link_mask[cell_id][b - NP_FIRST_BANK] = 1'b0;
        side_meta[cell_id][8*b +: 8] = request.meta;
        count_link_writes++;
      end
    end else if (request.op == OP_WRITE) begin
      if (b != BLOCK_BANK_A && b != BLOCK_BANK_B) begin
        fail($sformatf("block write to bank %0d", b));
      end else begin
        if (request.meta != 8'd0) begin
          fail("block written with meta bits");
        end
        listed = request.data[CELL_W +: 5*CELL_W];
        members[0] = cell_id;
        for (int k = 1; k < BLOCK_CELLS; k++) begin
          members[k] = listed[CELL_W*(k-1) +: CELL_W];
        end
        for (int k = 0; k < BLOCK_CELLS; k++) begin
          if (owner[members[k]] != OWN_FREE || link_mask[members[k]] != '0) begin
            fail($sformatf("spilled block lists cell %0d that is not free", members[k]));
          end
          for (int j = 0; j < k; j++) begin
            if (members[j] == members[k]) begin
              fail($sformatf("spilled block lists cell %0d twice", members[k]));
            end
          end
        end
        block_memory[b - BLOCK_BANK_A][cell_id] = request.data;
        if (b == BLOCK_BANK_A) begin
          count_spills++;
        end
      end
    end else begin
      fail($sformatf("unexpected operation %0d on bank %0d", request.op, b));
    end
  endfunction

  // Answer a block read four cycles later
  function automatic bank_rsp_t serve_read(input int b, input bank_req_t request);
    bank_rsp_t answer;
    answer = '0;
    if (request.op != OP_READ) begin
      return answer;
    end
    if (b != BLOCK_BANK_A && b != BLOCK_BANK_B) begin
      fail($sformatf("read of bank %0d", b));
      return answer;
    end
    if (owner[request.addr] != OWN_FREE) begin
      fail($sformatf("block read of cell %0d that is not free", request.addr));
    end
    answer.valid = 1'b1;
    answer.tag = TAG_QM;
    answer.addr = request.addr;
    answer.data = block_memory[b - BLOCK_BANK_A][request.addr];
    if (b == BLOCK_BANK_A) begin
      count_block_reads++;
      block_flag_next = 1'b0;
      if (lose_block_at != 0 && count_block_reads == lose_block_at) begin
        answer.dbe = 1'b1;
        block_flag_next = 1'b1;
      end else if (chance(block_flag_percent)) begin
        answer.dbe = 1'b1;
      end
    end else if (block_flag_next) begin
      answer.dbe = 1'b1;
      count_blocks_lost++;
    end
    if (answer.dbe) begin
      answer.data = {$urandom, $urandom};
      count_block_flagged++;
    end
    return answer;
  endfunction

  // Clock and banks
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_gnt[b] = bank_req[b].valid && grant_bit[b];
      rsp[b] = response_pipe[b][3];
    end
  end

  // Model one cycle
  always @(posedge clk) begin
    if (rst_n && init_done) begin
      logic [NUM_DIRS-1:0] next_deq;
      cycle++;

      // Keep the counts that the limit check sees
      cells_before = queue_cells;

      // Check ready queues against the model
      for (int d = 0; d < NUM_DIRS; d++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (q_ready[d][c]) begin
            if (queue_model[d][c].size() == 0) begin
              fail($sformatf("queue %0d.%0d ready but empty", d, c));
            end else if (q_head_len[d][c] != queue_model[d][c][0].len) begin
              fail($sformatf("queue %0d.%0d head length %0d, expected %0d", d, c, q_head_len[d][c], queue_model[d][c][0].len));
            end
          end
        end
      end
      if (ev_packet_link_lost != loss_seen) begin
        fail("link loss event does not match");
      end
      loss_seen = 1'b0;
      if (ev_block_lost) begin
        count_block_lost_events++;
      end

      // Learn whether the last dequeue waits for its link
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (sent[d].size() != 0 && !sent[d][$].decided && deq_cycle[d] == cycle - 1) begin
          sent[d][$].decided = 1'b1;
          if (sent[d][$].successor) begin
            sent[d][$].waiting = !q_ready[d][int'(sent[d][$].cls)];
            if (sent[d][$].waiting) begin
              count_waited++;
            end else begin
              count_answered_by_table++;
            end
            if (sent[d][$].pending && sent[d][$].waiting) begin
              fail($sformatf("dequeue on %0d waits for a link that is still pending", d));
            end
          end
        end
      end

      // Check dequeues
      // A dequeue takes effect in the cycle after deq_valid, and its packet
      // leaves in the cycle after that.
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (pkt_valid[d]) begin
          if (!deq_taken[d]) begin
            fail($sformatf("packet on %0d without a dequeue", d));
          end else begin
            sent_t record;
            packet_t packet;
            int c;
            c = deq_taken_class[d];
            packet = deq_taken_packet[d];
            if (pkt_first[d] != packet.first || pkt_len[d] != packet.len) begin
              fail($sformatf("queue %0d.%0d sent %0d/%0d, expected %0d/%0d", d, c, pkt_first[d], pkt_len[d], packet.first, packet.len));
            end
            queue_cells[d][c] -= int'(packet.count);
            record = '0;
            record.packet = packet;
            record.cls = 3'(c);
            record.successor = (queue_model[d][c].size() != 0);
            record.pending = (link_mask[packet.first] != '0);
            record.read_cycle = cycle + int'($urandom_range(6, 1));
            sent[d].push_back(record);
            deq_cycle[d] = cycle;
            tx_start = (tx_busy_until[d] > cycle) ? tx_busy_until[d] : cycle;
            for (int i = 0; i < int'(packet.count); i++) begin
              release_t item;
              hand_over(packet.cells[i], OWN_QUEUED, OWN_TX, "dequeue");
              item.cell_id = packet.cells[i];
              item.ready_cycle = tx_start + 8 * i + int'($urandom_range(8, 1));
              tx_release[d].push_back(item);
            end
            tx_busy_until[d] = tx_start + ((int'(packet.len) / 4 > 8 * int'(packet.count)) ? int'(packet.len) / 4 : 8 * int'(packet.count));
            count_sent++;
          end
        end else if (deq_taken[d]) begin
          fail($sformatf("dequeue on %0d gave no packet", d));
        end
        deq_taken[d] = 1'b0;
        if (deq_pending[d]) begin
          int c;
          c = deq_pending_class[d];
          deq_pending[d] = 1'b0;
          if (queue_model[d][c].size() == 0) begin
            fail($sformatf("dequeue of empty queue %0d.%0d", d, c));
          end else begin
            deq_taken[d] = 1'b1;
            deq_taken_class[d] = c;
            deq_taken_packet[d] = queue_model[d][c].pop_front();
          end
        end
        if (deq_valid[d]) begin
          deq_pending[d] = 1'b1;
          deq_pending_class[d] = int'(deq_class[d]);
        end
      end

      // Apply link answers
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (link_valid[d]) begin
          sent_t record;
          record = sent[d].pop_front();
          if (record.waiting && link_ok[d]) begin
            packet_t expected;
            expected = queue_model[d][int'(record.cls)][0];
            if (link_cell[d] != expected.first || link_len[d] != expected.len) begin
              fail($sformatf("lane %0d read a stale link %0d/%0d that is used", d, link_cell[d], link_len[d]));
            end
          end else if (record.waiting) begin
            model_lose_queue(d, int'(record.cls));
            loss_seen = 1'b1;
          end
        end
      end

      // Check enqueue answers
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (enq_ready[d] && !enq_valid[d]) begin
          fail($sformatf("enqueue ready on idle lane %0d", d));
        end
        if (enq_valid[d] && enq_ready[d]) begin
          int c;
          logic expect_ok;
          c = int'(enq[d].cls);
          expect_ok = (cells_before[enq[d].dir][c] + int'(enq[d].cells)) <= int'(qlimit[c]);
          if (enq_ok[d] != expect_ok) begin
            fail($sformatf("enqueue on lane %0d answered %0d, expected %0d", d, enq_ok[d], expect_ok));
          end
          if (enq_ok[d]) begin
            if (deq_taken[enq[d].dir] && deq_taken_class[enq[d].dir] == c) begin
              count_same_cycle++;
            end
            model_enqueue(int'(enq[d].dir), c, rx_packet[d]);
            rx_packet[d].count = '0;
            rx_state[d] = RX_IDLE;
          end else begin
            count_refused++;
            drop_packet(d);
          end
        end
      end

      // Serve the banks
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 3; s > 0; s--) begin
          response_pipe[b][s] <= response_pipe[b][s-1];
        end
        response_pipe[b][0] <= '0;
        if (bank_gnt[b]) begin
          if (bank_req[b].op == OP_READ) begin
            response_pipe[b][0] <= serve_read(b, bank_req[b]);
          end else begin
            serve_write(b, bank_req[b]);
          end
        end
      end

      // Take frees
      for (int p = 0; p < 2 * NUM_DIRS; p++) begin
        if (free_ready[p] && !free_valid[p]) begin
          fail($sformatf("free ready on idle port %0d", p));
        end
        if (free_ready[p] && free_valid[p]) begin
          if (link_mask[free_cell[p]] != '0) begin
            count_held++;
          end
          hand_over(free_cell[p], (p < NUM_DIRS) ? OWN_TX : OWN_RX, OWN_FREE, "free");
          free_presented[p] = 1'b0;
        end
      end

      // Take grants
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (alloc_gnt[d] && !alloc_req[d]) begin
          fail($sformatf("grant without request on lane %0d", d));
        end
        if (alloc_gnt[d] && alloc_req[d]) begin
          take_grant(d, alloc_cell[d]);
          if (draining) begin
            collected.push_back(alloc_cell[d]);
          end else if (scheduled) begin
            rx_spare_valid[d] = 1'b1;
            rx_spare[d] = alloc_cell[d];
          end else begin
            add_cell(d, alloc_cell[d]);
            rx_hold[d] = rx_gap;
          end
        end else if (alloc_req[d] && buffer_empty && !draining && !scheduled && rx_state[d] == RX_GATHER) begin
          count_dropped_full++;
          drop_packet(d);
        end
      end

      // Run the receive lanes
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (scheduled) begin
          if (generate_packets) begin
            logic due;
            if (schedule_length == 64) begin
              due = ((cycle + rx_offset[d]) % 16) == 0;
            end else begin
              due = (((cycle + rx_offset[d]) % 17) == 0) || (((cycle + rx_offset[d]) % 17) == 16);
            end
            if (due) begin
              count_needs++;
              rx_wait[d]++;
            end
          end
          if (rx_wait[d] != 0) begin
            if (rx_spare_valid[d]) begin
              rx_spare_valid[d] = 1'b0;
              rx_wait[d]--;
              rx_pool[d].push_back(rx_spare[d]);
            end else if (!buffer_empty) begin
              count_stalls++;
            end
          end
          if (rx_state[d] == RX_IDLE && rx_pool[d].size() >= cells_of(schedule_length)) begin
            start_packet(d);
            for (int i = 0; i < rx_need[d]; i++) begin
              add_cell(d, rx_pool[d].pop_front());
            end
          end
        end else if (rx_state[d] == RX_IDLE && generate_packets && chance(30)) begin
          start_packet(d);
        end else if (rx_state[d] == RX_GATHER && (!generate_packets || int'($urandom_range(999, 0)) < drop_permille)) begin
          drop_packet(d);
        end
      end

      // Drive the receive lanes
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (draining) begin
          alloc_req[d] <= 1'b1;
        end else if (scheduled) begin
          alloc_req[d] <= !rx_spare_valid[d] && spare_wanted;
        end else begin
          if (rx_hold[d] != 0) begin
            rx_hold[d]--;
          end
          alloc_req[d] <= (rx_state[d] == RX_GATHER) && (rx_hold[d] == 0);
        end
        enq_valid[d] <= (rx_state[d] == RX_ENQUEUE);
        enq[d].dir <= rx_dir[d];
        enq[d].cls <= rx_cls[d];
        enq[d].first <= rx_packet[d].first;
        enq[d].len <= rx_packet[d].len;
        enq[d].cells <= CELLS_W'(rx_need[d]);
        enq[d].next_cell_hi <= rx_packet[d].next_cell_hi;
        enq[d].check <= rx_packet[d].check;
      end

      // Read links and answer them in order
      for (int d = 0; d < NUM_DIRS; d++) begin
        for (int i = 0; i < sent[d].size(); i++) begin
          if (!sent[d][i].read && cycle >= sent[d][i].read_cycle) begin
            sent[d][i].read = 1'b1;
            sent[d][i].read_cell = next_packet_cell_a(side_meta[sent[d][i].packet.first]);
            sent[d][i].read_len = next_packet_len_a(side_meta[sent[d][i].packet.first]);
            sent[d][i].answer_cycle = cycle + 5 + int'($urandom_range(3, 0));
          end
        end
        answer_sent[d] = 1'b0;
        if (sent[d].size() != 0 && sent[d][0].read && sent[d][0].decided && !link_valid[d] && cycle >= sent[d][0].answer_cycle) begin
          answer_sent[d] = 1'b1;
          link_cell[d] <= sent[d][0].read_cell;
          link_len[d] <= sent[d][0].read_len;
          link_ok[d] <= !(sent[d][0].waiting && chance(link_loss_percent));
        end
        link_valid[d] <= answer_sent[d];
      end

      // Free cells through the lanes' ports
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (!free_presented[d]) begin
          for (int i = 0; i < tx_release[d].size(); i++) begin
            if (!free_presented[d] && cycle >= tx_release[d][i].ready_cycle) begin
              free_presented[d] = 1'b1;
              free_cell[d] <= tx_release[d][i].cell_id;
              tx_release[d].delete(i);
            end
          end
        end
        if (!free_presented[NUM_DIRS + d] && rx_release[d].size() != 0 && chance(70)) begin
          free_presented[NUM_DIRS + d] = 1'b1;
          free_cell[NUM_DIRS + d] <= rx_release[d].pop_front();
        end
      end
      free_valid <= free_presented;

      // Schedule dequeues
      next_deq = '0;
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (dequeue_enable && !deq_valid[d] && sent[d].size() + int'(deq_pending[d]) + int'(deq_taken[d]) < 2 && cycle + 16 >= tx_busy_until[d] && chance(dequeue_percent)) begin
          int ready_list [$];
          ready_list.delete();
          for (int c = 0; c < NUM_CLASSES; c++) begin
            if (q_ready[d][c]) begin
              ready_list.push_back(c);
            end
          end
          if (ready_list.size() != 0) begin
            next_deq[d] = 1'b1;
            deq_class[d] <= 3'(ready_list[$urandom_range(ready_list.size() - 1, 0)]);
          end
        end
      end
      deq_valid <= next_deq;

      // Draw the bank grants
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_bit[b] <= chance(grant_percent[b]);
      end
    end
  end

  // Wait for traffic to settle
  task automatic settle(input string phase);
    int waited;
    logic busy;
    waited = 0;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int d = 0; d < NUM_DIRS; d++) begin
        busy = busy || rx_state[d] != RX_IDLE || rx_release[d].size() != 0 || tx_release[d].size() != 0;
        busy = busy || sent[d].size() != 0 || free_presented[d] || free_presented[NUM_DIRS + d] || deq_valid[d] || deq_pending[d] || deq_taken[d];
        for (int c = 0; c < NUM_CLASSES; c++) begin
          busy = busy || queue_model[d][c].size() != 0;
        end
      end
      busy = busy || !links_quiet();
      if (waited > 40000) begin
        fail($sformatf("%s: traffic does not settle", phase));
        busy = 1'b0;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // Check that the free cells are all there, then take them all
  task automatic drain_check(input logic exact);
    int expected;
    int quiet;
    logic [NUM_CELLS-1:0] seen;
    expected = owned(OWN_FREE);
    $display("drain: %0d cells free in the model, free_count %0d, %0d lost with their queue", expected, free_count, owned(OWN_LOST));
    if (exact && int'(free_count) != expected) begin
      fail($sformatf("free_count %0d, expected %0d", free_count, expected));
    end
    if (!exact && int'(free_count) > expected) begin
      fail($sformatf("free_count %0d above the %0d free cells", free_count, expected));
    end
    expected = int'(free_count);
    collected.delete();
    draining = 1'b1;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      quiet = (buffer_empty && alloc_gnt == '0) ? quiet + 1 : 0;
      if (collected.size() > NUM_CELLS) begin
        fail("more cells handed out than exist");
        quiet = 60;
      end
    end
    draining = 1'b0;
    @(posedge clk);
    seen = '0;
    foreach (collected[i]) begin
      if (seen[collected[i]]) begin
        fail($sformatf("cell %0d handed out twice", collected[i]));
      end
      seen[collected[i]] = 1'b1;
    end
    if (collected.size() != expected) begin
      fail($sformatf("drained %0d cells, free_count said %0d", collected.size(), expected));
    end
    if (free_count != '0) begin
      fail($sformatf("free_count %0d after the drain", free_count));
    end
    $display("drain: %0d cells handed out once each", collected.size());
  endtask

  // Print what the run exercised
  task automatic report();
    $display("packets %0d, refused %0d, dropped %0d (buffer empty %0d), sent %0d",
      count_packets, count_refused, count_dropped, count_dropped_full, count_sent);
    $display("next head from the table %0d, from the lane %0d, held frees %0d, link writes %0d, enqueue beside a dequeue %0d",
      count_answered_by_table, count_waited, count_held, count_link_writes, count_same_cycle);
    $display("block reads %0d (flagged %0d, lost %0d, events %0d), spills %0d, queues cut by a lost link %0d",
      count_block_reads, count_block_flagged, count_blocks_lost, count_block_lost_events, count_spills, count_link_losses);
  endtask

  function automatic void require(input logic condition, input string what);
    if (!condition) begin
      fail($sformatf("run did not exercise %s", what));
    end
  endfunction

  // Run one traffic phase
  task automatic run_phase(input string phase, input int cycles, input logic packets, input logic dequeues);
    $display("%s: %0d cycles", phase, cycles);
    generate_packets = packets;
    dequeue_enable = dequeues;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d cells free, %0d queued, %0d packets so far", phase, owned(OWN_FREE), owned(OWN_QUEUED), count_packets);
  endtask

  // Reset, then run the selected test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // Set defaults
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_percent[b] = 60;
    end
    dequeue_percent = 30;
    drop_permille = 2;
    link_loss_percent = 0;
    block_flag_percent = 0;
    short_percent = 60;
    rx_gap = 3;
    lose_block_at = 0;
    scheduled = 1'b0;
    schedule_length = 64;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      qlimit[c] = (CELL_W + 1)'(NUM_CELLS);
    end

    // Load the state that the initialisation pass leaves
    cycle = 0;
    errors = 0;
    for (int c = 0; c < NUM_CELLS; c++) begin
      owner[c] = OWN_FREE;
      link_mask[c] = '0;
      side_meta[c] = '0;
      block_memory[0][c] = '0;
      block_memory[1][c] = '0;
    end
    for (int c = CACHE_DEPTH; c + BLOCK_CELLS <= NUM_CELLS; c += BLOCK_CELLS) begin
      logic [5*CELL_W-1:0] listed;
      for (int k = 0; k < 5; k++) begin
        listed[k*CELL_W +: CELL_W] = CELL_W'(c + k + 1);
      end
      block_memory[0][c] = block_word(CELL_W'(c + BLOCK_CELLS), listed);
      block_memory[1][c] = block_memory[0][c];
    end
    for (int d = 0; d < NUM_DIRS; d++) begin
      rx_state[d] = RX_IDLE;
      rx_packet[d] = '0;
      rx_need[d] = 0;
      rx_wait[d] = 0;
      rx_offset[d] = int'($urandom_range(16, 0));
      deq_cycle[d] = -10;
      tx_busy_until[d] = 0;
      rx_hold[d] = 0;
    end
    rx_spare_valid = '0;
    deq_pending = '0;
    deq_taken = '0;
    free_presented = '0;
    loss_seen = 1'b0;
    block_flag_next = 1'b0;
    generate_packets = 1'b0;
    dequeue_enable = 1'b0;
    draining = 1'b0;
    spare_wanted = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 4; s++) begin
        response_pipe[b][s] = '0;
      end
    end

    // Adjust settings per test
    if (test_name == "mixed") begin
      rx_gap = 6;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        qlimit[c] = (c < 3) ? (CELL_W + 1)'($urandom_range(60, 8)) : (CELL_W + 1)'(NUM_CELLS);
      end
    end else if (test_name == "pending") begin
      for (int b = NP_FIRST_BANK; b < NUM_BANKS; b++) begin
        grant_percent[b] = (b == BLOCK_BANK_A || b == BLOCK_BANK_B) ? 40 : 4;
      end
      dequeue_percent = 70;
      short_percent = 95;
      rx_gap = 1;
    end else if (test_name == "lost") begin
      link_loss_percent = 5;
      rx_gap = 8;
      block_flag_percent = 20;
      lose_block_at = 40;
    end else if (test_name == "rate64" || test_name == "rate68") begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_percent[b] = 50;
      end
      scheduled = 1'b1;
      schedule_length = (test_name == "rate64") ? 64 : 68;
      dequeue_percent = (test_name == "rate64") ? 3 : 4;
    end else if (test_name == "fill") begin
      rx_gap = 0;
    end else begin
      $display("unknown test %s", test_name);
      errors++;
    end
    if ($value$plusargs("grant=%d", grant_override)) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_percent[b] = grant_override;
      end
    end

    // Reset and initialise
    rst_n = 1'b0;
    init_done = 1'b0;
    alloc_req = '0;
    free_valid = '0;
    free_cell = '0;
    enq_valid = '0;
    enq = '0;
    deq_valid = '0;
    deq_class = '0;
    link_valid = '0;
    link_cell = '0;
    link_len = '0;
    link_ok = '0;
    grant_bit = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (free_count != (CELL_W + 1)'(NUM_CELLS) || buffer_empty || alloc_gnt != '0) begin
      fail("state after reset");
    end
    init_done = 1'b1;
    @(posedge clk);

    // Run the traffic
    if (test_name == "mixed") begin
      run_phase("busy", 6000, 1'b1, 1'b1);
      rx_gap = 16;
      run_phase("light", 6000, 1'b1, 1'b1);
    end else if (test_name == "fill") begin
      for (int round = 0; round < 2; round++) begin
        run_phase("fill", 5000, 1'b1, 1'b0);
        run_phase("drain", 6000, 1'b0, 1'b1);
      end
      run_phase("both", 4000, 1'b1, 1'b1);
    end else if (test_name == "pending") begin
      run_phase("pending", 12000, 1'b1, 1'b1);
    end else if (test_name == "lost") begin
      run_phase("lost", 12000, 1'b1, 1'b1);
      link_loss_percent = 0;
      block_flag_percent = 0;
    end else if (scheduled) begin
      spare_wanted = 1'b1;
      repeat (10) @(posedge clk);
      generate_packets = 1'b1;
      dequeue_enable = 1'b1;
      $display("%s: four lanes at line rate, %0d-byte packets", test_name, schedule_length);
      while (owned(OWN_FREE) > 60 && cycle < 30000) begin
        @(posedge clk);
      end
      generate_packets = 1'b0;
      spare_wanted = 1'b0;
      repeat (3) @(posedge clk);
      $display("%s: %0d cells needed, %0d stalls with free cells, %0d block reads", test_name, count_needs, count_stalls, count_block_reads);
      if (count_stalls != 0) begin
        fail($sformatf("%0d allocation stalls while cells were free", count_stalls));
      end
      for (int d = 0; d < NUM_DIRS; d++) begin
        rx_wait[d] = 0;
        if (rx_spare_valid[d]) begin
          rx_spare_valid[d] = 1'b0;
          rx_release[d].push_back(rx_spare[d]);
        end
        while (rx_pool[d].size() != 0) begin
          rx_release[d].push_back(rx_pool[d].pop_front());
        end
      end
      scheduled = 1'b0;
    end

    // Settle, check and drain
    generate_packets = 1'b0;
    dequeue_enable = 1'b1;
    dequeue_percent = 100;
    settle("settle");
    report();
    drain_check(test_name != "lost");

    // Require what each test is for
    if (test_name == "mixed") begin
      require(count_refused > 0, "queue limit refusals");
      require(count_spills > 10 && count_block_reads > 10, "refills and spills");
    end else if (test_name == "fill") begin
      require(count_spills > 10 && count_block_reads > 100, "refills and spills");
      require(count_dropped_full > 0, "an empty buffer");
    end else if (test_name == "pending") begin
      require(count_answered_by_table > 100 && count_held > 50, "answers from the table and held frees");
    end else if (test_name == "lost") begin
      require(count_link_losses > 0 && count_blocks_lost == 1 && count_block_lost_events == 1, "lost links and one lost block");
      require(count_block_flagged > count_blocks_lost * 2, "block reads from the second copy");
    end else begin
      require(count_block_reads > 20, "refills");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #3ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
