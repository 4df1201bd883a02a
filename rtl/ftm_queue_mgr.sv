// Queue manager

module ftm_queue_mgr
  import ftm_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [NUM_DIRS-1:0] alloc_req,
  output logic [NUM_DIRS-1:0] alloc_gnt,
  output logic [NUM_DIRS-1:0][CELL_W-1:0] alloc_cell,
  output logic buffer_empty,
  output logic [CELL_W:0] free_count,
  input  logic [2*NUM_DIRS-1:0] free_valid,
  input  logic [2*NUM_DIRS-1:0][CELL_W-1:0] free_cell,
  output logic [2*NUM_DIRS-1:0] free_ready,
  input  logic [NUM_DIRS-1:0] enq_valid,
  input  enq_t [NUM_DIRS-1:0] enq,
  output logic [NUM_DIRS-1:0] enq_ready,
  output logic [NUM_DIRS-1:0] enq_ok,
  input  logic [NUM_DIRS-1:0] deq_valid,
  input  logic [NUM_DIRS-1:0][2:0] deq_class,
  output logic [NUM_DIRS-1:0] pkt_valid,
  output logic [NUM_DIRS-1:0][CELL_W-1:0] pkt_first,
  output logic [NUM_DIRS-1:0][LEN_W-1:0] pkt_len,
  output logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] q_ready,
  output logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] q_nonempty,
  output logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][LEN_W-1:0] q_head_len,
  input  logic [NUM_DIRS-1:0] link_valid,
  input  logic [NUM_DIRS-1:0][CELL_W-1:0] link_cell,
  input  logic [NUM_DIRS-1:0][LEN_W-1:0] link_len,
  input  logic [NUM_DIRS-1:0] link_ok,
  output bank_req_t [NUM_BANKS-1:0] bank_req,
  input  logic [NUM_BANKS-1:0] bank_gnt,
  input  bank_rsp_t [NUM_BANKS-1:0] rsp,
  input  logic [NUM_CLASSES-1:0][CELL_W:0] qlimit,
  output logic ev_packet_link_lost,
  output logic ev_block_lost
);

  localparam int EXPECT_DEPTH = 4;
  localparam int EXPECT_W = 3;

  // Packet fields kept through the enqueue stage
  typedef struct packed {
    logic [CELL_W-1:0] first;
    logic [LEN_W-1:0] len;
    logic [CELLS_W-1:0] cells;
    logic [1:0] next_cell_hi;
    logic [47:0] check;
  } stage_t;

  // Map a class beyond the configured ones to the last
  function automatic logic [2:0] class_index(input logic [2:0] cls);
    logic [2:0] index;
    index = cls;
    if (int'(cls) >= NUM_CLASSES) begin
      index = 3'(NUM_CLASSES - 1);
    end
    return index;
  endfunction

  // Decode a class into one bit per configured class
  function automatic logic [NUM_CLASSES-1:0] class_select(input logic [2:0] cls);
    logic [NUM_CLASSES-1:0] select;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      select[c] = (class_index(cls) == 3'(c));
    end
    return select;
  endfunction

  // Count the cells of a packet
  function automatic logic [CELLS_W-1:0] cells_of(input logic [LEN_W-1:0] len);
    return CELLS_W'(len[LEN_W-1:6]) + CELLS_W'(|len[5:0]);
  endfunction

  // Pick the lowest set bit of eight as a one-hot vector
  function automatic logic [2*NUM_DIRS-1:0] first_port(input logic [2*NUM_DIRS-1:0] request);
    logic [2*NUM_DIRS-1:0] first;
    logic below;
    below = 1'b0;
    for (int i = 0; i < 2 * NUM_DIRS; i++) begin
      first[i] = request[i] && !below;
      below = below || request[i];
    end
    return first;
  endfunction

  // Pick the lowest set bit of four as a one-hot vector
  function automatic logic [NUM_DIRS-1:0] first_lane(input logic [NUM_DIRS-1:0] request);
    logic [NUM_DIRS-1:0] first;
    logic below;
    below = 1'b0;
    for (int i = 0; i < NUM_DIRS; i++) begin
      first[i] = request[i] && !below;
      below = below || request[i];
    end
    return first;
  endfunction

  // Queue state
  logic active;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] nonempty;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] head_known;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][CELL_W-1:0] head_first;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][LEN_W-1:0] head_len;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][CELL_W-1:0] tail_first;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][47:0] tail_check;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][1:0] tail_next_cell_hi;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0][CELL_W:0] cell_count;

  // Enqueue offers, one set per lane
  logic [NUM_DIRS-1:0] offer_valid;
  logic [NUM_DIRS-1:0][1:0] offer_dir;
  logic [NUM_DIRS-1:0][2:0] offer_class;
  logic [NUM_DIRS-1:0][CELLS_W-1:0] offer_cells;
  logic [NUM_CLASSES-1:0][CELL_W:0] limit;
  logic [NUM_DIRS-1:0][2:0] lane_class;
  logic [NUM_DIRS-1:0][CELL_W:0] lane_limit;
  logic [NUM_DIRS-1:0][CELL_W:0] lane_cells;
  logic [NUM_DIRS-1:0] lane_over;
  logic [NUM_DIRS-1:0][CELL_W:0] lane_room;
  logic [NUM_DIRS-1:0][NUM_DIRS-1:0][NUM_CLASSES-1:0] lane_target;

  // Enqueue stage
  logic enq_busy;
  logic [NUM_DIRS-1:0] enq_lane;
  stage_t enq_stage;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] enq_target;
  logic [CELL_W-1:0] enq_tail_first;
  logic [47:0] enq_tail_check;
  logic [1:0] enq_tail_next_cell_hi;
  logic enq_over;
  logic [CELL_W:0] enq_room;
  logic [NUM_DIRS-1:0] enq_above;
  logic [NUM_DIRS-1:0] enq_request;
  logic [NUM_DIRS-1:0] enq_above_request;
  logic [NUM_DIRS-1:0] enq_pick;
  logic [NUM_DIRS-1:0] enq_after;
  logic enq_load;
  stage_t pick_stage;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] pick_target;
  logic pick_over;
  logic [CELL_W:0] pick_room;
  logic enq_complete;
  logic enq_fire;
  logic [CELL_W:0] enq_count;
  logic [CELL_W:0] enq_count_next;

  // Dequeue, its second stage and link answers
  logic [NUM_DIRS-1:0] deq_hold;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] deq_select;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] head_is_tail;
  logic [NUM_DIRS-1:0] deq_fire;
  logic [NUM_DIRS-1:0][CELL_W-1:0] deq_head;
  logic [NUM_DIRS-1:0][LEN_W-1:0] deq_len;
  logic [NUM_DIRS-1:0] deq_single;
  logic [NUM_DIRS-1:0] after_valid;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] after_select;
  logic [NUM_DIRS-1:0][CELL_W-1:0] after_head;
  logic [NUM_DIRS-1:0][LEN_W-1:0] after_len;
  logic [NUM_DIRS-1:0][CELLS_W-1:0] after_cells;
  logic [NUM_DIRS-1:0] after_single;
  logic [NUM_DIRS-1:0] after_wait;
  logic [NUM_DIRS-1:0][CELL_W:0] after_count;
  logic [NUM_DIRS-1:0] after_meets_enq;
  logic [NUM_DIRS-1:0][CELL_W:0] after_count_left;
  logic [NUM_DIRS-1:0][CELL_W:0] after_count_joined;
  logic [NUM_DIRS-1:0][CELL_W:0] after_count_next;
  logic [NUM_DIRS-1:0][EXPECT_DEPTH-1:0][NUM_CLASSES-1:0] expect_class;
  logic [NUM_DIRS-1:0][EXPECT_W-1:0] expect_count;
  logic [NUM_DIRS-1:0] link_pop;
  logic [NUM_DIRS-1:0] link_apply;
  logic [NUM_DIRS-1:0] link_lost;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] after_here;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] deq_here;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] enq_here;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] link_here;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] onto_empty;
  logic [NUM_DIRS-1:0][NUM_CLASSES-1:0] enq_head;
  logic [NUM_DIRS-1:0] link_cuts_target;
  logic enq_onto_empty;
  logic enq_linked;

  // Pending link table
  logic table_full;
  logic [NUM_DIRS-1:0] lookup_hit;
  logic [NUM_DIRS-1:0][CELL_W-1:0] lookup_first;
  logic [NUM_DIRS-1:0][LEN_W-1:0] lookup_len;
  logic free_held;
  logic release_valid;
  logic [CELL_W-1:0] release_cell;
  logic release_ready;
  logic [NUM_BANKS-1:0] table_write_valid;
  bank_req_t [NUM_BANKS-1:0] table_write_req;
  logic [NUM_BANKS-1:0] table_taken;
  logic [NUM_BANKS-1:0] table_granted;

  // Free list
  logic list_free_ready;
  logic [NUM_BANKS-1:0] list_op_valid;
  bank_req_t [NUM_BANKS-1:0] list_op_req;
  logic [NUM_BANKS-1:0] list_taken;
  logic [NUM_BANKS-1:0] list_granted;

  // Free ports
  logic free_in_valid;
  logic [CELL_W-1:0] free_in_cell;
  logic [2*NUM_DIRS-1:0] free_above;
  logic [2*NUM_DIRS-1:0] free_request;
  logic [2*NUM_DIRS-1:0] free_above_request;
  logic [2*NUM_DIRS-1:0] free_pick;
  logic [CELL_W-1:0] free_pick_cell;
  logic [2*NUM_DIRS-1:0] free_after;
  logic free_consumed;
  logic free_take;

  // Bank requests
  logic [NUM_BANKS-1:0] hold_list;
  logic [NUM_BANKS-1:0] bank_load;

  // Start one cycle after the initialisation pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= init_done;
    end
  end

  // Publish ready and nonempty queues
  // A queue whose dequeue is being taken is hidden, because its state
  // changes only at the end of this cycle. A queue that holds packets is
  // published as nonempty while its head is unknown, so that the scheduler
  // holds the classes below it.
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      q_ready[d] = nonempty[d] & head_known[d] & ~(deq_select[d] & {NUM_CLASSES{deq_hold[d]}});
    end
  end

  assign q_nonempty = nonempty;
  assign q_head_len = head_len;

  // Register the lanes' offers and the limits
  // A lane holds its enqueue until enq_ready, so a registered offer is
  // still valid, with the same class and size, in the next cycle. An offer
  // answered in this cycle is not kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_dir <= '0;
      offer_class <= '0;
      offer_cells <= '0;
      limit <= '0;
    end else begin
      offer_valid <= enq_valid & ~enq_ready;
      for (int l = 0; l < NUM_DIRS; l++) begin
        offer_dir[l] <= enq[l].dir;
        offer_class[l] <= enq[l].cls;
        offer_cells[l] <= enq[l].cells;
      end
      limit <= qlimit;
    end
  end

  // Check every lane's offer against its limit
  // Each lane's room is found beside the others, so the round-robin pick
  // only selects a finished result.
  always_comb begin
    for (int l = 0; l < NUM_DIRS; l++) begin
      lane_class[l] = class_index(offer_class[l]);
      lane_limit[l] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (lane_class[l] == 3'(c)) begin
          lane_limit[l] = limit[c];
        end
      end
      lane_cells[l] = (CELL_W + 1)'(offer_cells[l]);
      lane_over[l] = lane_cells[l] > lane_limit[l];
      lane_room[l] = lane_limit[l] - lane_cells[l];
      for (int d = 0; d < NUM_DIRS; d++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          lane_target[l][d][c] = (offer_dir[l] == 2'(d)) && (lane_class[l] == 3'(c));
        end
      end
    end
  end

  // Pick the next enqueue, round robin over lanes
  // The lanes above the last one served go first.
  always_comb begin
    enq_request = offer_valid & {NUM_DIRS{active}} & ~(enq_lane & {NUM_DIRS{enq_busy}});
    enq_above_request = enq_request & enq_above;
    enq_pick = (|enq_above_request) ? first_lane(enq_above_request) : first_lane(enq_request);
    enq_after = '0;
    for (int l = 1; l < NUM_DIRS; l++) begin
      enq_after[l] = enq_after[l-1] || enq_pick[l-1];
    end
  end

  assign enq_load = (!enq_busy || enq_complete) && (|enq_request);

  // Select the picked lane's offer
  always_comb begin
    pick_stage = '0;
    pick_target = '0;
    pick_over = 1'b0;
    pick_room = '0;
    for (int l = 0; l < NUM_DIRS; l++) begin
      if (enq_pick[l]) begin
        pick_stage.first = pick_stage.first | enq[l].first;
        pick_stage.len = pick_stage.len | enq[l].len;
        pick_stage.cells = pick_stage.cells | offer_cells[l];
        pick_stage.next_cell_hi = pick_stage.next_cell_hi | enq[l].next_cell_hi;
        pick_stage.check = pick_stage.check | enq[l].check;
        pick_target = pick_target | lane_target[l];
        pick_over = pick_over | lane_over[l];
        pick_room = pick_room | lane_room[l];
      end
    end
  end

  // Register the enqueue with its queue and its room under the limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_busy <= 1'b0;
      enq_lane <= '0;
      enq_stage <= '0;
      enq_target <= '0;
      enq_over <= 1'b0;
      enq_room <= '0;
      enq_above <= '0;
    end else if (enq_load) begin
      enq_busy <= 1'b1;
      enq_lane <= enq_pick;
      enq_stage <= pick_stage;
      enq_target <= pick_target;
      enq_over <= pick_over;
      enq_room <= pick_room;
      enq_above <= enq_after;
    end else if (enq_complete) begin
      enq_busy <= 1'b0;
    end
  end

  // Read the target queue
  always_comb begin
    enq_count = '0;
    enq_tail_first = '0;
    enq_tail_check = '0;
    enq_tail_next_cell_hi = '0;
    for (int d = 0; d < NUM_DIRS; d++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (enq_target[d][c]) begin
          enq_count = enq_count | cell_count[d][c];
          enq_tail_first = enq_tail_first | tail_first[d][c];
          enq_tail_check = enq_tail_check | tail_check[d][c];
          enq_tail_next_cell_hi = enq_tail_next_cell_hi | tail_next_cell_hi[d][c];
        end
      end
    end
  end

  // Check the queue limit in every queue at once
  // The limit is checked against the count at the start of the cycle, so
  // a dequeue of the same queue in that cycle is not yet counted. Only the
  // target queue can pass, so each queue decides its own update without
  // waiting for the others.
  assign enq_complete = enq_busy && !table_full;

  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        enq_here[d][c] = enq_complete && !enq_over && enq_target[d][c] && (cell_count[d][c] <= enq_room);
      end
    end
  end

  assign enq_fire = |enq_here;
  assign enq_count_next = enq_count + (CELL_W + 1)'(enq_stage.cells);

  // Answer the lane
  assign enq_ready = enq_lane & {NUM_DIRS{enq_complete}};
  assign enq_ok = enq_lane & {NUM_DIRS{enq_fire}};

  // Hold each dequeue for a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_hold <= '0;
      deq_select <= '0;
    end else begin
      for (int d = 0; d < NUM_DIRS; d++) begin
        deq_hold[d] <= active && deq_valid[d];
        deq_select[d] <= class_select(deq_class[d]);
      end
    end
  end

  // Send the head packet of the held queue
  // Every queue compares its head with its tail beside the others, so the
  // held class only selects the result.
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      deq_single[d] = 1'b0;
      deq_head[d] = '0;
      deq_len[d] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        head_is_tail[d][c] = (head_first[d][c] == tail_first[d][c]);
        deq_here[d][c] = deq_hold[d] && deq_select[d][c] && nonempty[d][c] && head_known[d][c];
        if (deq_select[d][c]) begin
          deq_single[d] = deq_single[d] | head_is_tail[d][c];
          deq_head[d] = deq_head[d] | head_first[d][c];
          deq_len[d] = deq_len[d] | head_len[d][c];
        end
      end
      deq_fire[d] = |deq_here[d];
    end
  end

  // Register the packet for the lane and the second stage
  // The packet leaves on a register because the lane is far away. The new
  // head and the cell count are settled in the next cycle, while the queue
  // shows an unknown head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_valid <= '0;
      after_select <= '0;
      after_head <= '0;
      after_len <= '0;
      after_cells <= '0;
      after_single <= '0;
    end else begin
      after_valid <= deq_fire;
      for (int d = 0; d < NUM_DIRS; d++) begin
        if (deq_fire[d]) begin
          after_select[d] <= deq_select[d];
          after_head[d] <= deq_head[d];
          after_len[d] <= deq_len[d];
          after_cells[d] <= cells_of(deq_len[d]);
          after_single[d] <= deq_single[d];
        end
      end
    end
  end

  assign pkt_valid = after_valid;
  assign pkt_first = after_head;
  assign pkt_len = after_len;

  // Wait for the lane's link unless the table answers now
  assign after_wait = after_valid & ~after_single & ~lookup_hit;

  // Count the cells left after a dequeue
  // The count drops one cycle after the dequeue. An enqueue of the same
  // queue in that cycle adds its cells to the same sum.
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      after_count[d] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (after_select[d][c]) begin
          after_count[d] = after_count[d] | cell_count[d][c];
        end
      end
      after_meets_enq[d] = |(enq_here[d] & after_select[d]);
      after_count_left[d] = after_count[d] - (CELL_W + 1)'(after_cells[d]);
      after_count_joined[d] = after_count_left[d] + (CELL_W + 1)'(enq_stage.cells);
      after_count_next[d] = after_meets_enq[d] ? after_count_joined[d] : after_count_left[d];
    end
  end

  // Expect one link answer per packet sent, in order
  // The oldest note is always in place 0, so an answer needs no index. A
  // note holds the queue that uses the answer, or nothing, and every place
  // above the count is empty.
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      link_pop[d] = link_valid[d] && (expect_count[d] != '0);
      link_apply[d] = link_valid[d] && (|expect_class[d][0]);
      link_lost[d] = link_apply[d] && !link_ok[d];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_class <= '0;
      expect_count <= '0;
    end else begin
      for (int d = 0; d < NUM_DIRS; d++) begin
        logic [EXPECT_DEPTH-1:0][NUM_CLASSES-1:0] class_next;
        logic [EXPECT_W-1:0] count_next;
        class_next = expect_class[d];
        count_next = expect_count[d];

        // Drop the answered note
        if (link_pop[d]) begin
          for (int i = 0; i < EXPECT_DEPTH - 1; i++) begin
            class_next[i] = class_next[i+1];
          end
          class_next[EXPECT_DEPTH-1] = '0;
          count_next = count_next - 1'b1;
        end

        // Add a note for the packet sent
        if (after_valid[d]) begin
          class_next[count_next[EXPECT_W-2:0]] = after_select[d] & {NUM_CLASSES{after_wait[d]}};
          count_next = count_next + 1'b1;
        end

        expect_class[d] <= class_next;
        expect_count[d] <= count_next;
      end
    end
  end

  // Find the events of every queue
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        after_here[d][c] = after_valid[d] && after_select[d][c];
        link_here[d][c] = link_valid[d] && expect_class[d][0][c];
      end
    end
  end

  // Treat a queue as empty after a dequeue or a lost link in this cycle
  always_comb begin
    for (int d = 0; d < NUM_DIRS; d++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        onto_empty[d][c] = !nonempty[d][c] || (deq_here[d][c] && head_is_tail[d][c]) || (link_here[d][c] && !link_ok[d]);
        enq_head[d][c] = enq_here[d][c] && onto_empty[d][c];
      end
    end
  end

  // Decide whether the enqueue needs a link write
  // The lane's answer arrives late in the cycle from far away, so its part
  // is prepared from registers and joined last.
  always_comb begin
    enq_onto_empty = 1'b0;
    for (int d = 0; d < NUM_DIRS; d++) begin
      link_cuts_target[d] = |(expect_class[d][0] & enq_target[d]);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        enq_onto_empty = enq_onto_empty || (enq_target[d][c] && (!nonempty[d][c] || (deq_here[d][c] && head_is_tail[d][c])));
      end
    end
    for (int d = 0; d < NUM_DIRS; d++) begin
      enq_onto_empty = enq_onto_empty || (link_valid[d] && !link_ok[d] && link_cuts_target[d]);
    end
  end

  assign enq_linked = enq_fire && !enq_onto_empty;

  // Update every queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
      head_known <= '0;
      head_first <= '0;
      head_len <= '0;
      tail_first <= '0;
      tail_check <= '0;
      tail_next_cell_hi <= '0;
      cell_count <= '0;
    end else begin
      for (int d = 0; d < NUM_DIRS; d++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          // Move the head
          if (enq_head[d][c]) begin
            nonempty[d][c] <= 1'b1;
            head_known[d][c] <= 1'b1;
            head_first[d][c] <= enq_stage.first;
            head_len[d][c] <= enq_stage.len;
          end else begin
            if (deq_here[d][c]) begin
              if (head_is_tail[d][c]) begin
                nonempty[d][c] <= 1'b0;
              end
              head_known[d][c] <= 1'b0;
            end
            if (after_here[d][c] && !after_single[d] && lookup_hit[d]) begin
              head_known[d][c] <= 1'b1;
              head_first[d][c] <= lookup_first[d];
              head_len[d][c] <= lookup_len[d];
            end
            if (link_here[d][c]) begin
              if (link_ok[d]) begin
                head_known[d][c] <= 1'b1;
                head_first[d][c] <= link_cell[d];
                head_len[d][c] <= link_len[d];
              end else begin
                nonempty[d][c] <= 1'b0;
                head_known[d][c] <= 1'b0;
              end
            end
          end

          // Move the tail
          if (enq_here[d][c]) begin
            tail_first[d][c] <= enq_stage.first;
            tail_check[d][c] <= enq_stage.check;
            tail_next_cell_hi[d][c] <= enq_stage.next_cell_hi;
          end

          // Count the cells
          if (link_here[d][c] && !link_ok[d]) begin
            cell_count[d][c] <= enq_here[d][c] ? (CELL_W + 1)'(enq_stage.cells) : '0;
          end else if (after_here[d][c]) begin
            cell_count[d][c] <= after_count_next[d];
          end else if (enq_here[d][c]) begin
            cell_count[d][c] <= enq_count_next;
          end
        end
      end
    end
  end

  // Report a queue cut short by a lost link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet_link_lost <= 1'b0;
    end else begin
      ev_packet_link_lost <= |link_lost;
    end
  end

  // Link the old tail to the new packet
  ftm_link_table u_link_table (
    .clk(clk),
    .rst_n(rst_n),
    .create_valid(enq_linked),
    .create_target(enq_tail_first),
    .create_first(enq_stage.first),
    .create_len(enq_stage.len),
    .create_next_cell_hi(enq_tail_next_cell_hi),
    .create_check(enq_tail_check),
    .full(table_full),
    .lookup_cell(after_head),
    .lookup_hit(lookup_hit),
    .lookup_first(lookup_first),
    .lookup_len(lookup_len),
    .check_valid(free_in_valid),
    .check_cell(free_in_cell),
    .check_held(free_held),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .release_ready(release_ready),
    .write_valid(table_write_valid),
    .write_req(table_write_req),
    .write_taken(table_taken),
    .write_granted(table_granted)
  );

  // Take one free a cycle, round robin over the ports
  // The ports above the last one served go first.
  assign free_request = free_valid & {(2 * NUM_DIRS){active}};
  assign free_above_request = free_request & free_above;
  assign free_pick = (|free_above_request) ? first_port(free_above_request) : first_port(free_request);
  assign free_consumed = free_in_valid && (free_held || list_free_ready);
  assign free_take = (!free_in_valid || free_consumed) && (|free_request);
  assign free_ready = free_pick & {(2 * NUM_DIRS){free_take}};

  always_comb begin
    logic below;
    below = 1'b0;
    free_pick_cell = '0;
    for (int p = 0; p < 2 * NUM_DIRS; p++) begin
      free_pick_cell = free_pick_cell | (free_cell[p] & {CELL_W{free_pick[p]}});
      free_after[p] = below;
      below = below || free_pick[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_in_valid <= 1'b0;
      free_in_cell <= '0;
      free_above <= '0;
    end else if (free_take) begin
      free_in_valid <= 1'b1;
      free_in_cell <= free_pick_cell;
      free_above <= free_after;
    end else if (free_consumed) begin
      free_in_valid <= 1'b0;
    end
  end

  ftm_free_list u_free_list (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(active),
    .alloc_req(alloc_req),
    .alloc_gnt(alloc_gnt),
    .alloc_cell(alloc_cell),
    .buffer_empty(buffer_empty),
    .free_count(free_count),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .release_ready(release_ready),
    .free_valid(free_in_valid && !free_held),
    .free_cell(free_in_cell),
    .free_ready(list_free_ready),
    .op_valid(list_op_valid),
    .op_req(list_op_req),
    .op_taken(list_taken),
    .op_granted(list_granted),
    .rsp(rsp),
    .ev_block_lost(ev_block_lost)
  );

  // Hold each bank request until its grant, block reads and writes first
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_load[b] = !bank_req[b].valid || bank_gnt[b];
      list_taken[b] = bank_load[b] && list_op_valid[b];
      table_taken[b] = bank_load[b] && !list_op_valid[b] && table_write_valid[b];
      list_granted[b] = bank_req[b].valid && bank_gnt[b] && hold_list[b];
      table_granted[b] = bank_req[b].valid && bank_gnt[b] && !hold_list[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= '0;
      hold_list <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (list_taken[b]) begin
          bank_req[b] <= list_op_req[b];
          hold_list[b] <= 1'b1;
        end else if (table_taken[b]) begin
          bank_req[b] <= table_write_req[b];
          hold_list[b] <= 1'b0;
        end else if (bank_load[b]) begin
          bank_req[b] <= '0;
        end
      end
    end
  end

endmodule
